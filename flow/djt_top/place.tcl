# djt_top placement: global placement, the top's own scan chains, repair, legal placement

source flow/djt_top/setup.tcl

flow_load 1_floorplan
flow_read_constraints $sdc_files

# The RTL chains each tile pair through its ports and leaves the top's own chain ends free.
# The last free pair is the AXI domain's chain, the others take the core clock's flops.
lassign [scan_free_ends] free_inputs free_outputs

# The strips' feeder and capture flops gather at the placer's density target beside the tiles'
# pins, where the cone and result buses also run. At 0.70 global routing left 10 gcell edges over
# its reserve there, at 0.60 five.
global_placement -timing_driven -routability_driven -density 0.60

# Loads of a net, its driver's own pins and scan links aside
proc sram_side_loads {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $driver || [[$iterm getMTerm] getName] eq "SI"} continue
    lappend loads $iterm
  }
  return $loads
}

proc sram_side_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc sram_side_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Cells that serve one SRAM alone go beside its pins: the staging flops and their inverters
# before the write data, the read muxes and the read flops behind the read data. The merger's
# words and the read words then run long, and the 256 wires an SRAM has to them stay short.
# Each cell goes to the mean height of its pins, 2.2 um (the keep-out and a little) off the pin
# edge and 1.6 um further for each cell between it and the pin; the legalizer settles them.
proc place_sram_side_cells {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set places {}
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$sram getBBox]
    set east [expr {[$sram getOrient] eq "MY"}]
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
      set y [lindex [$iterm getAvgXY] 2]
      set chain {}
      if {[$iterm isInputSignal]} {
        # Back from the pin, through cells with one load, to the first flop
        set driver [sram_side_driver $net]
        set depth 0
        while {$driver ne "" && ![[$driver getMaster] isBlock] && [llength [sram_side_loads $net $driver]] == 1} {
          lappend chain [list $driver $depth]
          if {[[$driver getMaster] isSequential]} break
          set inputs [sram_side_inputs $driver]
          if {[llength $inputs] != 1} break
          set net [lindex $inputs 0]
          set driver [sram_side_driver $net]
          incr depth
        }
        if {![llength $chain] || ![[[lindex $chain end 0] getMaster] isSequential]} continue
      } else {
        # Forward to each load whose output goes to one flop alone
        foreach load [sram_side_loads $net $sram] {
          set mux [$load getInst]
          if {[[$mux getMaster] isSequential]} continue
          foreach term [$mux getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set after [sram_side_loads [$term getNet] $mux]
            if {[llength $after] == 1 && [[[[lindex $after 0] getInst] getMaster] isSequential]} {
              lappend chain [list $mux 0] [list [[lindex $after 0] getInst] 1]
            }
          }
        }
      }
      foreach entry $chain {
        lassign $entry inst depth
        dict lappend places $inst [list $y $depth]
      }
      dict set edges $sram [list $east $edge]
      foreach entry $chain { dict set owner [lindex $entry 0] $sram }
    }
  }

  set keep [expr {round(2.2 * $dbu)}]
  set step [expr {round(1.6 * $dbu)}]
  dict for {inst entries} $places {
    lassign [dict get $edges [dict get $owner $inst]] east edge
    set heights [lmap entry $entries { lindex $entry 0 }]
    set depth [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
    set y [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
    set width [[$inst getMaster] getWidth]
    set x [expr {$east ? $edge + $keep + $depth * $step : $edge - $keep - $depth * $step - $width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  puts "place: [dict size $places] cells beside their SRAM pins"
}

place_sram_side_cells

set row_pitch [expr {int($plan(row_height) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
scan_stitch [scan_flops_by_location clk $row_pitch] [lrange $free_inputs 0 end-1] [lrange $free_outputs 0 end-1]
scan_stitch [scan_flops_by_location axi_aclk $row_pitch] [lrange $free_inputs end end] [lrange $free_outputs end end]

# A buffer on every port that switches, scan ends included, so that no port net meets logic
flow_hook djt_top_place
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -routability_driven -density 0.60
place_sram_side_cells

# Slew, load and fan-out, then setup, on estimated wires
estimate_parasitics -placement
repair_design_scan_free
flow_repair_options
repair_timing -setup
detailed_placement
improve_placement

# The annealing can stretch a few nets past their slew limit again
estimate_parasitics -placement
repair_design_scan_free
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
flow_report_timing 2_place
flow_save 2_place
