# djt_tile ECO on the routed tile: the last misses of timing, limits and clock slew

set corners {SS TT FF}
source flow/djt_tile/setup.tcl
source flow/lib/eco.tcl

flow_load 5_droute
flow_read_constraints_on_tree $sdc_files [list spef $stage_dir/5_droute.spef]
flow_hook djt_tile_eco
set figures_before [eco_figures]
set to_fix [eco_misses $figures_before $eco_setup_target $eco_hold_target]
lassign [eco_snapshot] cells_before nets_before

if {![llength $to_fix]} {
  puts "5_eco: nothing to fix, the routed database passes through unchanged"
  # A copy keeps the time of its source, which make would take for a stage older than its script
  foreach suffix {odb def v drc.rpt} {
    file copy -force $stage_dir/5_droute.$suffix $stage_dir/5_eco.$suffix
    file mtime $stage_dir/5_eco.$suffix [clock seconds]
  }
  set figures_after $figures_before
  set touched {}
} else {
  foreach miss $to_fix { puts "5_eco: to fix, $miss" }

  # Repairs, in the order that leaves each one's result to the next
  global_route -start_incremental
  if {[dict get $figures_before clock_slew_misses] > 0} {
    eco_upsize_clock_drivers [dict get $figures_before clock_pins]
  }
  if {[dict get $figures_before max_slew] + [dict get $figures_before max_capacitance] + [dict get $figures_before max_fanout] > 0} {
    eco_repair_limits
  }
  if {[dict get $figures_before setup_wns] < $eco_setup_target} { repair_timing -setup -setup_margin 5 }
  if {[dict get $figures_before hold_wns] < $eco_hold_target} { repair_timing -hold -hold_margin 5 }
  eco_place_changed $cells_before
  global_connect

  # The touched nets alone are routed again
  set touched [eco_touched_nets $nets_before]
  eco_destroy_wires $touched
  global_route -end_incremental -allow_congestion
  eco_detailed_route $stage_dir/5_eco.drc.rpt

  # The database is written ahead of extraction, which drops the router's patches. The figures
  # after come from the layout tool's own extraction, and the final stage's sessions of one
  # corner judge the result on sign-off's.
  flow_save 5_eco
  eco_extract $stage_dir/5_eco.spef
  set figures_after [eco_figures]
}

eco_write_changes $stage_dir/5_eco.changes.rpt $cells_before $figures_before $figures_after $touched
flow_report_timing 5_eco
set misses [flow_check 5_eco {placement supply routed ports}]
set markers [flow_drc_count $stage_dir/5_eco.drc.rpt]
if {$markers > 0} { lappend misses "router: $markers DRC markers, in 5_eco.drc.rpt" }
foreach miss [eco_misses $figures_after] {
  puts "5_eco: FAIL $miss"
  lappend misses $miss
}
flow_fail_on 5_eco $misses
