// Close of the tile's crossings, one at a time and in order. The current crossing closes once
// both streams have closed it at the join and no word of it is left at a join head. Two cycles
// later its last insertion has reached the sorter, so the bank is read into the two result beats
// and cleared. Results leave in crossing order, one every two cycles at most. An empty crossing
// (nothing in its bank and neither marker, as after a jump in the streams) is known to be empty
// one cycle before its read, so the next close may follow it at once, and a jump is stepped
// through at one close a cycle, from two cycles after the front has seen it. A crossing that a
// jump passed over may also follow one that is not empty at once, when nothing else is read,
// waiting or counted, since that one's read then leaves as it is read. Empty crossings that
// cannot leave at once wait as a count, and one other result can wait behind them.
module djt_close
  import djt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Start message
  input  logic start,
  input  logic [XID_W-1:0] start_xid,

  // Newest crossing started in the tile
  input  logic [XID_W-1:0] newest,
  input  logic newest_advance,

  // Streams at the join
  input  logic cone_active,
  input  logic [XID_W-1:0] cone_closed,
  input  logic cone_closed_changing,
  input  logic track_active,
  input  logic [XID_W-1:0] track_closed,
  input  logic [LANES-1:0] drained,

  // Current crossing
  output logic [XID_W-1:0] current,
  output logic [XID_W-1:0] current_next,
  output logic cone_closed_current,
  output logic cone_closed_next,
  output logic track_closed_current,
  output logic track_closed_next,
  output logic advance,

  // Sorter banks
  output logic [1:0] clear_soon,
  input  logic [SUM_W-1:0] slot_sum [2][TILE_SLOTS],
  input  logic [INDEX_W-1:0] slot_index [2][TILE_SLOTS],
  input  logic [TIME_W-1:0] slot_time [2][TILE_SLOTS],
  input  logic [SETS-1:0] slot_mask [2][TILE_SLOTS],
  input  logic [COUNT_W-1:0] candidates [2],
  input  logic [COUNT_W-1:0] set_matches [2][SETS],
  input  logic [ERROR_COUNT_W-1:0] unmatched_cones [2],
  input  logic [ERROR_COUNT_W-1:0] unmatched_tracks [2],
  input  logic [1:0] bank_busy,

  // Marker record and stale words from the stream framing
  input  logic [15:0] cone_marked,
  input  logic [15:0] track_marked,
  output logic marked_clear,
  output logic [3:0] marked_clear_slot,
  input  logic [2:0] stale_words,

  // Result
  output logic res_valid,
  output logic res_first,
  output logic [RESULT_W-1:0] res_data
);

  localparam int RUN_W = 6;

  // The merger takes a crossing every five cycles at most. Each empty result sent adds five
  // cycles to an estimate of the merger's backlog, and the close steps on only while the
  // estimate is below 12 results, so that the merger's count of waiting empty results stays small.
  localparam int DEBT_W = 7;
  localparam int DEBT_STEP = 5;
  localparam int DEBT_LIMIT = 12 * DEBT_STEP;

  // Current crossing, the one after it and the one before it
  logic active_q;
  logic [XID_W-1:0] current_q;
  logic [XID_W-1:0] next_q;
  logic [XID_W-1:0] previous_q;
  logic go;
  logic wait_valid_q;
  logic read_valid_q;
  logic waiting_q;
  logic store;
  logic [RUN_W-1:0] run_count_q;
  logic wait_empty;
  logic [DEBT_W-1:0] debt_q;
  logic current_skipped_q;
  logic run_pending_q;
  logic cone_behind_q;

  // Every stream has closed the crossing before the current one, so one compare each tells
  // whether a stream has closed the current crossing, and one more the next. The close steps
  // through the crossings that a jump passed over without waiting for the cone stream's close,
  // which reaches the join only with the first cones after the jump. Until the cone stream's
  // closed crossing next changes at the join, it then lies behind the close and closes nothing.
  assign cone_closed_current = cone_active && (cone_closed != previous_q) && !cone_behind_q;
  assign cone_closed_next = cone_closed_current && (cone_closed != current_q);
  assign track_closed_current = track_active && (track_closed != previous_q);
  assign track_closed_next = track_closed_current && (track_closed != current_q);

  // A close may follow the one before it at once only when that crossing is empty. After a
  // crossing that is not empty it waits until the read has been sent or stored, so that two
  // results are never read in a row and the waiting entry is always free at a read. A crossing
  // that a jump passed over may follow a crossing that is not empty at once when nothing is
  // read, waiting or counted: that crossing's read is then sent as it is read.
  logic follow_at_once;

  assign follow_at_once = current_skipped_q && !read_valid_q && !waiting_q && !run_pending_q;
  assign go = active_q && !start && (&drained) && (cone_closed_current || current_skipped_q) &&
              track_closed_current && !(wait_valid_q && !wait_empty && !follow_at_once) && !store &&
              !waiting_q && (debt_q < DEBT_W'(DEBT_LIMIT));

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      current_q <= '0;
      next_q <= XID_W'(1);
      previous_q <= XID_W'(XID_WRAP - 1);
    end else if (start) begin
      active_q <= 1'b1;
      current_q <= start_xid;
      next_q <= xid_add(start_xid, XID_W'(1));
      previous_q <= xid_add(start_xid, XID_W'(XID_WRAP - 1));
    end else if (go) begin
      previous_q <= current_q;
      current_q <= next_q;
      next_q <= xid_add(next_q, XID_W'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      cone_behind_q <= 1'b0;
    end else begin
      cone_behind_q <= (cone_behind_q || (go && !cone_closed_current)) && !cone_closed_changing;
    end
  end

  assign current = current_q;
  assign current_next = next_q;
  assign advance = go;

  // Crossings that a jump of the newest crossing passed over, from the one after the old newest
  // to two before the new one, were shown by neither stream, so a marker in their slot belongs
  // to a crossing four or more later. The test is registered one cycle ahead of the close. The
  // range is dropped once the close has left it, so that it does not apply an orbit later.
  logic [XID_W-1:0] newest_before_q;
  logic [XID_W-1:0] skip_low_q;
  logic [XID_W-1:0] skip_span_q;
  logic [XID_W-1:0] newest_step;
  logic [XID_W-1:0] current_distance;
  logic [XID_W-1:0] next_distance;
  logic current_in_skip;
  logic next_in_skip;
  logic wait_skipped_q;
  logic read_skipped_q;

  assign newest_step = xid_distance(newest, newest_before_q);
  assign current_distance = xid_distance(current_q, skip_low_q);
  assign next_distance = xid_distance(next_q, skip_low_q);
  assign current_in_skip = (current_distance != '0) && (current_distance <= skip_span_q);
  assign next_in_skip = (next_distance != '0) && (next_distance <= skip_span_q);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      skip_low_q <= '0;
      skip_span_q <= '0;
      current_skipped_q <= 1'b0;
    end else begin
      if (newest_advance && (newest_step > XID_W'(2))) begin
        skip_low_q <= newest_before_q;
        skip_span_q <= newest_step - XID_W'(2);
      end else if (go && current_skipped_q && !next_in_skip) begin
        skip_span_q <= '0;
      end
      current_skipped_q <= go ? next_in_skip : current_in_skip;
    end
  end

  always_ff @(posedge clk) begin
    newest_before_q <= newest;
  end

  // Close stages: wait one cycle for the last insertion, then read and clear the bank.
  // The marker flags are taken as the close steps on, since both streams have closed the
  // crossing by then and no later marker of its own can come. A marker that reaches its slot
  // after that belongs to a crossing 16 or more later.
  logic [XID_W-1:0] wait_xid_q;
  logic [XID_W-1:0] read_xid_q;
  logic read_empty_q;
  logic wait_cone_marked_q;
  logic wait_track_marked_q;
  logic read_cone_marked_q;
  logic read_track_marked_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid_q <= 1'b0;
      wait_xid_q <= '0;
      read_valid_q <= 1'b0;
      read_xid_q <= '0;
      read_empty_q <= 1'b0;
      wait_skipped_q <= 1'b0;
      read_skipped_q <= 1'b0;
      wait_cone_marked_q <= 1'b0;
      wait_track_marked_q <= 1'b0;
      read_cone_marked_q <= 1'b0;
      read_track_marked_q <= 1'b0;
    end else begin
      wait_valid_q <= go;
      wait_xid_q <= current_q;
      read_valid_q <= wait_valid_q;
      read_xid_q <= wait_xid_q;
      read_empty_q <= wait_empty;
      wait_skipped_q <= current_skipped_q;
      read_skipped_q <= wait_skipped_q;
      wait_cone_marked_q <= cone_marked[current_q[3:0]];
      wait_track_marked_q <= track_marked[current_q[3:0]];
      read_cone_marked_q <= wait_cone_marked_q;
      read_track_marked_q <= wait_track_marked_q;
    end
  end

  assign clear_soon = {wait_valid_q && wait_xid_q[0], wait_valid_q && !wait_xid_q[0]};
  // The slot of an empty or skipped crossing can only hold a later crossing's marker, which is kept
  assign marked_clear = read_valid_q && !read_empty_q && !read_skipped_q;
  assign marked_clear_slot = read_xid_q[3:0];

  // Stale words, counted in the next result read
  logic [ERROR_COUNT_W-1:0] stale_q;
  logic [ERROR_COUNT_W:0] stale_sum;
  logic [ERROR_COUNT_W-1:0] stale_base;

  assign stale_base = read_valid_q ? '0 : stale_q;
  assign stale_sum = (ERROR_COUNT_W+1)'(stale_base) + (ERROR_COUNT_W+1)'(stale_words);

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_q <= '0;
    end else begin
      stale_q <= stale_sum[ERROR_COUNT_W] ? '1 : stale_sum[ERROR_COUNT_W-1:0];
    end
  end

  // Result beats of the bank being read
  logic bank;
  logic [RESULT_W-1:0] beat0;
  logic [RESULT_W-1:0] beat1;

  assign bank = read_xid_q[0];

  always_comb begin
    beat0 = '0;
    beat0[RES0_XID_LSB +: XID_W] = read_xid_q;
    for (int s = 0; s < TILE_SLOTS; s++) begin
      beat0[RES0_SLOT_LSB + RES0_SLOT_W*s +: SUM_W] = slot_sum[bank][s];
      beat0[RES0_SLOT_LSB + RES0_SLOT_W*s + SUM_W +: INDEX_W] = slot_index[bank][s];
    end
    beat0[RES0_CONE_MISSING_BIT] = read_skipped_q || !read_cone_marked_q;
    beat0[RES0_TRACK_MISSING_BIT] = read_skipped_q || !read_track_marked_q;
    beat0[RES0_EMPTY_BIT] = read_empty_q;

    beat1 = '0;
    for (int s = 0; s < TILE_SLOTS; s++) begin
      beat1[RES1_TIME_LSB + TIME_W*s +: TIME_W] = slot_time[bank][s];
      beat1[RES1_MASK_LSB + SETS*s +: SETS] = slot_mask[bank][s];
    end
    beat1[RES1_CAND_COUNT_LSB +: COUNT_W] = candidates[bank];
    for (int k = 0; k < SETS; k++) begin
      beat1[RES1_SET_COUNT_LSB + COUNT_W*k +: COUNT_W] = set_matches[bank][k];
    end
    beat1[RES1_UNMATCHED_CONES_LSB +: ERROR_COUNT_W] = unmatched_cones[bank];
    beat1[RES1_UNMATCHED_TRACKS_LSB +: ERROR_COUNT_W] = unmatched_tracks[bank];
    beat1[RES1_STALE_LSB +: ERROR_COUNT_W] = stale_q;
  end

  // Empty crossing: no candidate, no dropped or stale word and neither marker. It is decided in
  // the wait cycle, from the bank's counts, the insertion or drop that reaches the bank at the
  // end of that cycle, and the stale words that the read will carry, and kept for the read.
  logic wait_bank;
  logic wait_stale_free;

  assign wait_bank = wait_xid_q[0];
  assign wait_stale_free = (read_valid_q || (stale_q == '0)) && (stale_words == '0);
  assign wait_empty = (candidates[wait_bank] == '0) && (unmatched_cones[wait_bank] == '0) &&
                      (unmatched_tracks[wait_bank] == '0) && !bank_busy[wait_bank] && wait_stale_free &&
                      (wait_skipped_q || (!wait_cone_marked_q && !wait_track_marked_q));

  // Result order: the counted empty crossings, then the waiting result, then the one being read.
  // The selects of the wide registers are ANDs of flops, so whether the port is free and whether
  // the count is zero are registered beside the count.
  logic res_valid_q;
  logic res_first_q;
  logic can_send_q;
  logic [RUN_W-1:0] run_count_next;
  logic [XID_W-1:0] run_xid_q;
  logic from_run;
  logic from_waiting;
  logic from_read;
  logic send;
  logic absorb;

  assign from_run = can_send_q && run_pending_q;
  assign from_waiting = can_send_q && !run_pending_q && waiting_q;
  assign from_read = can_send_q && !run_pending_q && !waiting_q && read_valid_q;
  assign send = from_run || from_waiting || from_read;
  assign absorb = read_valid_q && !from_read && read_empty_q;
  assign store = read_valid_q && !from_read && !read_empty_q;
  assign run_count_next = run_count_q + RUN_W'(absorb) - RUN_W'(from_run);

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid_q <= 1'b0;
      res_first_q <= 1'b0;
      can_send_q <= 1'b1;
      waiting_q <= 1'b0;
      run_count_q <= '0;
      run_pending_q <= 1'b0;
    end else begin
      res_valid_q <= send || res_first_q;
      res_first_q <= send;
      can_send_q <= !send;
      waiting_q <= store || (waiting_q && !from_waiting);
      run_count_q <= run_count_next;
      run_pending_q <= run_count_next != '0;
    end
  end

  // First beat of a counted empty crossing
  logic [RESULT_W-1:0] run_beat0;

  always_comb begin
    run_beat0 = '0;
    run_beat0[RES0_XID_LSB +: XID_W] = run_xid_q;
    run_beat0[RES0_CONE_MISSING_BIT] = 1'b1;
    run_beat0[RES0_TRACK_MISSING_BIT] = 1'b1;
    run_beat0[RES0_EMPTY_BIT] = 1'b1;
  end

  // Backlog estimate of empty results at the merger
  logic [DEBT_W-1:0] debt_drained;

  assign debt_drained = debt_q - DEBT_W'(debt_q != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      debt_q <= '0;
    end else begin
      debt_q <= debt_drained + ((read_valid_q && read_empty_q) ? DEBT_W'(DEBT_STEP) : '0);
    end
  end

  // Enables for the wide registers, one cycle ahead
  logic out_enable_q;
  logic hold_enable_q;
  logic waiting_enable_q;
  logic pending;

  assign pending = wait_valid_q || read_valid_q || waiting_q || run_pending_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_enable_q <= 1'b1;
      hold_enable_q <= 1'b0;
      waiting_enable_q <= 1'b0;
    end else begin
      out_enable_q <= send || pending;
      hold_enable_q <= pending;
      waiting_enable_q <= wait_valid_q;
    end
  end

  logic out_clk;
  logic hold_clk;
  logic waiting_clk;
  logic [RESULT_W-1:0] res_data_q;
  logic [RESULT_W-1:0] hold_q;
  logic [RESULT_W-1:0] waiting_beat0_q;
  logic [RESULT_W-1:0] waiting_beat1_q;

  djt_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable_q || reset),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  djt_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable_q),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  djt_clock_gate u_waiting_gate (
    .clk(clk),
    .enable(waiting_enable_q),
    .test_enable(scan_en),
    .gated_clk(waiting_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      res_data_q <= '0;
    end else if (res_first_q) begin
      res_data_q <= hold_q;
    end else if (from_run) begin
      res_data_q <= run_beat0;
    end else if (from_waiting) begin
      res_data_q <= waiting_beat0_q;
    end else if (from_read) begin
      res_data_q <= beat0;
    end
  end

  // The crossing of the first counted result shares the hold register's clock, whose enable covers it
  always_ff @(posedge hold_clk) begin
    if (from_run) begin
      run_xid_q <= xid_add(run_xid_q, XID_W'(1));
    end else if (absorb && !run_pending_q) begin
      run_xid_q <= read_xid_q;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (from_run) begin
      hold_q <= '0;
    end else if (from_waiting) begin
      hold_q <= waiting_beat1_q;
    end else if (from_read) begin
      hold_q <= beat1;
    end
  end

  // The waiting entry is free at every read, so it takes every read, sent or not. This keeps the
  // empty test off the select of its 208 flops.
  always_ff @(posedge waiting_clk) begin
    waiting_beat0_q <= beat0;
    waiting_beat1_q <= beat1;
  end

  assign res_valid = res_valid_q;
  assign res_first = res_first_q;
  assign res_data = res_data_q;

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
      assert (!(store && waiting_q))
        else $error("tile result queue overflow");
      assert (!(absorb && (run_count_q == '1)))
        else $error("tile count of empty crossings overflow");
    end
  end
`endif

endmodule
