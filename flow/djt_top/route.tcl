# djt_top routing: ROUTE_STEP=global gives 4_groute, ROUTE_STEP=detailed gives 5_droute

set corners {SS TT FF}
source flow/djt_top/setup.tcl
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  flow_load 3_cts
  flow_read_constraints_on_tree $sdc_files placement
  set_routing_layers -signal $plan(djt_top_signal_layers) -clock $plan(djt_top_clock_layers)

  # A tenth of M2 to M4 kept back for detailed routing, which reaches the cells' and SRAMs' pins
  # there. M5 to M7 keep none. The shared SRAM channel at the middle SRAMs' write pins and the
  # strips along the tiles' edges are filled on every layer up to the reserve, while M5 and M7
  # over the SRAMs and the strips' outer halves stay nearly empty, so the incremental route after
  # the repairs left 2 to 19 gcells one track over a tenth (all with free tracks, and routed
  # clean in detail).
  set_global_routing_layer_adjustment M2-M4 0.10
  set_global_routing_layer_adjustment M5-M7 0.0

  # The router writes its report only when overflow is left, so the one of an earlier route
  # must not stand, here and before the last route
  file delete -force $stage_dir/4_groute.congestion.rpt
  global_route -allow_congestion -verbose \
    -congestion_report_file $stage_dir/4_groute.congestion.rpt

  # Repair on the routes, with the wires that repair moves routed again at the end
  flow_hook djt_top_global_route
  flow_read_constraints_on_tree $sdc_files global_routing
  global_route -start_incremental

  # A fifth of the slew limit and 10 ps of setup kept in hand for the routed wires. With scan_en
  # held, its tree reached 432 ps of slew at sign-off (limit 320), and an input port path with
  # hold cells missed setup there by 3.6 ps where our own report gave at least +12.4 ps.
  repair_design_scan_free -slew_margin 20
  flow_repair_options
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_connect
  global_route -end_incremental -allow_congestion

  # Setup once more on the routes of the repaired nets. The hold cells go in on estimated wires,
  # and a hold cell on a trk_count input path missed setup by 17.4 ps once routed.
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5
  detailed_placement
  global_connect
  file delete -force $stage_dir/4_groute.congestion.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/4_groute.congestion.rpt

  # The kit states no antenna rules, so this finds nothing today; it stays for a kit that does
  repair_antennas
  check_antennas -report_file $stage_dir/4_groute.antenna.rpt

  estimate_parasitics -global_routing
  flow_report_timing 4_groute
  set misses [flow_check 4_groute {hold placement macros supply ports}]
  lappend misses {*}[flow_route_overflow $stage_dir/4_groute.congestion.rpt]
  # Detailed routing goes ahead while setup misses by under 2% of the period, which the
  # routed wires usually give back
  set wns [worst_slack -max -scene SS]
  set period [get_property [get_clocks clk] period]
  if {$wns < -0.02 * $period} { lappend misses [format "setup: WNS %.1f ps, too far for detailed routing" $wns] }
  flow_save 4_groute
  flow_fail_on 4_groute $misses
}

if {$step eq "detailed"} {
  flow_load 4_groute
  flow_read_constraints_on_tree $sdc_files global_routing

  detailed_route -output_drc $stage_dir/5_droute.drc.rpt -verbose 1

  # Repair on extracted wires, routed again
  set rules $platform/rcx_patterns.rules
  flow_repair_routed $rules 10 5
  detailed_route -output_drc $stage_dir/5_droute.drc.rpt -verbose 1

  set markers [flow_drc_count $stage_dir/5_droute.drc.rpt]
  set misses [flow_check 5_droute {placement macros supply routed ports}]
  if {$markers > 0} { lappend misses "router: $markers DRC markers, in 5_droute.drc.rpt" }

  # The database is written ahead of extraction, which drops the router's patches
  flow_save 5_droute
  flow_extract $rules
  flow_report_timing 5_droute
  lappend misses {*}[flow_check 5_droute {setup hold clock_slew}]
  flow_fail_on 5_droute $misses
}
