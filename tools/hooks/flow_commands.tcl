# The layout tool's own commands and options, behind the flow's procedures of the same use

# Tree with bounds on its skew and on the slew at the register pins
proc flow_clock_tree {max_skew max_sink_slew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_sink_slew $max_sink_slew
}

# Slew, load and fanout repair, ports under case analysis included (scan_en), whose nets
# would otherwise keep all their loads
proc flow_repair_design {args} {
  repair_design -case_ports {*}$args
}

# Setup repair goes on past a clock that it can't meet: it closes the ends within reach
proc flow_repair_options {} {
  set_opt_config -close_reachable 1
}

# Extraction handed to the timer, and written as SPEF where asked
proc flow_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Setup and hold repair on extracted wires, with the touched nets routed again in detail
proc flow_repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args -case_ports
}

# The router's rule check on the routed database, routing nothing
proc flow_route_check {report} {
  detailed_route -check_only -output_drc $report
}
