# djt_tile placement: global placement, scan chains by location, repair, legal placement

source flow/djt_tile/setup.tcl

flow_load 1_floorplan
flow_read_constraints $sdc_files

# Timing-driven global placement at a little over the planned utilization
global_placement -timing_driven -routability_driven -density 0.72

# Chains by location, in a serpentine over the rows, cut into one chain a scan port
set chain_flops [scan_flops_by_location "" [expr {int($plan(row_height) * [[ord::get_db_tech] getDbUnitsPerMicron])}]]
scan_stitch $chain_flops [get_ports scan_in*] [get_ports scan_out*]

# A buffer on every port that switches, scan ends included, so that no port net meets logic
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -routability_driven -density 0.72

# Slew, load and fan-out, then setup, on estimated wires; scan_en is held by case analysis and
# still needs its tree
estimate_parasitics -placement
flow_repair_design
flow_repair_options
repair_timing -setup
detailed_placement
improve_placement

# The annealing can stretch a few nets past their slew limit again
estimate_parasitics -placement
flow_repair_design
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
flow_report_timing 2_place
flow_save 2_place
