# Slack through the tile's pins at SS, with the tiles as their Liberty view or flat.
# Environment: COMPARE_VIEW (liberty or flat), COMPARE_OUT, COMPARE_TOP_NETLIST,
# COMPARE_TILE_NETLIST, COMPARE_TILE_LIB, COMPARE_TILE_LEF, COMPARE_TOP_SPEF, COMPARE_TILE_SPEF, and for the flat
# session COMPARE_PINS, the pin list that the Liberty session wrote.

source flow/lib/common.tcl

set view $::env(COMPARE_VIEW)
set out $::env(COMPARE_OUT)
set tiles 8

if {$view eq "liberty"} {
  flow_read_lefs [list $platform/lef/fakeram7_256x256.lef $::env(COMPARE_TILE_LEF)]
  flow_read_liberty SS [list $lib_dir/fakeram7_256x256.lib $::env(COMPARE_TILE_LIB)]
  read_verilog $::env(COMPARE_TOP_NETLIST)
  link_design djt_top
  read_spef $::env(COMPARE_TOP_SPEF)
} else {
  flow_read_lefs [list $platform/lef/fakeram7_256x256.lef]
  flow_read_liberty SS [list $lib_dir/fakeram7_256x256.lib]
  read_verilog $::env(COMPARE_TILE_NETLIST)
  read_verilog $::env(COMPARE_TOP_NETLIST)
  link_design -hier djt_top
  read_spef $::env(COMPARE_TOP_SPEF)
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile$tile $::env(COMPARE_TILE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc constraints/djt_top_func.sdc
set_propagated_clock [all_clocks]

# Worst slack of the paths through one pin, or an error if there is none
proc through_slack {pin side} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1]
  if {![llength $paths]} { error "no $side path through $pin" }
  return [get_property [lindex $paths 0] slack]
}

# The Liberty session picks, over all eight tiles, the ten worst pins of each direction for
# setup and for hold. Clock and scan pins are left out.
if {$view eq "liberty"} {
  set candidates {}
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "direction == $direction"] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "clk" || [string match scan_* $name]} continue
      lappend pins $pin
    }
    foreach {side property} {max slack_max min slack_min} {
      set rows {}
      foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          lappend rows [list [get_full_name $pin] $slack]
        }
      }
      if {![llength $rows]} { error "no timed $direction pin of a tile for $side" }
      foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
        lappend candidates [list [lindex $row 0] $direction $side]
      }
    }
  }
  set fh [open $::env(COMPARE_PINS) w]
  foreach row $candidates { puts $fh [join $row "\t"] }
  close $fh
} else {
  set fh [open $::env(COMPARE_PINS)]
  set candidates [lmap line [split [string trim [read $fh]] "\n"] { split $line "\t" }]
  close $fh
}

set fh [open $out w]
foreach row $candidates {
  lassign $row pin direction side
  puts $fh [format "%s\t%s\t%s\t%.1f" $pin $direction $side [through_slack $pin $side]]
}
close $fh
puts "compare_views $view: [llength $candidates] pins"
