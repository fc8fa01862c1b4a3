{
  "top": "djt_top",
  "files": [
    "rtl/djt_pkg.sv",
    "rtl/common/djt_clock_gate.sv",
    "rtl/common/djt_reset_sync.sv",
    "rtl/common/djt_sram.sv",
    "rtl/tile/lane/djt_cell_qualifier.sv",
    "rtl/tile/lane/djt_compare_exchange.sv",
    "rtl/tile/lane/djt_energy_sum.sv",
    "rtl/tile/lane/djt_fraction_divider.sv",
    "rtl/tile/lane/djt_median_select.sv",
    "rtl/tile/lane/djt_prefix_sum.sv",
    "rtl/tile/lane/djt_sort_network.sv",
    "rtl/tile/lane/djt_lane.sv",
    "rtl/tile/djt_close.sv",
    "rtl/tile/djt_join_fifo.sv",
    "rtl/tile/djt_join_lane.sv",
    "rtl/tile/djt_marker_pipe.sv",
    "rtl/tile/djt_match.sv",
    "rtl/tile/djt_sorter.sv",
    "rtl/tile/djt_tile_config.sv",
    "rtl/tile/djt_tile_front.sv",
    "rtl/tile/djt_tile.sv",
    "rtl/top/output/djt_output_buffer.sv",
    "rtl/top/output/djt_output_formatter.sv",
    "rtl/top/output/djt_output_merge.sv",
    "rtl/top/output/djt_output_merger.sv",
    "rtl/top/output/djt_output_multiplicity.sv",
    "rtl/top/output/djt_output_queue.sv",
    "rtl/top/output/djt_output_readout.sv",
    "rtl/top/output/djt_output.sv",
    "rtl/top/djt_top_reset.sv",
    "rtl/top/djt_cone_feeder.sv",
    "rtl/top/djt_track_feeder.sv",
    "rtl/top/djt_result_path.sv",
    "rtl/top/djt_axi_slave.sv",
    "rtl/top/djt_register_file.sv",
    "rtl/top/djt_stream_watch.sv",
    "rtl/top/djt_config_sequencer.sv",
    "rtl/top/djt_config_fanout.sv",
    "rtl/top/djt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.735,
      "target_ns": 0.735
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.47,
      "target_ns": 1.47
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "djt_tb",
    "files": [
      "model/djt_model.sv",
      "tb/djt_tb_pkg.sv",
      "tb/djt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=quarter +then=commit_rest +seed=1",
      "+test=idle +then=blind_tile +seed=1",
      "+test=offsets +then=orbit_steps +seed=1",
      "+test=boundary +then=jump_follower_long +seed=1",
      "+test=config +then=commit_tile_behind +seed=1",
      "+test=errors +then=marker_slot +seed=1",
      "+test=readout +then=orbit_end +seed=1",
      "+test=reset_core +then=lagging_commit +seed=1",
      "+test=reset_axi +then=blind_commit +seed=1",
      "+test=all_skip +seed=1",
      "+test=lost_runs +then=queue_held +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/djt_model.sv",
  "macros": [
    "fakeram7_256x256",
    "djt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/djt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cones_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
