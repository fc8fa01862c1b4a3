# djt_top placement: global placement, the top's own scan chains, repair, legal placement

source flow/djt_top/setup.tcl

flow_load 1_floorplan
flow_read_constraints $sdc_files

# The RTL chains each tile pair through its ports and leaves the top's own chain ends free.
# The last free pair is the AXI domain's chain, the others take the core clock's flops.
lassign [scan_free_ends] free_inputs free_outputs

global_placement -timing_driven -routability_driven -density 0.70

set row_pitch [expr {int($plan(row_height) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
scan_stitch [scan_flops_by_location clk $row_pitch] [lrange $free_inputs 0 end-1] [lrange $free_outputs 0 end-1]
scan_stitch [scan_flops_by_location axi_aclk $row_pitch] [lrange $free_inputs end end] [lrange $free_outputs end end]
global_placement -incremental -timing_driven -routability_driven -density 0.70

# Slew, load and fan-out, then setup, on estimated wires; scan_en is held by case analysis and
# still needs its tree
estimate_parasitics -placement
repair_design -case_ports
set_opt_config -close_reachable 1
repair_timing -setup
detailed_placement
improve_placement

# The annealing can stretch a few nets past their slew limit again
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
flow_report_timing 2_place
flow_save 2_place
