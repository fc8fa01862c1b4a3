# djt_top floorplan: die from the tile outline, tiles and SRAMs, pins by edge, taps, grid, scan flops

source flow/djt_top/setup.tcl

read_verilog $stage_dir/synth/djt_top.v
link_design djt_top
flow_plain_names
flow_read_constraints $sdc_files

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Macros by query, in the order of their instance numbers
proc numbered_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    regexp {(\d+)\D*$} [$inst getName] -> number
    lappend found [list $number [$inst getName]]
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
set tiles [numbered_macros djt_tile]
set srams [numbered_macros fakeram7_256x256]
if {[llength $tiles] != 8 || [llength $srams] != 8} {
  error "floorplan: found [llength $tiles] tiles and [llength $srams] SRAMs, not 8 and 8"
}

# Die: four tile columns with three channels and the west strip, then the east zone. Up, the
# two tile rows and the centre channel, with north and south strips of equal height that make
# the die 1.4:1; they also hold the input hold buffers of the cone lanes.
set tile_master [$db findMaster djt_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
# The tiles' pins lie on their own M3 and M5 tracks, which meet the top's only where a tile
# stands on a multiple of 0.144 um in x, so the west strip and the tile pitch round to it
set pin_grid 0.144
set array_west [expr {ceil($plan(strip_west) / $pin_grid) * $pin_grid}]
set tile_pitch [expr {floor(($tile_width + $plan(tile_channel)) / $pin_grid) * $pin_grid}]
set array_east [expr {$array_west + 3 * $tile_pitch + $tile_width}]
set die_width [expr {$array_east + [plan_east_zone]}]
set strip [expr {($die_width / $plan(aspect) - 2 * $tile_height - $plan(tile_channel)) / 2}]
set strip [expr {round($strip / $plan(row_height)) * $plan(row_height)}]
set die_height [expr {2 * $strip + 2 * $tile_height + $plan(tile_channel)}]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), tile %.3f x %.3f um, strips %.2f um, east zone %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height $strip [plan_east_zone]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# Signals on M2 to M7; M8 and M9 carry power only
set_routing_layers -signal $plan(djt_top_signal_layers) -clock $plan(djt_top_clock_layers)

