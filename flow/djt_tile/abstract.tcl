# djt_tile views for the top: the abstract LEF and the timing model of one corner (CORNER),
# from the routed tile and its extracted parasitics. The constraints are read without the
# input drivers, which the model would otherwise count into every arc; the top adds its own.

source flow/djt_tile/setup.tcl
set view_dir $stage_dir/views
file mkdir $view_dir

flow_load 6_final
set ::sdc_without_drivers 1
flow_read_constraints_on_tree $sdc_files [list spef $stage_dir/final.spef]

write_timing_model -library_name djt_tile_$corner -cell_name djt_tile $view_dir/djt_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/djt_tile.lef
}
report_clock_latency > $view_dir/clock_latency_$corner.rpt
