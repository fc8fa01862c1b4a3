# Power report of one load: djt_top with its eight tiles and SRAMs, routed, at TT

source flow/lib/common.tcl

set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
set report $out/power_$run.rpt
set tiles 8
set sram_cell fakeram7_256x256
set sram_mw 5.0
set least_annotated 0.95
set most_unannotated_drivers 0.001
file delete $report $out/power_$run.figures

proc fail {text} {
  puts "power_report $::run: FAIL ($text)"
  exit 1
}

# Inputs
foreach name {POWER_TOP_NETLIST POWER_TILE_NETLIST POWER_TOP_SPEF POWER_TILE_SPEF POWER_VCD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {POWER_TOP_SPEF POWER_TILE_SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "no parasitics in $::env($name)"
  }
}
if {![file isfile $::env(POWER_VCD)] || [file size $::env(POWER_VCD)] == 0} {
  fail "no activity in $::env(POWER_VCD)"
}
if {![regexp {^\s*(\d+)\s+(\d+)\s*$} $::env(POWER_WINDOW_NS) -> start_ns end_ns] || $end_ns <= $start_ns} {
  fail "no load window in '$::env(POWER_WINDOW_NS)'"
}

# Cells, the SRAM and both netlists, linked flat
flow_read_lefs [list $platform/lef/$sram_cell.lef]
flow_read_liberty TT [list $lib_dir/$sram_cell.lib]
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier djt_top

# Parasitics of the top and of every tile instance
if {[catch {
  read_spef $::env(POWER_TOP_SPEF)
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile$tile $::env(POWER_TILE_SPEF)
  }
} message]} {
  fail "parasitics not read: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> bare_drivers]} {
  fail "no parasitic annotation report: [string trim $text]"
}
set bare_loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
    incr bare_loaded
  }
}
set nets [llength [get_nets -hierarchical *]]
if {$bare_loaded > $most_unannotated_drivers * $nets} {
  fail "$bare_loaded drivers of $nets nets have loads but no parasitics"
}

# Clocks stay ideal. With propagated clocks the timer gave every register clock pin the full
# activity of its clock, whatever the dump said, so gated flops counted as clocked at idle.
set ::clock_tree_built 1
read_sdc constraints/djt_top_func.sdc
set period_ps [get_property [get_clocks clk] period]
set cycles [expr {round(1000.0 * ($end_ns - $start_ns) / $period_ps)}]

# Activity. Every pin must have it, clock pins too, or the figure would rest on default
# activities.
if {[catch { read_vcd -scope djt_tb/dut $::env(POWER_VCD) } message]} {
  fail "activity not read: $message"
}
sta::redirect_string_begin
report_activity_annotation
set text [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)} $text -> from_vcd]} { set from_vcd 0 }
if {![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
  fail "no annotation report: [string trim $text]"
}
set pins [expr {$from_vcd + $unannotated}]
set share [expr {double($from_vcd) / $pins}]
if {$share < $least_annotated} {
  fail [format "only %.1f%% of the pins have the run's activity" [expr {100 * $share}]]
}

# Groups in the order total, sequential, combinational, clock, macro, pad, each as internal,
# switching, leakage and total
set scene [lindex [sta::scenes] 0]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} { fail "unexpected power groups: $groups" }

# Clock network: the clock gates and every buffer or inverter between a clock port and a clock
# pin of a register or gate. The part of the trees ahead of every gate runs at every load.
proc connected_pins {pin side} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_$side]} { lappend found $other }
  }
  $pins finish
  return $found
}

set clock_cells [dict create]
set sinks [get_pins -hierarchical * -filter "is_register_clock == 1"]
foreach gate [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
  dict set clock_cells [get_full_name $gate] gate
  lappend sinks [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
}
while {[llength $sinks] > 0} {
  set next {}
  foreach sink $sinks {
    foreach driver [connected_pins $sink driver] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {[dict exists $clock_cells $name]} continue
      if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} continue
      dict set clock_cells $name behind
      lappend next {*}[get_pins -of_objects $inst -filter "direction == input"]
    }
  }
  set sinks $next
}

