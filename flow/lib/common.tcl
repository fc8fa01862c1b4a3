# Shared steps of the layout flow. The block's setup.tcl sets block, stage_dir and sdc_files first.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Technology, cells and macros. LVT is the base, SLVT the fast logic.
proc flow_read_lefs {macro_lefs} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $macro_lefs { read_lef $lef }
}

# Liberty of one corner (SS, TT or FF). SLVT sequential cells are left out, so flops stay LVT.
# With scene set, the corner is one scene of several in the session.
proc flow_read_liberty {corner macro_libs {scene ""}} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  foreach lib [concat $files $macro_libs] {
    if {$scene eq ""} { read_liberty $lib } else { read_liberty -corner $scene $lib }
  }
}

# Constraints, wire values and the cells that repair may not use. Clock wires are estimated
# as M5 (19 ohm/um), on which the trees are mostly routed, in place of the platform's 51.
proc flow_read_constraints {sdc_files} {
  global platform
  foreach sdc $sdc_files { read_sdc $sdc }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  flow_cut_resistances
  set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
}

# OpenROAD's extraction takes each cut's resistance from its technology layer, which the kit's
# LEF leaves at 0, while the kit's wire values give them in kohm. Sign-off sets them before it
# extracts, and so does the flow. The layout tool's own extractor counts them either way.
proc flow_cut_resistances {} {
  global platform
  set fh [open $platform/setRC.tcl]
  set text [read $fh]
  close $fh
  set tech [ord::get_db_tech]
  set count 0
  foreach {line layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} { error "no cut layer $layer for its resistance" }
    $cut setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  if {$count == 0} { error "no cut resistances in $platform/setRC.tcl" }
}

# The kit's delay cells, which the bar on weak cells above also takes, for the stages behind
# the tree. An input with a budget of 0 against the mean clock arrival misses hold at FF by
# about 45 ps (the early and late derates on a 300 ps tree, uncertainty and the flop's hold),
# which is four to five BUFx2 a bit and one or two HB4xp67 (30 ps at FF for 1.2 times the
# area). At placement, with ideal clocks, they only stood in for buffers on long wires.
proc flow_free_hold_cells {} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

# Constraints again once the tree stands: the port budgets then count from the register at the
# mean arrival, which the constraints' helper picks while they are read. The wires' parasitics
# come first (placement, global_routing, or spef and a file), as sign-off reads them. On bare
# wires the registers near the mean lie within 3 ps of each other, and the pick fell on one
# that sat 12 ps off the mean at SS once the wires were extracted.
proc flow_read_constraints_on_tree {sdc_files parasitics} {
  global platform
  set ::clock_tree_built 1
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  flow_cut_resistances
  switch [lindex $parasitics 0] {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    spef { read_spef [lindex $parasitics 1] }
    default { error "flow_read_constraints_on_tree: no parasitics named $parasitics" }
  }
  flow_read_constraints $sdc_files
  set_propagated_clock [all_clocks]
  flow_free_hold_cells
}

# Synthesis names each register after its bit with the cell type behind a '$'
# (u_close.res_data[0]$_SDFFE_PP0P_). The suffix is dropped, so that every register in the
# layout carries the name of its bit, which register pairing by name still finds; any other
# '$' becomes '_'.
proc flow_plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach kind {Inst Net} {
    foreach object [$block get${kind}s] {
      set name [$object getName]
      if {[string first "\$" $name] < 0} continue
      set plain [string map {$ _} [regsub {\$_[A-Za-z0-9_]*$} $name ""]]
      set free $plain
      for {set copy 1} {[$block find$kind $free] ne "NULL"} {incr copy} { set free ${plain}_$copy }
      $object rename $free
      incr renamed
    }
  }
  puts "names: $renamed instances and nets renamed without '\$'"
}

