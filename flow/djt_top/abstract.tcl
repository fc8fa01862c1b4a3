# djt_top views for integration: the abstract LEF and the timing model of one corner (CORNER),
# from the routed top and its extracted parasitics, written without the input drivers

source flow/djt_top/setup.tcl
set view_dir $stage_dir/views
file mkdir $view_dir

flow_load 6_final
set ::sdc_without_drivers 1
flow_read_constraints_on_tree $sdc_files [list spef $stage_dir/final.spef]

write_timing_model -library_name djt_top_$corner -cell_name djt_top $view_dir/djt_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/djt_top.lef
}
