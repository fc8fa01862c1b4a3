# Flat timing of djt_top with its eight tiles, in one mode at one corner.
# Environment: CHECK_MODE (func or scan_shift), CHECK_CORNER (SS, TT or FF), CHECK_TOP_NETLIST,
# CHECK_TILE_NETLIST, and CHECK_TOP_SPEF and CHECK_TILE_SPEF, which are empty for a placed
# netlist without parasitics. One corner a session, since a pin's arrival property gives the
# worst over all corners loaded.

source flow/lib/common.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tiles 8
set skew_limit 120.0
set insertion_limit 650.0
set failures 0

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc miss {text} {
  puts "miss: $text"
  incr ::failures
}

# Cells, the SRAM and both netlists, linked flat
flow_read_lefs [list $platform/lef/fakeram7_256x256.lef]
flow_read_liberty $corner [list $lib_dir/fakeram7_256x256.lib]
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier djt_top

# Parasitics: one file for the top and one read for each tile instance. A name with CORNER in
# it stands for one file a corner.
set parasitics [expr {$::env(CHECK_TOP_SPEF) ne ""}]
if {$parasitics} {
  set top_spef [string map [list CORNER $corner] $::env(CHECK_TOP_SPEF)]
  set tile_spef [string map [list CORNER $corner] $::env(CHECK_TILE_SPEF)]
  read_spef $top_spef
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile$tile $tile_spef
  }
  puts "parasitics: $top_spef, and $tile_spef for each of u_tile0 to u_tile[expr {$tiles - 1}]"
} else {
  puts "parasitics: none, wires are not counted and clocks are ideal"
}

# The top's constraints of the mode. Without a tree the clocks stay ideal for setup and hold,
# as in placement, and are propagated only for the clock figures below.
set ::clock_tree_built $parasitics
read_sdc constraints/djt_top_$mode.sdc
if {$parasitics} { set_propagated_clock [all_clocks] }
set report $::env(CHECK_OUT)/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report

# Setup and hold, judged at the slow and fast corners
if {$corner in {SS FF}} {
  foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    figure ${check}_wns_${mode}_${corner}_ps [format %.1f $wns]
    figure ${check}_tns_${mode}_${corner}_ps [format %.1f $tns]
    if {$wns < 0} { miss [format "%s slack %.1f ps in %s at %s" $check $wns $mode $corner] }
  }
}

# Skew and insertion delay over every register of both clocks, the tiles' too, from the late
# arrivals, so the derates' own spread between early and late is left out
if {$mode eq "func"} {
  set_propagated_clock [all_clocks]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [string match fakeram* [get_property $instance ref_name]]} continue
    lappend pins $pin
  }
  set in_tiles [llength [lsearch -all -glob [lmap pin $pins { get_full_name $pin }] u_tile*]]
  figure clock_registers [llength $pins]
  figure clock_registers_in_tiles $in_tiles
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set unknown [llength [lsearch -all -not -regexp $arrivals {^-?[0-9.]+(e[-+]?[0-9]+)?$}]]
  if {![llength $pins] || $in_tiles == 0 || $unknown > 0} {
    miss "clock arrivals: [llength $pins] register clock pins, $in_tiles in tiles, $unknown without an arrival"
  } else {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$high - $low}]
    figure clock_skew_${corner}_ps [format %.1f $skew]
    figure clock_insertion_${corner}_ps [format %.1f $high]
    if {$skew > $skew_limit} { miss [format "skew %.1f ps at %s, over %.0f ps" $skew $corner $skew_limit] }
    if {$high > $insertion_limit} { miss [format "insertion delay %.1f ps at %s, over %.0f ps" $high $corner $insertion_limit] }
  }
}

if {$failures == 0} {
  puts "check_timing $mode $corner: PASS"
} else {
  puts "check_timing $mode $corner: FAIL ($failures)"
  exit 1
}