# Settings that only the layout tool takes stand with its other files, one file a hook, and a
# stage runs the hook of its name where that file exists
proc flow_hook {name} {
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# Commands and options that only the layout tool has stand in its hook flow_commands: the tree
# (flow_clock_tree), repairs (flow_repair_design, flow_repair_options, flow_repair_routed),
# extraction (flow_extract) and the router's check (flow_route_check)
flow_hook flow_commands
if {[info procs flow_clock_tree] eq ""} { error "flow: no hook flow_commands in $::env(FLOW_HOOKS)" }

# Every stage leaves a database, which the next one starts from, and a DEF for OpenROAD.
proc flow_save {stage} {
  global stage_dir
  file mkdir $stage_dir
  write_db $stage_dir/$stage.odb
  write_def $stage_dir/$stage.def
  write_verilog $stage_dir/$stage.v
}

proc flow_load {stage} {
  global stage_dir
  read_db $stage_dir/$stage.odb
}

# Timing and size of a stage: setup at SS, hold at FF where the session has that corner,
# cell area and utilization, and the clocks once the tree stands. The summary holds one
# figure a line, for the run table.
proc flow_report_timing {stage} {
  global stage_dir
  set scenes [lmap scene [get_scenes] { get_name $scene }]
  set slow [expr {"SS" in $scenes ? "SS" : [lindex $scenes 0]}]
  set fast [expr {"FF" in $scenes ? "FF" : [lindex $scenes end]}]

  set report $stage_dir/$stage.timing.rpt
  report_checks -path_delay max -scenes $slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $report
  report_checks -path_delay min -scenes $fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_logic_depth_histogram >> $report

  set setup_wns [worst_slack -max -scene $slow]
  set setup_tns [total_negative_slack -max -scene $slow]
  set hold_wns [worst_slack -min -scene $fast]
  set hold_tns [total_negative_slack -min -scene $fast]
  set area [flow_cell_area]
  set core [[[ord::get_db_block] getCoreArea] area]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_um2 [expr {double($core) / $dbu / $dbu}]

  set lines {}
  lappend lines [format "setup_wns_ps %.1f" $setup_wns] [format "setup_tns_ps %.1f" $setup_tns]
  lappend lines "setup_corner $slow"
  lappend lines [format "hold_wns_ps %.1f" $hold_wns] [format "hold_tns_ps %.1f" $hold_tns]
  lappend lines "hold_corner $fast"
  set fill [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getType }] CORE_SPACER]]
  lappend lines "cells [expr {[llength [get_cells *]] - $fill}]"
  lappend lines [flow_vt_mix]
  lappend lines [format "cell_area_um2 %.1f" [flow_std_cell_area]]
  lappend lines [format "utilization_pct %.1f" [expr {100.0 * $area / $core_um2}]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set typical [expr {"TT" in $scenes ? "TT" : ""}]
    foreach clock [all_clocks] {
      lappend lines {*}[flow_clock_figures [get_name $clock] $slow $fast $typical]
    }
  }
  set fh [open $stage_dir/$stage.summary.rpt w]
  puts $fh [join $lines \n]
  close $fh
  puts "$stage: setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps at $slow,\
    hold WNS [format %.1f $hold_wns] ps at $fast"
}

# Insertion delay, skew and slew of a clock at its registers, blocks aside. A pin's arrival
# properties take the worst over the session's corners: the late one is that of SS, the early
# one that of FF. Insertion is the late arrival from the port. Skew is the spread of the late
# arrivals at SS and of the early ones at FF, so the derates' own gap between early and late
# is not counted. Slew is the worst at the register clock pins at TT, where its limit is set.
proc flow_clock_figures {clock slow fast typical} {
  set pins [flow_clock_pins $clock]
  set lines [list "clock_${clock}_registers [llength $pins]"]
  if {![llength $pins]} { return $lines }
  foreach {scene side} [list $slow max $fast min] {
    set arrivals [lmap pin $pins { get_property $pin arrival_${side}_rise }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "clock_%s_insertion_%s_ps %.1f" $clock $scene $high]
    lappend lines [format "clock_%s_skew_%s_ps %.1f" $clock $scene [expr {$high - $low}]]
  }
  if {$typical ne ""} {
    lassign [flow_clock_slew $clock $typical] worst pin
    lappend lines [format "clock_%s_slew_%s_ps %.1f" $clock $typical $worst]
    lappend lines "clock_${clock}_slew_${typical}_pin $pin"
  }
  return $lines
}

