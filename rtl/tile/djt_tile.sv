// Trigger tile: LANES cone lanes, the track join, the threshold match and the
// per-crossing sorter. Every input goes straight to a register or a clock gate,
// and every output comes straight from a register.
module djt_tile
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Scan
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,

  // Cone lanes
  input  logic [LANES-1:0] cone_valid,
  input  logic [LANES*INDEX_W-1:0] cone_index,
  input  logic [LANES*LANE_CELLS_W-1:0] cone_cells,
  input  logic [XID_W-1:0] cone_xid,
  input  logic cone_last,

  // Track lanes
  input  logic [LANES-1:0] trk_valid,
  input  logic [LANES*INDEX_W-1:0] trk_index,
  input  logic [LANES*TRACK_W-1:0] trk_count,
  input  logic [XID_W-1:0] trk_xid,
  input  logic trk_last,

  // Configuration broadcast
  input  logic cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_data,

  // Crossing result, two beats
  output logic res_valid,
  output logic res_first,
  output logic [RESULT_W-1:0] res_data
);

  // Reset register, fanned out to every block of the tile
  logic reset;
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  assign lane_rst_n = !reset;

  // The scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // Settings
  logic start;
  logic [XID_W-1:0] start_xid;
  logic [XID_W-1:0] newest;
  logic newest_advance;
  logic advance;
  logic [XID_W-1:0] current;
  logic [XID_W-1:0] current_next;
  qual_cfg_t qual_cfg [LANES][2];
  logic [XID_W-1:0] from_first;
  logic [XID_W-1:0] from_last;
  logic from_flip;
  set_cfg_t [SETS-1:0] set_bank [2];

  // Stream framing
  logic [15:0] cone_marked;
  logic [15:0] track_marked;
  logic marked_clear;
  logic [3:0] marked_clear_slot;
  logic [LANES-1:0] cone_keep_s3;
  logic cone_active_s3;
  logic cone_update_s3;
  logic [XID_W-1:0] cone_closed_s3;
  logic [LANES-1:0] track_keep_soon;
  logic [INDEX_W-1:0] track_index [LANES];
  logic [TRACK_W-1:0] track_count [LANES];
  logic [XID_W-1:0] track_xid;
  logic track_active;
  logic [XID_W-1:0] track_closed;
  logic [2:0] stale_words;

  djt_tile_front u_front (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cone_valid(cone_valid),
    .cone_xid(cone_xid),
    .cone_last(cone_last),
    .trk_valid(trk_valid),
    .trk_index(trk_index),
    .trk_count(trk_count),
    .trk_xid(trk_xid),
    .trk_last(trk_last),
    .start(start),
    .start_xid(start_xid),
    .cone_marked(cone_marked),
    .track_marked(track_marked),
    .marked_clear(marked_clear),
    .marked_clear_slot(marked_clear_slot),
    .cone_keep(cone_keep_s3),
    .cone_active(cone_active_s3),
    .cone_update(cone_update_s3),
    .cone_closed(cone_closed_s3),
    .track_keep_soon(track_keep_soon),
    .track_index(track_index),
    .track_count(track_count),
    .track_xid(track_xid),
    .track_active(track_active),
    .track_closed(track_closed),
    .newest(newest),
    .newest_advance(newest_advance),
    .stale_words(stale_words)
  );

  djt_tile_config u_config (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .start(start),
    .start_xid(start_xid),
    .advance(advance),
    .current(current),
    .current_next(current_next),
    .qual_cfg(qual_cfg),
    .from_first(from_first),
    .from_last(from_last),
    .from_flip(from_flip),
    .set_bank(set_bank)
  );

  // Cone lanes, with the cone stream state delayed beside them
  logic lane_valid [LANES];
  logic [INDEX_W-1:0] lane_index [LANES];
  logic [XID_W-1:0] lane_xid [LANES];
  logic [INDEX_W-1:0] lane_index_soon [LANES];
  logic [XID_W-1:0] lane_xid_soon [LANES];
  logic [INDEX_W-1:0] lane_ahead_index [LANES][LANE_LATENCY-4];
  logic lane_ahead_parity [LANES][LANE_LATENCY-4];
  logic [SUM_W-1:0] lane_sum [LANES];
  logic signed [TIME_W-1:0] lane_time [LANES];
  logic [FRACTION_W-1:0] lane_fraction [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    djt_lane u_lane (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_en(scan_en),
      .in_valid(cone_valid[lane]),
      .in_index(cone_index[INDEX_W*lane +: INDEX_W]),
      .in_cells(cone_cells[LANE_CELLS_W*lane +: LANE_CELLS_W]),
      .in_xid(cone_xid),
      .qual_cfg(qual_cfg[lane]),
      .from_first(from_first),
      .from_last(from_last),
      .from_flip(from_flip),
      .out_valid(lane_valid[lane]),
      .out_index(lane_index[lane]),
      .out_xid(lane_xid[lane]),
      .out_index_soon(lane_index_soon[lane]),
      .out_xid_soon(lane_xid_soon[lane]),
      .ahead_index(lane_ahead_index[lane]),
      .ahead_parity(lane_ahead_parity[lane]),
      .out_sum(lane_sum[lane]),
      .out_time(lane_time[lane]),
      .out_fraction(lane_fraction[lane])
    );
  end

  logic [LANES-1:0] cone_keep_soon;
  logic [LANES-1:0] cone_keep;
  logic cone_active;
  logic [XID_W-1:0] cone_closed;
  logic cone_closed_changing;

  djt_marker_pipe #(
    .STAGES(LANE_LATENCY - 3)
  ) u_marker_pipe (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_keep(cone_keep_s3),
    .in_active(cone_active_s3),
    .in_update(cone_update_s3),
    .in_closed(cone_closed_s3),
    .keep_soon(cone_keep_soon),
    .keep(cone_keep),
    .active(cone_active),
    .closed(cone_closed),
    .closed_changing(cone_closed_changing)
  );

