# djt_tile floorplan: outline, pins by edge, rows, taps, grid and scan flops

source flow/djt_tile/setup.tcl

read_verilog $stage_dir/synth/djt_tile.v
link_design djt_tile
flow_plain_names
flow_read_constraints $sdc_files

# Outline as planned, with the utilization that the cell area gives, counting the scan flops
# that replace every DFFHQNx below
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_growth 0.0
foreach cell [get_cells -filter "ref_name =~ DFFHQNx*"] {
  set ref [get_property $cell ref_name]
  regsub {^DFFHQNx(\d+)_} $ref {SDFHx\1_} scan_ref
  set growth [expr {[[$db findMaster $scan_ref] getWidth] - [[$db findMaster $ref] getWidth]}]
  set scan_growth [expr {$scan_growth + double($growth) * [[$db findMaster $ref] getHeight] / $dbu / $dbu}]
}
set cell_area [expr {[flow_cell_area] + $scan_growth}]
set tile_width $plan(tile_width)
set tile_height $plan(tile_height)
set core_area [expr {($tile_width - 2 * $plan(tile_core_margin)) * ($tile_height - 2 * $plan(tile_core_margin))}]
puts [format "floorplan: cells %.1f um2 with scan, core %.1f um2 (%.1f%%), tile %s x %s um" \
  $cell_area $core_area [expr {100 * $cell_area / $core_area}] $tile_width $tile_height]

set margin $plan(tile_core_margin)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $margin $margin [expr {$tile_width - $margin}] [expr {$tile_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Tiles use M1 to M6 only; the top keeps M7 to M9
set_routing_layers -signal $plan(djt_tile_signal_layers) -clock $plan(djt_tile_clock_layers)

# Pins by edge. A tile in R0 faces its strip with the north edge: cones, tracks and results go
# there. Clock, reset, configuration and scan face the centre channel, on the south edge.
set strip_ports [get_ports {cone_* trk_* res_*}]
set centre_ports [get_ports {clk rst_n cfg_* scan_*}]
set_io_pin_constraint -pin_names [lmap port $strip_ports { get_full_name $port }] -region top:*
set_io_pin_constraint -pin_names [lmap port $centre_ports { get_full_name $port }] -region bottom:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Taps every 25 um, well inside the 30 um that each cell may lie from one
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/djt_tile/pdn.tcl

# Scan flops, so that placement and timing see them from the start
scan_swap_flops scan_en

# The swapped flops are new instances, whose supply pins the grid's connections have not seen
global_connect

flow_save 1_floorplan