set loads {}
foreach port [get_ports {clk axi_aclk}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    if {![get_property $pin is_hierarchical]} { lappend loads {*}[connected_pins $pin load] }
    break
  }
}
while {[llength $loads] > 0} {
  set next {}
  foreach load $loads {
    set name [get_full_name [get_cells -of_objects $load]]
    if {![dict exists $clock_cells $name] || [dict get $clock_cells $name] ne "behind"} continue
    dict set clock_cells $name ahead
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      lappend next {*}[connected_pins $output load]
    }
  }
  set loads $next
}
set kinds [lmap kind {gate ahead behind} { llength [dict keys [dict filter $clock_cells value $kind]] }]
puts "clock network: [format "%d gates, %d tree cells ahead of them, %d behind" {*}$kinds]"

# Toggles of a clock pin over those of its clock running freely
proc clock_share {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} { return 0.0 }
  set full [expr {2e12 / [get_property [lindex $clocks 0] period]}]
  return [expr {[lindex [get_property $pin activity] 0] / $full}]
}

# Every cell into its part (a tile or the top's own logic), group and module. Tile modules are
# summed over the eight tiles. Cells without a module in their name are the synthesized logic
# and the buffers from repair.
set part_names {}
for {set tile 0} {$tile < $tiles} {incr tile} { lappend part_names u_tile$tile }
lappend part_names top
set group_names {clock registers combinational}
foreach part $part_names {
  foreach group $group_names { set power($part,$group) 0.0 }
}
set srams 0
set sram_view_w 0.0
set modules [dict create]
foreach inst [get_cells -hierarchical *] {
  if {![sta::Instance_is_leaf $inst]} continue
  set watts [lindex [sta::instance_power $inst $scene] 3]
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq $sram_cell} {
    incr srams
    set sram_view_w [expr {$sram_view_w + $watts}]
    continue
  }
  if {[regexp {^(u_tile\d+)/(.*)$} $name -> part local]} {
    set level djt_tile
  } else {
    set part top
    set local $name
    set level djt_top
  }
  set kind [expr {[dict exists $clock_cells $name] ? [dict get $clock_cells $name] : ""}]
  if {$kind ne ""} {
    set group clock
  } elseif {[get_property $inst is_sequential]} {
    set group registers
  } else {
    set group combinational
  }
  set power($part,$group) [expr {$power($part,$group) + $watts}]

  if {[regexp {^([^.]+)\.} $local -> module]} {
  } elseif {$kind eq "ahead"} {
    set module "clock tree ahead of the gates"
  } elseif {$kind eq "behind"} {
    set module "clock tree behind the gates"
  } else {
    set module "logic without a module name"
  }
  set key [list $level $module]
  if {![dict exists $modules $key]} { dict set modules $key {} }
  dict update modules $key entry {
    foreach field {cells clock registers combinational gates gate_share flops flop_share} {
      if {![dict exists $entry $field]} { dict set entry $field 0 }
    }
    dict incr entry cells
    dict set entry $group [expr {[dict get $entry $group] + $watts}]
    if {$kind eq "gate"} {
      dict incr entry gates
      set output [get_pins -of_objects $inst -filter "direction == output"]
      dict set entry gate_share [expr {[dict get $entry gate_share] + [clock_share $output]}]
    } elseif {$group eq "registers"} {
      set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
      if {[llength $clock_pin] == 1} {
        dict incr entry flops
        dict set entry flop_share [expr {[dict get $entry flop_share] + [clock_share $clock_pin]}]
      }
    }
  }
}
if {$srams != 8} { fail "$srams SRAMs, not 8" }

