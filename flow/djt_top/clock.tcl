# djt_top clock trees, balanced against the tiles' own insertion delay, then setup repair on
# the built trees and hold repair at FF

set corners {SS TT FF}
source flow/djt_top/setup.tcl

flow_load 2_place
flow_read_constraints $sdc_files
set block [ord::get_db_block]

# The SRAMs come off the tree while it is built and go onto a register leaf after it. Left
# on, the tree builder puts them on one macro tree with the tiles' clock pins, which it
# clocks about 250 ps ahead of the registers to make up for the tiles' own trees.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}

# Trees of LVT buffers. The tiles' clock pins count with the insertion delay of their
# timing views, so their registers and the top's come out together. A buffer at least every
# 80 um: the trunk wires of up to 230 um that the tree built otherwise have to detour around
# the tiles, which global routing showed as 80 ps more insertion and 109 ps of skew.
# The sink slew bound holds at SS, as at the tile.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
flow_clock_tree 60 60 -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -distance_between_buffers 80
report_cts -out_file $stage_dir/3_cts.cts.rpt

# Each SRAM onto the nearest leaf of its clock's ungated tree, through a branch of its own: one
# buffer beside the leaf, fed from the leaf's input, and one beside the SRAM's pin. The nearest
# such leaf can lie 150 um off, since most registers of the east zone are gated, and hung on
# the leaf itself that wire slowed the leaf's register edge to 62 ps at TT.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach entry $sram_clocks {
  lassign $entry inst root_net
  set root [$root_net getName]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [get_cells -quiet "clkbuf_leaf_*_$root"] {
    set leaf_inst [$block findInst [get_full_name $leaf]]
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of the tree of $root for [$inst getName]" }
  $iterm connect [[$best findITerm A] getNet]
  set pin [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -buffer_name sram_clkbuf -net_name sram_clknet
  set near [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set near_input [get_full_name [get_pins -of_objects [get_property $near instance] -filter "direction == input"]]
  lassign [$best getLocation] leaf_x leaf_y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $near_input] \
    -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
    -buffer_name sram_clktap -net_name sram_clktap_net
  puts [format "clock: %s on %s, %.1f um away" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# A clock with few registers can be left with no tree; such a clock gets a buffer of its own
foreach clock {clk axi_aclk} {
  set net [get_nets -of_objects [get_ports $clock]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] && ![string match clkbuf* [get_full_name [get_property [lindex $loads 0] instance]]]} {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_full_name $net] -buffer_name clkbuf_root -net_name clknet_root
    puts "clock: $clock had no tree and gets a root buffer"
  }
}

# The AXI tree is far smaller than the core's and the tree builder leaves it about 420 ps
# early. The registers that cross between the two want them together, so the AXI root gets
# a chain of buffers until its mean arrival at SS is within 10 ps of the core's.
estimate_parasitics -placement
set ::clock_tree_built 1
for {set step 0} {$step < 24} {incr step} {
  set gap [expr {[flow_mean_arrival clk] - [flow_mean_arrival axi_aclk]}]
  puts [format "clock: axi_aclk %.1f ps ahead of clk at SS" $gap]
  if {$gap < 10.0} break
  set root_net [get_full_name [get_nets -of_objects [get_ports axi_aclk]]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $root_net -buffer_name axi_delay -net_name axi_delay_net
  estimate_parasitics -placement
}

# The port budgets follow the trees from here on
flow_read_constraints_on_tree $sdc_files placement

# Setup, then hold with the tile's margin of 5 ps
repair_design_scan_free
flow_repair_options
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
flow_report_timing 3_cts
set misses [flow_check 3_cts {setup hold placement macros supply ports clock_slew}]
flow_save 3_cts
flow_fail_on 3_cts $misses