# Worst slew at the register clock pins of a clock in one scene, and its pin
proc flow_clock_slew {clock scene} {
  set worst 0.0
  set worst_pin ""
  foreach pin [flow_clock_pins $clock] {
    with_output_to_variable text [list report_slews -scenes $scene -digits 2 $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "no slew at [get_full_name $pin] in $scene"
    }
    if {max($rise, $fall) > $worst} {
      set worst [expr {max($rise, $fall)}]
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Sign-off allows 60 ps of slew at register clock pins at TT. The flow holds them to 55, since
# sign-off's own extraction has read up to 5% more capacitance on a clock net than ours.
set flow_clock_slew_limit 55.0
proc flow_clock_slew_misses {} {
  global flow_clock_slew_limit
  set scenes [lmap scene [get_scenes] { get_name $scene }]
  if {"TT" ni $scenes} { error "flow_check clock_slew: no TT scene in this session" }
  set misses {}
  foreach clock [all_clocks] {
    lassign [flow_clock_slew [get_name $clock] TT] worst pin
    if {$worst > $flow_clock_slew_limit} {
      lappend misses [format "clock slew: %.1f ps at TT on %s (at most %.0f)" $worst $pin $flow_clock_slew_limit]
    }
  }
  return $misses
}

# Clock pins of the rising-edge registers of a clock, blocks aside
proc flow_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Share of SLVT among the standard cells, taps and fill aside
proc flow_vt_mix {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [format "slvt_cells %d of %d (%.1f%%)" $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0}]]
}

# Area of the standard cells and taps in um2, fill aside
proc flow_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Area of the standard cells that sign-off counts: no fill, decap or tap
proc flow_std_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# The checks that end a stage: each miss is printed, and the stage fails once its database is
# saved, so that the misses can be looked at
proc flow_check {stage checks} {
  set block [ord::get_db_block]
  set misses {}
  foreach check $checks {
    switch $check {
      setup {
        set wns [worst_slack -max]
        if {$wns < 0} { lappend misses [format "setup: WNS %.1f ps, TNS %.1f ps" $wns [total_negative_slack -max]] }
      }
      hold {
        set wns [worst_slack -min]
        if {$wns < 0} { lappend misses [format "hold: WNS %.1f ps, TNS %.1f ps" $wns [total_negative_slack -min]] }
      }
      placement {
        if {[catch {check_placement} message]} { lappend misses "placement: $message" }
      }
      macros {
        lappend misses {*}[flow_macro_misses]
      }
      supply {
        lappend misses {*}[flow_supply_misses]
      }
      routed {
        lappend misses {*}[flow_routing_misses]
      }
      names {
        lappend misses {*}[flow_name_misses]
      }
      ports {
        lappend misses {*}[flow_port_misses]
      }
      clock_slew {
        lappend misses {*}[flow_clock_slew_misses]
      }
      default {
        error "flow_check: no check named $check"
      }
    }
  }
  foreach miss $misses { puts "$stage: FAIL $miss" }
  return $misses
}

# Every macro fixed in place, inside the core, on the manufacturing grid, apart from the others
proc flow_macro_misses {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set misses {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend misses "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
    if {$xl < [$core xMin] || $yl < [$core yMin] || $xh > [$core xMax] || $yh > [$core yMax]} {
      lappend misses "macro $name lies outside the core"
    }
    if {$grid > 0 && ($xl % $grid || $yl % $grid)} { lappend misses "macro $name is off the manufacturing grid" }
    foreach other $boxes {
      lassign $other other_name oxl oyl oxh oyh
      if {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} { lappend misses "macro $name overlaps $other_name" }
    }
    lappend boxes [list $name $xl $yl $xh $yh]
  }
  return $misses
}

# Supply pins of every instance on their nets, and each supply net joined in one piece
proc flow_supply_misses {} {
  set misses {}
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} { lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
        incr open
      }
    }
  }
  if {$open > 10} { lappend misses "and [expr {$open - 10}] more supply pins on no net" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend misses "supply $net: $message" }
  }
  return $misses
}

