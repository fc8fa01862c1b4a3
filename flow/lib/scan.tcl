# Scan insertion by netlist edits, since the router has no scan commands.
# Every DFFHQNx flop becomes the SDFHx of the same drive, which has the same D, CLK and QN.
# SDFH has only QN, so each chain inverts at every stage; the shift test accounts for it.

# Swaps the flops in place. SI is tied to the flop's own QN until the chains are stitched.
# The new flop takes the database's own name, whose brackets stay escaped: made from the
# timer's unescaped name, it would not match its name in the SPEF that OpenROAD writes.
proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] {DFFHQNx*}]
  foreach entry $flops {
    lassign $entry ref inst
    regsub {^DFFHQNx(\d+)_} $ref {SDFHx\1_} scan_ref
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_ref] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect [dict get $nets QN]
  }
  puts "scan: [llength $flops] flops swapped to SDFH"
  return [llength $flops]
}

# The scan flops of one clock, as {x y name}, in a serpentine over placement rows of the given pitch.
proc scan_flops_by_location {clock_net row_pitch} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [get_cells -filter "ref_name =~ SDFHx*"] {
    set name [get_full_name $cell]
    set clock_pin [get_pins $name/CLK]
    if {$clock_net ne "" && [scan_clock_root $clock_pin] ne $clock_net} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set row [expr {int($y / $row_pitch)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $name]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $flop 2 }]
}

# The port that clocks a pin, back through buffers, inverters and clock gates
proc scan_clock_root {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -of_objects $pin]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} { return [get_full_name [lindex $ports 0]] }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    set pin [lindex [get_pins -quiet [get_full_name $cell]/CLK] 0]
    if {$pin eq ""} { set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0] }
  }
  return ""
}

# Stitches the given flops, in order, into as many chains as there are input and output ports.
# Each chain ends in a buffer to its output port, which the RTL only tied low.
proc scan_stitch {flops scan_inputs scan_outputs} {
  set chains [llength $scan_inputs]
  if {$chains != [llength $scan_outputs] || $chains == 0} {
    error "scan: [llength $scan_inputs] scan inputs against [llength $scan_outputs] scan outputs"
  }
  set count [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set input_net [get_full_name [get_nets -of_objects [lindex $scan_inputs $chain]]]
    set previous $input_net
    foreach name [lrange $flops $first $last] {
      disconnect_pin [get_full_name [get_nets -of_objects [get_pins $name/SI]]] $name/SI
      connect_pin $previous $name/SI
      set previous [get_full_name [get_nets -of_objects [get_pins $name/QN]]]
    }
    scan_drive_output [lindex $scan_outputs $chain] $previous
    puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
}

# Replaces whatever drives an output port's net by a buffer from the chain's last net. The old
# driver (a tie cell, perhaps behind buffers) goes with every cell that then drives nothing.
proc scan_drive_output {port chain_net} {
  set port_net [get_full_name [get_nets -of_objects $port]]
  set unread {}
  foreach pin [get_pins -quiet -of_objects [get_nets $port_net] -filter "direction == output"] {
    disconnect_pin $port_net [get_full_name $pin]
    lappend unread [get_full_name [get_cells -of_objects $pin]]
  }
  while {[llength $unread]} {
    set unread [lassign $unread name]
    set cell [get_cells -quiet $name]
    if {$cell eq ""} continue
    set loads 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net ne ""} { incr loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}] }
    }
    if {$loads > 0} continue
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend unread [get_full_name [get_cells -of_objects $driver]]
      }
    }
    delete_instance $name
  }

  set buffer scan_out_buffer_[regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
  make_instance $buffer BUFx2_ASAP7_75t_L
  connect_pin $chain_net $buffer/A
  connect_pin $port_net $buffer/Y

  # Beside the chain's last flop, for the legalizer to settle
  set block [ord::get_db_block]
  set last [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $chain_net] -filter "direction == output"]]]
  set inst [$block findInst $buffer]
  $inst setLocation {*}[[$block findInst $last] getLocation]
  $inst setPlacementStatus PLACED
}

# Chain ends that the RTL leaves to the flow: scan inputs that drive nothing, and scan outputs
# that no block drives, in the order of their index
proc scan_free_ends {} {
  set inputs {}
  foreach port [get_ports scan_in*] {
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} { lappend inputs $port }
  }
  set outputs {}
  foreach port [get_ports scan_out*] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set from_block 0
    foreach driver $drivers {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
      if {[[$inst getMaster] isBlock]} { set from_block 1 }
    }
    if {!$from_block} { lappend outputs $port }
  }
  set by_index {{ports} {
    lmap entry [lsort -integer -index 0 [lmap port $ports {
      regexp {\[(\d+)\]} [get_full_name $port] -> index
      list $index $port
    }]] { lindex $entry 1 }
  }}
  list [apply $by_index $inputs] [apply $by_index $outputs]
}