# Tiles: 0 to 3 west to east in the north row in R0, 4 to 7 in the south row in MX, so that
# every tile's cone, track and result pins face its strip and its clock, configuration, reset
# and scan pins face the centre channel
set south_row_y $strip
set north_row_y [expr {$strip + $tile_height + $plan(tile_channel)}]
set centre_y [expr {$south_row_y + $tile_height + $plan(tile_channel) / 2}]
foreach tile $tiles {
  set index [lsearch $tiles $tile]
  set column [expr {$index % 4}]
  set x [expr {$array_west + $column * $tile_pitch}]
  set tile_x($index) $x
  if {$index < 4} {
    place_macro -macro_name $tile -location [list $x $north_row_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $tile -location [list $x $south_row_y] -orientation MX -exact
  }
}

# SRAMs in the east zone, behind the logic band. The first column is MY and the second R0, so
# that their pin edges (M4, on the west side of the macro in R0) face the shared channel; the
# third is MY and faces the channel on the east edge. Columns of three, three and two,
# spread evenly over the die's height.
set column_x [list \
  [expr {$array_east + $plan(logic_band)}] \
  [expr {$array_east + $plan(logic_band) + $plan(sram_width) + $plan(sram_channel)}] \
  [expr {$array_east + $plan(logic_band) + 2 * $plan(sram_width) + $plan(sram_channel)}]]
set column_orient {MY R0 MY}
set column_srams [list [lrange $srams 0 2] [lrange $srams 3 5] [lrange $srams 6 7]]
# SRAM rows on a 2.16 um step: whole rows, and the M4 pins on the top's M4 tracks
set row_step [expr {$plan(row_height) * 8}]
foreach x $column_x orient $column_orient members $column_srams {
  set count [llength $members]
  set gap [expr {($die_height - $count * $plan(sram_height)) / ($count + 1)}]
  set slot 0
  foreach sram $members {
    set y [expr {$gap + $slot * ($plan(sram_height) + $gap)}]
    set y [expr {round($y / $row_step) * $row_step}]
    place_macro -macro_name $sram -location [list $x $y] -orientation $orient -exact
    incr slot
  }
}
foreach inst [concat $tiles $srams] { [$block findInst $inst] setPlacementStatus FIRM }

# Pins by edge. Each tile's two north (south) cone lanes enter over that tile, so that a
# lane's feeder lies straight between its pins and the tile.
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
proc lane_ports {prefix lanes} {
  set names {}
  foreach lane $lanes {
    lappend names "${prefix}_valid\[$lane\]"
    for {set bit 0} {$bit < 7} {incr bit} { lappend names "${prefix}_index\[[expr {7 * $lane + $bit}]\]" }
    for {set bit 0} {$bit < 288} {incr bit} { lappend names "${prefix}_cells\[[expr {288 * $lane + $bit}]\]" }
  }
  return $names
}
for {set column 0} {$column < 4} {incr column} {
  set x0 [format %.3f $tile_x($column)]
  set x1 [format %.3f [expr {$tile_x($column) + $tile_width}]]
  set lanes [list [expr {2 * $column}] [expr {2 * $column + 1}]]
  set_io_pin_constraint -pin_names [lane_ports cone_n $lanes] -region top:$x0-$x1
  set_io_pin_constraint -pin_names [lane_ports cone_s $lanes] -region bottom:$x0-$x1
}
set array_span [format "%.3f-%.3f" $array_west $array_east]
set_io_pin_constraint -pin_names [port_names {cone_n_xid* cone_n_last}] -region top:$array_span
set_io_pin_constraint -pin_names [port_names {cone_s_xid* cone_s_last}] -region bottom:$array_span

# West edge: the north track lanes above the centre channel, the south ones below it, and the
# clocks, resets, scan and AXI4-Lite at the centre channel, where the clock trunk starts
set track_north {}
set track_south {}
for {set lane 0} {$lane < 16} {incr lane} {
  set names [list "trk_valid\[$lane\]"]
  for {set bit 0} {$bit < 7} {incr bit} { lappend names "trk_index\[[expr {7 * $lane + $bit}]\]" }
  for {set bit 0} {$bit < 8} {incr bit} { lappend names "trk_count\[[expr {8 * $lane + $bit}]\]" }
  if {$lane < 8} { lappend track_north {*}$names } else { lappend track_south {*}$names }
}
set centre_low [format %.3f [expr {$centre_y - 40}]]
set centre_high [format %.3f [expr {$centre_y + 40}]]
set_io_pin_constraint -pin_names $track_north -region left:$centre_high-[format %.3f $die_height]
set_io_pin_constraint -pin_names $track_south -region left:0-$centre_low
set_io_pin_constraint -pin_names [port_names {clk axi_aclk rst_n axi_aresetn scan_* s_axi_* trk_xid* trk_last}] \
  -region left:$centre_low-$centre_high

# East edge: trigger, Level-1 accept and readout
set_io_pin_constraint -pin_names [port_names {trig_* l1a_* ro_*}] -region right:*

# North and south pins stay off M7. Two M7 pins two tracks apart had their M6 landings in the
# die's last track, where the end-of-line rule could not be met (3 router markers at the north edge).
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Keep-outs and taps. Rows stop 2 um short of every macro, which keeps cells off the tiles' pins
# and leaves the SRAMs' pin edges room for the hold buffers that their inputs need. Taps every
# 25 um; a row piece too short for a tap is dropped.
set macro_keep_out 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out

source flow/djt_top/pdn.tcl

# Scan flops of the top's own logic
scan_swap_flops scan_en

# The swapped flops are new instances, whose supply pins the grid's connections have not seen
global_connect

flow_save 1_floorplan
