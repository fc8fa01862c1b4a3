# Holds a placed level and the flow's settings to the floorplan and scan targets.
#   CHECK_LEVEL=djt_tile|djt_top CHECK_DEF=placed.def [CHECK_TILE_LEF=djt_tile.lef] openroad -exit check_floorplan.tcl
# Prints one line an item and exits 1 if any fails.

source flow/lib/plan.tcl

set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$level eq "djt_top"} {
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $::env(CHECK_TILE_LEF)
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

proc judge {item ok detail} {
  puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr ::failures }
}

proc layer_level {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

# Pins of the given name patterns on one edge
proc check_pin_side {item patterns edge} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} continue
    incr count
    if {[pin_edge $bterm] ne $edge} { lappend wrong $name }
  }
  judge $item [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins on the $edge edge expected, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

# Highest routing level of signal pins and of supply wires
proc check_layers {item signal_top supply_top} {
  set worst_signal 0
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { set worst_signal [expr {max($worst_signal, [[$box getTechLayer] getRoutingLevel])}] }
    }
  }
  set worst_supply 0
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set worst_supply [expr {max($worst_supply, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  judge $item [expr {$worst_signal <= [layer_level $signal_top] && $worst_supply <= [layer_level $supply_top]}] \
    "signal pins up to M$worst_signal (at most $signal_top), supply up to M$worst_supply (at most $supply_top)"
}

# Standard cells, macros, taps
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set macros {}
set taps 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst; continue }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} { incr taps }
  if {[regexp {^DFFHQN?x} [$master getName]]} { lappend unswapped [$inst getName] }
}

# Flow settings against the specification's layers
set signal_layers $plan(${level}_signal_layers)
lassign [split $signal_layers -] low high
set spec_top [expr {$level eq "djt_tile" ? "M6" : "M7"}]
judge settings:signal_layers [expr {[layer_level $high] <= [layer_level $spec_top]}] "flow routes signals on $signal_layers, at most up to $spec_top"

# Placement: every placed cell lies in rows, and taps stand in the rows
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
judge placement:placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
judge placement:taps [expr {$taps > 0}] "$taps tap cells"

