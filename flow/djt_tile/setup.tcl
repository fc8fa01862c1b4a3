# djt_tile: libraries, paths and constraints of every stage

set block djt_tile
set stage_dir $::env(FLOW_DIR)/djt_tile
set sdc_files {constraints/djt_tile_func.sdc}

source flow/lib/common.tcl
source flow/lib/plan.tcl
source flow/lib/scan.tcl

# Layout runs at the slow corner; the views are written a corner a session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
flow_read_lefs {}
flow_read_liberty $corner {}
