# Clock gating, Vt mix and utilization of one level, from its DEF.
# Environment: CHECK_LEVEL (djt_tile or djt_top), CHECK_DEF, CHECK_TILE_LEF for the top.
# Prints one figure a line; the whole design's shares are summed up by check_mix.sh.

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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# What drives a clock pin's net, back through buffers and inverters: gate, port or other.
# Nets already seen are remembered, since thousands of flops share a few clock nets.
proc clock_source {net} {
  global source_of
  set start $net
  for {set step 0} {$step < 64} {incr step} {
    if {[info exists source_of($net)]} { return [set source_of($start) $source_of($net)] }
    if {[llength [$net getBTerms]]} { return [set source_of($start) port] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [set source_of($start) undriven] }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} { return [set source_of($start) gate] }
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB|CKINV)} $name]} { return [set source_of($start) other] }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return [set source_of($start) undriven] }
    set net [$input getNet]
  }
  return [set source_of($start) other]
}

set flops 0
set gated 0
set ungated {}
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]

  # Vt mix over the logic cells: taps, fill and macros aside
  if {$type eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }

  # Utilization counts cells, taps and macros over the core, fill aside
  if {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  if {![regexp {^(SDF|DFF)} $name]} continue
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    lappend ungated "[$inst getName] (no clock)"
    continue
  }
  if {[clock_source [$clock_pin getNet]] eq "gate"} {
    incr gated
  } elseif {[llength $ungated] < 5} {
    lappend ungated [$inst getName]
  }
}

set core [[$block getCoreArea] area]
set core_um2 [expr {double($core) / $dbu / $dbu}]

puts "FIGURE ${level}_flops $flops"
puts "FIGURE ${level}_gated_flops $gated"
puts "FIGURE ${level}_cells $cells"
puts "FIGURE ${level}_slvt_cells $slvt"
if {$level eq "djt_tile"} {
  puts [format "FIGURE djt_tile_utilization_pct %.1f" [expr {100.0 * $cell_area / $core_um2}]]
}
if {[llength $ungated]} {
  puts "ungated flops, first of them: [lrange $ungated 0 4]"
}
if {$flops == 0 || $cells == 0 || $core_um2 <= 0} {
  puts "check_mix $level: FAIL (no flops, cells or core found)"
  exit 1
}
puts "check_mix $level: PASS"
