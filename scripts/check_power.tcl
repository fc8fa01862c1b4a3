# Standard-cell power of djt_top with its eight tiles, at the typical corner, from one
# testbench run's activity. Environment: CHECK_RUN, CHECK_VCD, CHECK_TOP_NETLIST,
# CHECK_TILE_NETLIST, and CHECK_TOP_SPEF and CHECK_TILE_SPEF (empty without parasitics).

source flow/lib/common.tcl

set run $::env(CHECK_RUN)
set tiles 8
set least_annotated 0.95

proc fail {text} {
  puts "check_power $::run: FAIL ($text)"
  exit 1
}

# Cells, the SRAM and both netlists, linked flat
flow_read_lefs [list $platform/lef/fakeram7_256x256.lef]
flow_read_liberty TT [list $lib_dir/fakeram7_256x256.lib]
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier djt_top

set parasitics [expr {$::env(CHECK_TOP_SPEF) ne ""}]
if {$parasitics} {
  read_spef [string map {CORNER TT} $::env(CHECK_TOP_SPEF)]
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile$tile [string map {CORNER TT} $::env(CHECK_TILE_SPEF)]
  }
} else {
  puts "parasitics: none, wire loads are not counted"
}
# Clocks stay ideal. With propagated clocks the timer gave every register clock pin the full
# activity of its clock, whatever the dump said, so gated flops counted as clocked at idle.
set ::clock_tree_built $parasitics
read_sdc constraints/djt_top_func.sdc

# Activity of the bench's run, cut to its load window. Every pin must have it, clock pins too,
# or the figure would rest on default activities.
read_vcd -scope djt_tb/dut $::env(CHECK_VCD)
set annotation [with_output_to_variable text { report_activity_annotation }]
if {![regexp -line {^vcd\s+(\d+)} $text -> from_vcd]} { set from_vcd 0 }
if {![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
  fail "no annotation report: [string trim $text]"
}
set share [expr {double($from_vcd) / ($from_vcd + $unannotated)}]
puts [format "FIGURE power_%s_annotated_pct %.1f" $run [expr {100 * $share}]]
if {$share < $least_annotated} {
  fail [format "only %.1f%% of the pins have the run's activity" [expr {100 * $share}]]
}

report_power > $::env(CHECK_OUT)/power_$run.rpt

# Groups in the order total, sequential, combinational, clock, macro, pad, each as internal,
# switching, leakage and total. Standard cells are all but the macros and pads.
set groups [sta::design_power [lindex [sta::scenes] 0]]
if {[llength $groups] != 24} { fail "unexpected power groups: $groups" }
set total [lindex $groups 3]
set sequential [lindex $groups 7]
set combinational [lindex $groups 11]
set clock [lindex $groups 15]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
set cells [expr {$total - $macro - $pad}]
if {!($cells > 0)} { fail "no standard-cell power" }

puts [format "FIGURE power_%s_cells_mw %.3f" $run [expr {1e3 * $cells}]]
puts [format "FIGURE power_%s_clock_mw %.3f" $run [expr {1e3 * $clock}]]
puts [format "FIGURE power_%s_sequential_mw %.3f" $run [expr {1e3 * $sequential}]]
puts [format "FIGURE power_%s_combinational_mw %.3f" $run [expr {1e3 * $combinational}]]
puts [format "FIGURE power_%s_macro_mw %.3f" $run [expr {1e3 * $macro}]]
puts "check_power $run: PASS"