# Sums in mW
proc mw {watts} { return [expr {1e3 * $watts}] }
foreach group $group_names {
  set sum($group) 0.0
  set tiles_sum($group) 0.0
  foreach part $part_names {
    set sum($group) [expr {$sum($group) + $power($part,$group)}]
    if {$part ne "top"} { set tiles_sum($group) [expr {$tiles_sum($group) + $power($part,$group)}] }
  }
}
set cells_w [expr {$sum(clock) + $sum(registers) + $sum(combinational)}]
set timer_cells_w [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
if {!($cells_w > 0) || abs($cells_w - $timer_cells_w) > 1e-4 * $timer_cells_w} {
  fail [format "cells sum to %.3f mW, the timer's total is %.3f mW" [mw $cells_w] [mw $timer_cells_w]]
}
set sram_total_mw [expr {$srams * $sram_mw}]
set cells_mw [mw $cells_w]
set total_mw [expr {$cells_mw + $sram_total_mw}]

# Ratio to full load, as the specification takes it: standard cells with the clock network.
# The SRAM estimate is the same at every load, so the ratio of totals is given beside it.
set limits {idle 15 quarter 40}
set ratio_lines {}
set verdict PASS
if {[dict exists $limits $run]} {
  foreach name {POWER_FULL_CELLS_MW POWER_FULL_TOTAL_MW} {
    if {![info exists ::env($name)] || !([string is double -strict $::env($name)] && $::env($name) > 0)} {
      fail "no full-load figure in $name"
    }
  }
  set limit [dict get $limits $run]
  set cells_pct [expr {100.0 * $cells_mw / $::env(POWER_FULL_CELLS_MW)}]
  set total_pct [expr {100.0 * $total_mw / $::env(POWER_FULL_TOTAL_MW)}]
  if {$cells_pct > $limit} { set verdict FAIL }
  lappend ratio_lines [format "%-40s %9s %9s %7s %6s  %s" Measure "$run mW" "full mW" Ratio Limit Verdict]
  lappend ratio_lines [format "%-40s %9.2f %9.2f %6.1f%% %5d%%  %s" "Standard cells, clock network included" \
    $cells_mw $::env(POWER_FULL_CELLS_MW) $cells_pct $limit $verdict]
  lappend ratio_lines [format "%-40s %9.2f %9.2f %6.1f%% %6s  %s" "Total with the SRAM estimate" \
    $total_mw $::env(POWER_FULL_TOTAL_MW) $total_pct "" "not judged"]
}

# Report
set lines {}
set load_names {workload "full load" quarter "quarter load" idle idle}
set load [expr {[dict exists $load_names $run] ? [dict get $load_names $run] : $run}]
lappend lines "djt_top power at $load, routed, TT" ""
lappend lines [format "%-12s %s" Run "testbench run $run, seed 1"]
lappend lines [format "%-12s %s" Netlists "$::env(POWER_TOP_NETLIST), $::env(POWER_TILE_NETLIST) (u_tile0 to u_tile7)"]
lappend lines [format "%-12s %s" Parasitics "$::env(POWER_TOP_SPEF), $::env(POWER_TILE_SPEF) (each tile)"]
lappend lines [format "%-12s %s" "" "$bare_drivers drivers of $nets nets without them, $bare_loaded of those with loads"]
lappend lines [format "%-12s %s" Corner "TT, 0.7 V, 25 C, clocks ideal"]
lappend lines [format "%-12s %s" Window "$start_ns to $end_ns ns, $cycles cycles of clk ([format %.0f $period_ps] ps)"]
lappend lines [format "%-12s %s" Activity [format "%.1f%% of the pins annotated from the run (%d of %d)" \
  [expr {100 * $share}] $from_vcd $pins]]
lappend lines ""

lappend lines "Power by group and part (mW)" ""
set row "%-18s %9s %9s %13s %9s %9s"
lappend lines [format $row Part Clock Registers Combinational SRAMs Total]
set number "%-18s %9.2f %9.2f %13.2f %9s %9.2f"
foreach part $part_names {
  if {$part eq "top"} continue
  lappend lines [format $number $part [mw $power($part,clock)] [mw $power($part,registers)] \
    [mw $power($part,combinational)] "" [mw [expr {$power($part,clock) + $power($part,registers) + $power($part,combinational)}]]]
}
set tiles_w [expr {$tiles_sum(clock) + $tiles_sum(registers) + $tiles_sum(combinational)}]
set top_w [expr {$power(top,clock) + $power(top,registers) + $power(top,combinational)}]
lappend lines [format $number "Tiles together" [mw $tiles_sum(clock)] [mw $tiles_sum(registers)] \
  [mw $tiles_sum(combinational)] "" [mw $tiles_w]]
lappend lines [format $number "Top's own logic" [mw $power(top,clock)] [mw $power(top,registers)] \
  [mw $power(top,combinational)] "" [mw $top_w]]
lappend lines [format "%-18s %9s %9s %13s %9.2f %9.2f" "SRAMs (estimate)" "" "" "" $sram_total_mw $sram_total_mw]
lappend lines [format "%-18s %9.2f %9.2f %13.2f %9.2f %9.2f" Total [mw $sum(clock)] [mw $sum(registers)] \
  [mw $sum(combinational)] $sram_total_mw $total_mw]
lappend lines [format "%-18s %9.1f%% %8.1f%% %12.1f%% %8.1f%% %8.1f%%" Share \
  [expr {100 * [mw $sum(clock)] / $total_mw}] [expr {100 * [mw $sum(registers)] / $total_mw}] \
  [expr {100 * [mw $sum(combinational)] / $total_mw}] [expr {100 * $sram_total_mw / $total_mw}] 100.0]
lappend lines ""
lappend lines [format "Standard cells: %.2f mW. The total includes the eight SRAMs at %.0f mW each, an" $cells_mw $sram_mw]
lappend lines "estimate: the SRAM has a typical-only view and no power model that activity can drive"
lappend lines [format "(its view gives %.2f mW each at every load, which is not used)." [expr {[mw $sram_view_w] / $srams}]]
lappend lines "The clock network holds the clock gates and every buffer and inverter of the trees."
lappend lines [format "The timer's own groups: clock %.2f, registers %.2f, combinational %.2f mW." \
  [mw [lindex $groups 15]] [mw [lindex $groups 7]] [mw [lindex $groups 11]]]
lappend lines ""

if {[llength $ratio_lines] > 0} {
  lappend lines "Ratio to full load (testbench run workload)" "" {*}$ratio_lines ""
}

# Modules, highest power first
set rows {}
dict for {key entry} $modules {
  set watts [expr {[dict get $entry clock] + [dict get $entry registers] + [dict get $entry combinational]}]
  lappend rows [list $watts $key $entry]
}
set rows [lsort -real -decreasing -index 0 $rows]
set shown 16
lappend lines "Largest modules (mW), a tile module summed over the eight tiles. Open is the share of"
lappend lines "clock edges that the module's gates pass, clocked the share that reaches its flops." ""
set row "%-42s %7s %7s %7s %7s %6s %6s %6s %6s"
lappend lines [format $row Module Clock Regs Comb Total Gates Open Flops Clocked]
set rest {0.0 0.0 0.0 0.0}
foreach item $rows {
  lassign $item watts key entry
  if {[incr shown -1] < 0} {
    set rest [lmap value $rest add [list [dict get $entry clock] [dict get $entry registers] \
      [dict get $entry combinational] $watts] { expr {$value + $add} }]
    continue
  }
  set gates [dict get $entry gates]
  set flops [dict get $entry flops]
  set gate_pct [expr {$gates > 0 ? [format %.0f%% [expr {100.0 * [dict get $entry gate_share] / $gates}]] : ""}]
  set flop_pct [expr {$flops > 0 ? [format %.0f%% [expr {100.0 * [dict get $entry flop_share] / $flops}]] : ""}]
  lappend lines [format "%-42s %7.2f %7.2f %7.2f %7.2f %6s %6s %6s %6s" [join $key /] [mw [dict get $entry clock]] \
    [mw [dict get $entry registers]] [mw [dict get $entry combinational]] [mw $watts] \
    [expr {$gates > 0 ? $gates : ""}] $gate_pct [expr {$flops > 0 ? $flops : ""}] $flop_pct]
}
lassign $rest clock_w registers_w combinational_w watts
lappend lines [format "%-42s %7.2f %7.2f %7.2f %7.2f" "all other modules" [mw $clock_w] [mw $registers_w] \
  [mw $combinational_w] [mw $watts]]
lappend lines ""
lappend lines "power_report $run: $verdict"

set fh [open $report.part w]
puts $fh [join $lines \n]
close $fh
file rename -force $report.part $report

# Figures for the summary
set fh [open $out/power_$run.figures w]
puts $fh "window_ns $start_ns $end_ns"
puts $fh "cycles $cycles"
puts $fh [format "annotated_pct %.1f" [expr {100 * $share}]]
foreach group $group_names { puts $fh [format "${group}_mw %.3f" [mw $sum($group)]] }
puts $fh [format "tiles_mw %.3f" [mw $tiles_w]]
puts $fh [format "top_mw %.3f" [mw $top_w]]
puts $fh [format "sram_mw %.3f" $sram_total_mw]
puts $fh [format "cells_mw %.3f" $cells_mw]
puts $fh [format "total_mw %.3f" $total_mw]
if {[llength $ratio_lines] > 0} {
  puts $fh [format "cells_pct %.1f" $cells_pct]
  puts $fh [format "total_pct %.1f" $total_pct]
  puts $fh "limit_pct $limit"
}
puts $fh "verdict $verdict"
close $fh
puts [join $lines \n]
