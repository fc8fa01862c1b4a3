# djt_tile: libraries, paths and constraints of every stage

set block djt_tile
set stage_dir $::env(FLOW_DIR)/djt_tile
set sdc_files {constraints/djt_tile_func.sdc}

source flow/lib/common.tcl
source flow/lib/plan.tcl
source flow/lib/scan.tcl

# Placement runs at the slow corner and the views a corner a session. The tree and routing
# stages set corners first, to repair setup at SS and hold at FF in one session.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
flow_read_lefs {}
if {[info exists corners]} {
  define_corners {*}$corners
  foreach scene $corners { flow_read_liberty $scene {} $scene }
} else {
  flow_read_liberty $corner {}
}
