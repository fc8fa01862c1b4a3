# djt_tile finish: fill, the final database and DEF, netlist and constraints

set corners {SS TT FF}
source flow/djt_tile/setup.tcl

flow_load 5_eco
flow_read_constraints_on_tree $sdc_files placement

# Fill cells only, of both flavours, since a gap takes the implant of its neighbours. Decap
# cells placed after routing can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect

set misses [flow_check 6_final {placement supply routed ports names}]
flow_route_check $stage_dir/6_final.drc.rpt
set markers [flow_drc_count $stage_dir/6_final.drc.rpt]
if {$markers > 0} { lappend misses "router: $markers DRC markers after fill, in 6_final.drc.rpt" }

# Database, DEF and netlist. The netlist leaves out fill and taps, which have no logic.
write_db $stage_dir/6_final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $stage_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $stage_dir/final_pg.v

write_sdc $stage_dir/final.sdc

# Parasitics and timing follow in sessions of their own (flow/lib/extract.tcl,
# flow/lib/corner_timing.tcl)
flow_fail_on 6_final $misses