# Scan: no flop without a scan twin is left, and the chains run from each scan input to its output
# What a chain net leads to, through buffers and inverters: scan flops' SI pins, the scan_in
# pins of a tile, and scan_out ports. Timing repair can put a long run of buffers on a chain's
# wire from a port across the die (22 at the top), so up to 128 are followed.
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 128 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]]} {
          if {$pin eq "SI"} { lappend found [list flop $inst] }
        } elseif {[$master isBlock]} {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} { lappend found [list block $inst $index] }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend further [$term getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

proc trace_chain {start_net} {
  set flops 0
  set blocks {}
  set net $start_net
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} { return [list "" $flops $blocks] }
    lassign [lindex $next 0] kind inst extra
    switch $kind {
      port { return [list $inst $flops $blocks] }
      flop { incr flops; set net [[$inst findITerm QN] getNet] }
      block {
        lappend blocks [$inst getName]
        set net [[$inst findITerm "scan_out\[$extra\]"] getNet]
      }
    }
    if {$net eq "NULL" || $flops > 1000000} { return [list "" $flops $blocks] }
  }
}
judge scan:swapped [expr {[llength $unswapped] == 0}] "[llength $unswapped] flops without a scan twin [lrange $unswapped 0 2]"
set chained 0
set broken {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  lassign [trace_chain [$bterm getNet]] end flops blocks
  incr chained $flops
  if {$end ne "scan_out\[$index\]"} { lappend broken [$bterm getName] } else { lappend lengths $flops }
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
judge scan:chains [expr {[llength $broken] == 0 && $chained == $scan_flops && $scan_flops > 0}] \
  "[llength $lengths] chains end at their own scan_out, $chained of $scan_flops scan flops on them, broken: [lrange $broken 0 2]"

if {$level eq "djt_tile"} {
  # Outline and utilization: the tile starts at 68%, and repair adds a few points
  set utilization [expr {$cell_area / $core_area}]
  judge floorplan:utilization [expr {$utilization >= $plan(tile_utilization) - 0.03 && $utilization <= $plan(tile_utilization) + 0.05}] \
    [format "%.1f%% of the core (planned %.0f%%, -3 to +5 points after repair)" [expr {100 * $utilization}] [expr {100 * $plan(tile_utilization)}]]
  judge floorplan:outline [expr {[llength [$block getBTerms]] > 0 && [$die dx] > 0}] \
    [format "rectangle %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

  # Pins: the strip side faces north in R0, the centre side south
  check_pin_side pins:strip {cone_* trk_* res_*} top
  check_pin_side pins:centre {clk rst_n cfg_* scan_*} bottom

  # Layers: M1 to M6, supply pins on M6
  check_layers layers M6 M6
  set supply_pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend supply_pin_layers [[$box getTechLayer] getName] } }
  }
  judge layers:supply_pins [expr {[llength $supply_pin_layers] > 0 && [lsort -unique $supply_pin_layers] eq "M6"}] \
    "supply pins on [lsort -unique $supply_pin_layers]"
} else {
  # Die: 1.4:1
  set ratio [expr {double([$die dx]) / [$die dy]}]
  judge floorplan:aspect [expr {abs($ratio - $plan(aspect)) <= 0.02}] \
    [format "die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

  # Tiles: 0 to 3 north in R0, 4 to 7 south in MX, 12 um channels at most
  set tiles {}
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "djt_tile"} { lappend tiles $inst } else { lappend srams $inst }
  }
  set wrong {}
  set boxes {}
  foreach inst $tiles {
    regexp {(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set want [expr {$index < 4 ? "R0" : "MX"}]
    set north [expr {[$box yMin] > [$die yMax] / 2}]
    if {[$inst getOrient] ne $want || $north != ($index < 4)} { lappend wrong [$inst getName] }
  }
  judge macros:tiles [expr {[llength $tiles] == 8 && [llength $wrong] == 0}] \
    "[llength $tiles] tiles, [llength $wrong] in the wrong row or orientation [lrange $wrong 0 2]"
  set widest 0.0
  foreach a $boxes {
    foreach b $boxes {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$bx0 > $ax1 && $by0 < $ay1 && $by1 > $ay0} {
        set gap [um [expr {$bx0 - $ax1}]]
        set nearest($ax0,$ay0,x) [expr {[info exists nearest($ax0,$ay0,x)] ? min($nearest($ax0,$ay0,x), $gap) : $gap}]
      }
      if {$by0 > $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
        set gap [um [expr {$by0 - $ay1}]]
        set nearest($ax0,$ay0,y) [expr {[info exists nearest($ax0,$ay0,y)] ? min($nearest($ax0,$ay0,y), $gap) : $gap}]
      }
    }
  }
  foreach key [array names nearest] { set widest [expr {max($widest, $nearest($key))}] }
  judge floorplan:channels [expr {$widest <= 12.0 + 1e-6}] [format "widest channel between tiles %.3f um (at most 12)" $widest]

  # SRAMs: three columns, MY, R0 and MY, and every pin edge facing at least 15 um of logic
  set columns {}
  foreach inst $srams { lappend columns [[$inst getBBox] xMin] }
  set columns [lsort -integer -unique $columns]
  set wrong {}
  foreach inst $srams {
    set box [$inst getBBox]
    set column [lsearch $columns [$box xMin]]
    set want [lindex {MY R0 MY} $column]
    if {[$inst getOrient] ne $want} { lappend wrong "[$inst getName]:[$inst getOrient]" ; continue }
    # In R0 the pins lie on the west edge, in MY on the east edge
    if {$want eq "R0"} {
      set reach [expr {[$box xMin] - [$die xMin]}]
      foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox xMax] <= [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
          set reach [expr {min($reach, [$box xMin] - [$obox xMax])}]
        }
      }
    } else {
      set reach [expr {[$die xMax] - [$box xMax]}]
      foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox xMin] >= [$box xMax] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
          set reach [expr {min($reach, [$obox xMin] - [$box xMax])}]
        }
      }
    }
    if {[um $reach] < 15.0 - 1e-6} { lappend wrong "[$inst getName]:[format %.1f [um $reach]]um" }
  }
  judge macros:srams [expr {[llength $srams] == 8 && [llength $columns] == 3 && [llength $wrong] == 0}] \
    "[llength $srams] SRAMs in [llength $columns] columns, faults: [lrange $wrong 0 3]"

  # Keep-outs: no cell within 2 um of a macro
  set keep_out [expr {round(2.0 * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $keep_out && [$box xMin] < [$mbox xMax] + $keep_out &&
          [$box yMax] > [$mbox yMin] - $keep_out && [$box yMin] < [$mbox yMax] + $keep_out} {
        incr intruders
        break
      }
    }
  }
  judge floorplan:keep_outs [expr {$intruders == 0}] "$intruders cells within 2 um of a macro"

  # Pins by edge
  check_pin_side pins:north {cone_n_*} top
  check_pin_side pins:south {cone_s_*} bottom
  check_pin_side pins:west {trk_* s_axi_* clk axi_aclk rst_n axi_aresetn scan_*} left
  check_pin_side pins:east {trig_* l1a_* ro_*} right

  # Layers: signals up to M7, supply up to M9
  check_layers layers M7 M9
}

puts "check_floorplan $level: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
