name,figure,value
djt_tile,bench_cones_per_crossing,544
djt_tile,bench_cycles,1612
djt_tile,bench_load_end_ns,995
djt_tile,bench_load_start_ns,147
djt_tile,bench_pairs_over_16_cycles,0
djt_tile,bench_readouts_checked,10
djt_tile,bench_records_checked,36
djt_tile,bench_worst_latency_cycles,24
djt_tile,cell_area_um2,9353.64
djt_tile,core_area_um2,12070.5
djt_tile,die_area_um2,12573.9
djt_tile,excepted_endpoints,0
djt_tile,exceptions,2
djt_tile,hold_slack_ns,0.007427
djt_tile,period_ns,0.735
djt_tile,power_mw,36.7645
djt_tile,setup_slack_ns,0.016025
djt_tile,synth_cells,46799
djt_tile,timed_endpoints,53926
djt_tile,wire_length_um,307538
djt_top,bench_cones_per_crossing,544
djt_top,bench_cycles,1612
djt_top,bench_load_end_ns,995
djt_top,bench_load_start_ns,147
djt_top,bench_readouts_checked,10
djt_top,bench_records_checked,36
djt_top,bench_worst_latency_cycles,24
djt_top,cell_area_um2,14757.1
djt_top,core_area_um2,216594
djt_top,die_area_um2,217688
djt_top,excepted_endpoints,24
djt_top,exceptions,10
djt_top,hold_slack_ns,0.008854
djt_top,max_delays_ns,0.735
djt_top,period_ns,0.735
djt_top,power_mw,393.265
djt_top,setup_slack_ns,0.015577
djt_top,synth_cells,56036
djt_top,timed_endpoints,85560
djt_top,wire_length_um,1.51422e+06