# Every signal net with two or more pins has wires, and the wires are whole
proc flow_routing_misses {} {
  set misses {}
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} {
    lappend misses "[llength $unrouted] nets unrouted, such as [lrange $unrouted 0 4]"
  }
  set faults [check_wiring]
  if {$faults > 0} { lappend misses "check_wiring finds $faults faults in the wires" }
  return $misses
}

# No instance or net name holds a '$', and every bracket in an instance name is escaped, as
# reading the netlist leaves it. OpenROAD's SPEF reader looks instances up by the escaped name.
proc flow_name_misses {} {
  set block [ord::get_db_block]
  set misses {}
  foreach kind {Inst Net} {
    set named [lsearch -all -inline -glob [lmap object [$block get${kind}s] { $object getName }] "*\$*"]
    if {[llength $named]} {
      lappend misses "[llength $named] [string tolower $kind] names hold '\$', such as [lrange $named 0 2]"
    }
  }
  set bare [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {(^|[^\\])[][]}]
  if {[llength $bare]} {
    lappend misses "[llength $bare] instance names hold an unescaped bracket, such as [lrange $bare 0 2]"
  }
  return $misses
}

# Every port that switches meets buffers or inverters alone, so that no logic sits on a port
# net. Clock ports, which the tree's root buffer takes, and constant ports are left out.
proc flow_port_misses {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set bare {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUFx|HB[0-9]|INVx)} [$master getName]]} {
        lappend bare "$name ([[$iterm getInst] getName])"
        break
      }
    }
  }
  if {[llength $bare]} { return [list "[llength $bare] ports meet logic with no buffer, such as [lrange $bare 0 2]"] }
  return {}
}

# Ends a stage that missed, after its database is saved
proc flow_fail_on {stage misses} {
  if {[llength $misses]} { error "$stage: [llength $misses] checks failed" }
}

# True when signoff/pending lists the key as an open item
proc flow_listed {key} {
  if {![file exists signoff/pending]} { return 0 }
  set fh [open signoff/pending]
  set rows [split [read $fh] "\n"]
  close $fh
  foreach row $rows {
    if {[lindex $row 0] eq $key} { return 1 }
  }
  return 0
}

# Overflow of global routing, from its congestion report: each marker is one crowded gcell.
# An overflow that signoff/pending lists as BLOCK_global_route_overflow is printed and passed on
# to detailed routing, which then has to finish clean.
proc flow_route_overflow {report} {
  global block
  if {![file exists $report]} { return {} }
  set fh [open $report]
  set text [read $fh]
  close $fh
  set count [regexp -all -line {^violation type} $text]
  if {$count == 0} { return {} }
  set miss "global route: $count crowded gcells, in [file tail $report]"
  if {[flow_listed ${block}_global_route_overflow]} {
    puts "open item, listed in signoff/pending: $miss"
    return {}
  }
  return [list $miss]
}

# Markers in the router's DRC report; a report that is missing counts as a failed check
proc flow_drc_count {report} {
  if {![file exists $report]} { error "no DRC report $report from the router" }
  set fh [open $report]
  set text [read $fh]
  close $fh
  return [regexp -all -line {^violation type} $text]
}

# Mean late arrival of a clock at its registers, at the slowest corner of the session
proc flow_mean_arrival {clock} {
  set arrivals [lmap pin [flow_clock_pins $clock] { get_property $pin arrival_max_rise }]
  if {![llength $arrivals]} { error "no registers on $clock" }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
