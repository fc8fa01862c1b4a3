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
set sdc constraints/djt_top_$mode.sdc
if {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne ""} {
  set sdc $::env(CHECK_SDC_DIR)/djt_top_$mode.sdc
}
read_sdc $sdc
if {$parasitics} { set_propagated_clock [all_clocks] }
set report $::env(CHECK_OUT)/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report

# Constraint coverage of the mode: every endpoint constrained, every register clocked, every
# input with a delay, no combinational loop and no register on two clocks. The two resets have
# no input delay, since a set_max_delay of one period bounds them into their synchronizers, and
# the two low bits of each AXI address are unread, since the registers are word aligned.
set expected_findings {
  {input ports missing set_input_delay} {axi_aresetn rst_n}
  {unconstrained endpoints} {s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]}
}
if {$corner eq "SS"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -multiple_clock -generated_clocks
  set setup_report [sta::redirect_string_end]
  set file [open $::env(CHECK_OUT)/constraints_$mode.rpt w]
  puts -nonewline $file $setup_report
  close $file

  set found [dict create]
  set what ""
  foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)\.$} $line -> count what]} {
      dict set found $what [list $count {}]
    } elseif {$what ne "" && [regexp {^  (\S+)$} $line -> name]} {
      dict set found $what [list $count [lsort [concat [lindex [dict get $found $what] 1] $name]]]
    } elseif {[string trim $line] ne ""} {
      miss "unread line of the constraint report in $mode: $line"
    }
  }
  set findings 0
  dict for {what entry} $found {
    lassign $entry count names
    set allowed [expr {[dict exists $expected_findings $what] ? [lsort [dict get $expected_findings $what]] : {}}]
    set others [lmap name $names { expr {$name in $allowed ? [continue] : $name} }]
    if {[llength $names] != $count} {
      miss "$count $what in $mode, but [llength $names] named"
    } elseif {[llength $others]} {
      miss "[llength $others] $what in $mode beyond the expected ones: [lrange $others 0 9]"
    }
    incr findings [llength $others]
  }
  figure constraint_findings_$mode $findings
}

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