`ifndef SYNTHESIS
  // Checks start after seven cycles of reset, because the state before a reset is
  // arbitrary and the reset pipeline itself starts from a random value
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd7) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!cone_keep[lane] || lane_valid[lane]) else $error("lane %0d lost a kept cone", lane);
      end
    end
  end
`endif

  // Join, match and sorter
  logic cone_closed_current;
  logic cone_closed_next;
  logic track_closed_current;
  logic track_closed_next;
  logic [LANES-1:0] drained;
  logic pair_valid [LANES];
  logic pair_bank [LANES];
  logic [INDEX_W-1:0] pair_index [LANES];
  logic [SUM_W-1:0] pair_sum [LANES];
  logic signed [TIME_W-1:0] pair_time [LANES];
  logic [FRACTION_W-1:0] pair_fraction [LANES];
  logic [TRACK_W-1:0] pair_count [LANES];
  logic [1:0] pair_cone_drops [LANES][2];
  logic [TRACK_DROPS_W-1:0] pair_track_drops [LANES][2];
  logic [1:0] touch_soon [LANES];
  logic cand_valid [LANES];
  logic cand_bank [LANES];
  logic [INDEX_W-1:0] cand_index [LANES];
  logic [SUM_W-1:0] cand_sum [LANES];
  logic signed [TIME_W-1:0] cand_time [LANES];
  logic [SETS-1:0] cand_mask [LANES];
  logic [1:0] cand_cone_drops [LANES][2];
  logic [TRACK_DROPS_W-1:0] cand_track_drops [LANES][2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_join
    djt_join_lane u_join (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .cone_push_soon(cone_keep_soon[lane]),
      .cone_xid(lane_xid[lane]),
      .cone_index(lane_index[lane]),
      .cone_sum(lane_sum[lane]),
      .cone_time(lane_time[lane]),
      .cone_fraction(lane_fraction[lane]),
      .cone_xid_soon(lane_xid_soon[lane]),
      .cone_index_soon(lane_index_soon[lane]),
      .cone_keep_early(cone_keep_s3[lane]),
      .cone_index_ahead(lane_ahead_index[lane]),
      .cone_parity_ahead(lane_ahead_parity[lane]),
      .cone_closed_early(cone_closed_s3),
      .track_push_soon(track_keep_soon[lane]),
      .track_xid(track_xid),
      .track_index(track_index[lane]),
      .track_count(track_count[lane]),
      .current(current),
      .current_next(current_next),
      .cone_closed_current(cone_closed_current),
      .cone_closed_next(cone_closed_next),
      .track_closed_current(track_closed_current),
      .track_closed_next(track_closed_next),
      .advance(advance),
      .drained(drained[lane]),
      .pair_valid(pair_valid[lane]),
      .pair_bank(pair_bank[lane]),
      .pair_index(pair_index[lane]),
      .pair_sum(pair_sum[lane]),
      .pair_time(pair_time[lane]),
      .pair_fraction(pair_fraction[lane]),
      .pair_count(pair_count[lane]),
      .cone_drops(pair_cone_drops[lane]),
      .track_drops(pair_track_drops[lane])
    );

    djt_match u_match (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .pair_valid(pair_valid[lane]),
      .pair_bank(pair_bank[lane]),
      .pair_index(pair_index[lane]),
      .pair_sum(pair_sum[lane]),
      .pair_time(pair_time[lane]),
      .pair_fraction(pair_fraction[lane]),
      .pair_count(pair_count[lane]),
      .cone_drops(pair_cone_drops[lane]),
      .track_drops(pair_track_drops[lane]),
      .bank_sets(set_bank),
      .touch_soon(touch_soon[lane]),
      .cand_valid(cand_valid[lane]),
      .cand_bank(cand_bank[lane]),
      .cand_index(cand_index[lane]),
      .cand_sum(cand_sum[lane]),
      .cand_time(cand_time[lane]),
      .cand_mask(cand_mask[lane]),
      .cand_cone_drops(cand_cone_drops[lane]),
      .cand_track_drops(cand_track_drops[lane])
    );
  end

  logic [1:0] clear_soon;
  logic [1:0] bank_busy;
  logic [SUM_W-1:0] slot_sum [2][TILE_SLOTS];
  logic [INDEX_W-1:0] slot_index [2][TILE_SLOTS];
  logic [TIME_W-1:0] slot_time [2][TILE_SLOTS];
  logic [SETS-1:0] slot_mask [2][TILE_SLOTS];
  logic [COUNT_W-1:0] candidates [2];
  logic [COUNT_W-1:0] set_matches [2][SETS];
  logic [ERROR_COUNT_W-1:0] unmatched_cones [2];
  logic [ERROR_COUNT_W-1:0] unmatched_tracks [2];

  djt_sorter u_sorter (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .touch_soon(touch_soon),
    .cand_valid(cand_valid),
    .cand_bank(cand_bank),
    .cand_index(cand_index),
    .cand_sum(cand_sum),
    .cand_time(cand_time),
    .cand_mask(cand_mask),
    .cand_cone_drops(cand_cone_drops),
    .cand_track_drops(cand_track_drops),
    .clear_soon(clear_soon),
    .bank_busy(bank_busy),
    .slot_sum(slot_sum),
    .slot_index(slot_index),
    .slot_time(slot_time),
    .slot_mask(slot_mask),
    .candidates(candidates),
    .set_matches(set_matches),
    .unmatched_cones(unmatched_cones),
    .unmatched_tracks(unmatched_tracks)
  );

  // Close and result
  djt_close u_close (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(start),
    .start_xid(start_xid),
    .newest(newest),
    .newest_advance(newest_advance),
    .cone_active(cone_active),
    .cone_closed(cone_closed),
    .cone_closed_changing(cone_closed_changing),
    .track_active(track_active),
    .track_closed(track_closed),
    .drained(drained),
    .current(current),
    .current_next(current_next),
    .cone_closed_current(cone_closed_current),
    .cone_closed_next(cone_closed_next),
    .track_closed_current(track_closed_current),
    .track_closed_next(track_closed_next),
    .advance(advance),
    .clear_soon(clear_soon),
    .slot_sum(slot_sum),
    .slot_index(slot_index),
    .slot_time(slot_time),
    .slot_mask(slot_mask),
    .candidates(candidates),
    .set_matches(set_matches),
    .unmatched_cones(unmatched_cones),
    .unmatched_tracks(unmatched_tracks),
    .bank_busy(bank_busy),
    .cone_marked(cone_marked),
    .track_marked(track_marked),
    .marked_clear(marked_clear),
    .marked_clear_slot(marked_clear_slot),
    .stale_words(stale_words),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data)
  );

endmodule
