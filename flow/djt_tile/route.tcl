# djt_tile routing: ROUTE_STEP=global gives 4_groute, ROUTE_STEP=detailed gives 5_droute

set corners {SS TT FF}
source flow/djt_tile/setup.tcl
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  flow_load 3_cts
  flow_read_constraints_on_tree $sdc_files placement
  set_routing_layers -signal $plan(djt_tile_signal_layers) -clock $plan(djt_tile_clock_layers)

  # A quarter of each layer kept back for detailed routing. With it the first route ended
  # without overflow, at 22% (M2) to 38% (M4) use and 88% in the tightest gcell, so no layer
  # needs more or less.
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -allow_congestion -verbose \
    -congestion_report_file $stage_dir/4_groute.congestion.rpt

  # Repair on the routes, with the wires that repair moves routed again at the end
  flow_read_constraints_on_tree $sdc_files global_routing
  global_route -start_incremental
  flow_repair_design
  flow_repair_options
  repair_timing -setup
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_connect
  global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/4_groute.congestion.rpt

  # The kit states no antenna rules, so this finds nothing today; it stays for a kit that does
  repair_antennas
  check_antennas -report_file $stage_dir/4_groute.antenna.rpt

  estimate_parasitics -global_routing
  flow_report_timing 4_groute
  set misses [flow_check 4_groute {hold placement supply ports}]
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

  # Repair on extracted wires, routed again. On the routed wires some input and scan ends
  # that met hold at global route miss it by a few ps.
  set rules $platform/rcx_patterns.rules
  flow_repair_routed $rules 0 5
  detailed_route -output_drc $stage_dir/5_droute.drc.rpt -verbose 1

  set markers [flow_drc_count $stage_dir/5_droute.drc.rpt]
  set misses [flow_check 5_droute {placement supply routed ports}]
  if {$markers > 0} { lappend misses "router: $markers DRC markers, in 5_droute.drc.rpt" }

  # The database is written ahead of extraction, which drops the router's patches
  flow_save 5_droute
  flow_extract $rules
  flow_report_timing 5_droute
  lappend misses {*}[flow_check 5_droute {setup hold clock_slew}]
  flow_fail_on 5_droute $misses
}
