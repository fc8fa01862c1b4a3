# Shared steps of the ECO stage on a routed database. The block's eco.tcl sources this after its setup.tcl.

# Register clock pins may see at most this slew at TT, in ps
set eco_clock_slew_limit 55.0

# The stage repairs setup below 5 ps at SS and hold below 3 ps at FF on the parasitics that
# sign-off's extraction gives. This session picks the port budgets' reference register with
# three corners loaded, and sign-off read the top's worst port path up to 2 ps worse than a
# session of one corner on the same parasitics.
set eco_setup_target 5.0
set eco_hold_target 3.0

# Clock buffers by size, for the slew repair
set eco_clock_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Parasitics of the routed wires, handed to the timer through a SPEF
proc eco_extract {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Slew at TT of every register clock pin, as {pin slew}
proc eco_clock_slews {} {
  set slews {}
  foreach clock [all_clocks] {
    foreach pin [flow_clock_pins [get_name $clock]] {
      with_output_to_variable text [list report_slews -scenes TT -digits 2 $pin]
      if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "no slew at [get_full_name $pin] in TT"
      }
      lappend slews [list $pin [expr {max($rise, $fall)}]]
    }
  }
  return $slews
}

# Slew, load and fan-out misses, counted with scan_en free as sign-off's scan modes see it. Case
# analysis gives the nets of its tree no slew at all.
proc eco_limit_counts {} {
  unset_case_analysis [get_ports scan_en]
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  set_case_analysis 0 [get_ports scan_en]
  return $counts
}

# Repair of those misses, scan_en free as well
proc eco_repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# What the stage judges: setup at SS, hold at FF, the limits and the clock slew at TT
proc eco_figures {} {
  global eco_clock_slew_limit
  lassign [eco_limit_counts] slew cap fanout
  set worst_clock 0.0
  set slow_clock_pins {}
  foreach entry [eco_clock_slews] {
    lassign $entry pin clock_slew
    set worst_clock [expr {max($worst_clock, $clock_slew)}]
    if {$clock_slew > $eco_clock_slew_limit} { lappend slow_clock_pins $pin }
  }
  dict create \
    setup_wns [worst_slack -max -scene SS] setup_tns [total_negative_slack -max -scene SS] \
    hold_wns [worst_slack -min -scene FF] hold_tns [total_negative_slack -min -scene FF] \
    max_slew $slew max_capacitance $cap max_fanout $fanout \
    clock_slew_misses [llength $slow_clock_pins] clock_slew_worst $worst_clock clock_pins $slow_clock_pins
}

proc eco_misses {figures {setup_target 0} {hold_target 0}} {
  global eco_clock_slew_limit
  set misses {}
  if {[dict get $figures setup_wns] < $setup_target} {
    lappend misses [format "setup: WNS %.1f ps, TNS %.1f ps at SS" [dict get $figures setup_wns] [dict get $figures setup_tns]]
  }
  if {[dict get $figures hold_wns] < $hold_target} {
    lappend misses [format "hold: WNS %.1f ps, TNS %.1f ps at FF" [dict get $figures hold_wns] [dict get $figures hold_tns]]
  }
  foreach kind {max_slew max_capacitance max_fanout} {
    if {[dict get $figures $kind] > 0} { lappend misses "$kind: [dict get $figures $kind] pins" }
  }
  if {[dict get $figures clock_slew_misses] > 0} {
    lappend misses [format "clock slew: %d register clock pins over %.0f ps at TT, worst %.1f ps" \
      [dict get $figures clock_slew_misses] $eco_clock_slew_limit [dict get $figures clock_slew_worst]]
  }
  return $misses
}

# Each clock buffer that drives a register clock pin over the limit goes up a size, and again
# while one is left, until the largest
proc eco_upsize_clock_drivers {pins} {
  global eco_clock_buffers eco_clock_slew_limit
  set resized {}
  for {set round 0} {[llength $pins] && $round < [llength $eco_clock_buffers]} {incr round} {
    set drivers {}
    foreach pin $pins {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver eq ""} continue
      set name [get_full_name [get_property $driver instance]]
      if {$name ni $drivers} { lappend drivers $name }
    }
    set changed 0
    foreach name $drivers {
      set step [lsearch $eco_clock_buffers [get_property [get_cells $name] ref_name]]
      if {$step < 0 || $step == [llength $eco_clock_buffers] - 1} continue
      replace_cell $name [lindex $eco_clock_buffers [expr {$step + 1}]]
      if {$name ni $resized} { lappend resized $name }
      incr changed
    }
    if {!$changed} break
    set pins {}
    foreach entry [eco_clock_slews] {
      if {[lindex $entry 1] > $eco_clock_slew_limit} { lappend pins [lindex $entry 0] }
    }
  }
  return $resized
}

# Every instance with its cell and place, and every signal net with the cells and places of
# its pins. A net whose entry changes is routed again.
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [dict get $cells [$inst getName]]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Cells that the repairs left alone stay where they are, while the new, resized and moved ones
# find legal sites among them
proc eco_place_changed {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $cells $name] ne $now} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Nets that are new, or whose pins changed cell, place or net
proc eco_touched_nets {nets_before} {
  lassign [eco_snapshot] cells nets
  set touched {}
  dict for {name pins} $nets {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend touched $name }
  }
  return $touched
}

proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# Detailed routing of the nets without wires. A router that stops on a pin without an access
# point (DRT-1231), which can happen on nets the ECO never touched, gets every signal wire
# destroyed and routes again from the guides.
proc eco_detailed_route {report} {
  if {![catch {detailed_route -output_drc $report -verbose 1} message]} { return 0 }
  puts "eco: detailed routing stopped ($message), so every signal net is routed again"
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    lappend names [$net getName]
  }
  eco_destroy_wires $names
  detailed_route -output_drc $report -verbose 1
  return 1
}

# Report of the changes: cells added, removed, resized and moved, nets routed again, and the
# figures before and after
proc eco_write_changes {report cells_before figures_before figures_after touched} {
  lassign [eco_snapshot] cells_after
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend added "$name [lindex $entry 0]"
      continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [lindex $entry 0]} {
      lappend resized "$name [lindex $before 0] -> [lindex $entry 0]"
    } elseif {$before ne $entry} {
      lappend moved $name
    }
  }
  dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} { lappend removed "$name [lindex $entry 0]" }
  }

  set fh [open $report w]
  if {![llength $added] && ![llength $removed] && ![llength $resized] && ![llength $moved] && ![llength $touched]} {
    puts $fh "No changes: nothing to fix, the routed database passes through unchanged."
  }
  puts $fh [format "%-24s %10s %10s" figure before after]
  foreach key {setup_wns setup_tns hold_wns hold_tns clock_slew_worst} {
    puts $fh [format "%-24s %10.1f %10.1f" ${key}_ps [dict get $figures_before $key] [dict get $figures_after $key]]
  }
  foreach key {max_slew max_capacitance max_fanout clock_slew_misses} {
    puts $fh [format "%-24s %10d %10d" $key [dict get $figures_before $key] [dict get $figures_after $key]]
  }
  puts $fh ""
  foreach {title items} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
                           "cells moved" $moved "nets routed again" $touched] {
    puts $fh "$title: [llength $items]"
    foreach item $items { puts $fh "  $item" }
  }
  close $fh
  puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $touched]]
}
