# djt_top: libraries, paths and constraints of every stage

set block djt_top
set stage_dir $::env(FLOW_DIR)/djt_top
set tile_views $::env(FLOW_DIR)/djt_tile/views
set sdc_files {constraints/djt_top_func.sdc}

source flow/lib/common.tcl
source flow/lib/plan.tcl
source flow/lib/scan.tcl

# The tile is a macro from the abstract of its routed layout; the SRAM is the kit's fakeram,
# whose only view is typical. The tree and routing stages set corners first.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
flow_read_lefs [list $platform/lef/fakeram7_256x256.lef $tile_views/djt_tile.lef]
if {[info exists corners]} {
  define_corners {*}$corners
  foreach scene $corners {
    flow_read_liberty $scene [list $lib_dir/fakeram7_256x256.lib $tile_views/djt_tile_$scene.lib] $scene
  }
} else {
  flow_read_liberty $corner [list $lib_dir/fakeram7_256x256.lib $tile_views/djt_tile_$corner.lib]
}

# Slew and load repair with scan_en free. Case analysis holds it constant, and the timer then
# gives the nets of its buffer tree no slew at all, so repair never sees them; sign-off does.
proc repair_design_scan_free {args} {
  unset_case_analysis [get_ports scan_en]
  flow_repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
