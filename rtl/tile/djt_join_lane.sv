// Join of one lane. Cones and track words wait in their FIFOs for the word of the same
// crossing and index on the other stream. Indices rise on a lane, so when the two oldest
// words differ the earlier one has no partner and is dropped, and so is a word whose crossing
// the other stream has closed. A track word is also dropped ahead of the nearest later cone still
// in the lane, which the join sees up to LOOK_AHEAD cycles early, so that a run of lost cones
// does not hold back the next pair.
// Only the tile's current crossing and the next one are joined:
// a later word waits until the current crossing has closed, so that it never meets a sorter
// bank that is still in use. Two merge steps a cycle, with at most one pair, keep up with a
// word a cycle on each stream however many words go unmatched. Once a stream has closed the
// current crossing and holds none of its words, the other stream's stored words of it are all
// orphans, and a run of three or more, with at most one later word stored behind it, goes in
// one cycle, so that the close does not wait for them. A full cone FIFO pushes out its oldest
// cone, which has waited longer than any track word can be late.
module djt_join_lane
  import djt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Cones from the lane, announced a cycle ahead, and the kept cones further back, nearest first
  input  logic cone_push_soon,
  input  logic [XID_W-1:0] cone_xid,
  input  logic [INDEX_W-1:0] cone_index,
  input  logic [SUM_W-1:0] cone_sum,
  input  logic signed [TIME_W-1:0] cone_time,
  input  logic [FRACTION_W-1:0] cone_fraction,
  input  logic [LOOK_AHEAD-1:0] cone_keep_ahead,
  input  logic [LOOK_AHEAD-1:0][INDEX_W-1:0] cone_index_ahead,
  input  logic [LOOK_AHEAD-1:0][XID_W-1:0] cone_xid_ahead,

  // Track words, announced a cycle ahead
  input  logic track_push_soon,
  input  logic [XID_W-1:0] track_xid,
  input  logic [INDEX_W-1:0] track_index,
  input  logic [TRACK_W-1:0] track_count,

  // Tile's current crossing, the one after it, and what each stream has closed
  input  logic [XID_W-1:0] current,
  input  logic [XID_W-1:0] current_next,
  input  logic cone_closed_current,
  input  logic cone_closed_next,
  input  logic track_closed_current,
  input  logic track_closed_next,
  output logic drained,

  // Joined pair
  output logic pair_valid,
  output logic pair_bank,
  output logic [INDEX_W-1:0] pair_index,
  output logic [SUM_W-1:0] pair_sum,
  output logic signed [TIME_W-1:0] pair_time,
  output logic [FRACTION_W-1:0] pair_fraction,
  output logic [TRACK_W-1:0] pair_count,

  // Dropped words by bank
  output logic [DROP_W-1:0] cone_drops [2],
  output logic [DROP_W-1:0] track_drops [2]
);

  // Track words wait for cones up to 24 cycles: a track word may reach the tile 16 cycles
  // before its cone, and it reaches the join 3 cycles after the port where the cone takes
  // LANE_LATENCY. Cones wait up to 8 cycles the other way. A later crossing may also wait a
  // few cycles for the current one to close. 32 and 16 words, and the two in each window,
  // leave room for both. A cone that meets a full FIFO has waited 17 cycles, so the oldest one
  // goes, since its track word would have come by then.
  localparam int CONE_DEPTH = 16;
  localparam int TRACK_DEPTH = 32;
  localparam int CONE_COUNT_W = $clog2(CONE_DEPTH + 1);
  localparam int TRACK_COUNT_W = $clog2(TRACK_DEPTH + 1);

  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [SUM_W-1:0] sum;
    logic [TIME_W-1:0] median;
    logic [FRACTION_W-1:0] fraction;
  } cone_word_t;

  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [TRACK_W-1:0] count;
  } track_word_t;

  // Place of a word against the current crossing: 0 current, 1 next, 2 later
  typedef struct packed {
    logic valid;
    logic [1:0] place;
    logic [INDEX_W-1:0] index;
  } head_t;

  typedef struct packed {
    logic pair;
    logic drop_cone;
    logic drop_track;
  } step_t;

  // FIFOs
  cone_word_t cone_in;
  track_word_t track_in;
  logic cone_head_valid [2];
  logic [$bits(cone_word_t)-1:0] cone_head_data [2];
  logic track_head_valid [2];
  logic [$bits(track_word_t)-1:0] track_head_data [2];
  logic [1:0] cone_head_place [2];
  logic [1:0] track_head_place [2];
  logic [XID_W-1:0] cone_head_xid [2];
  logic [XID_W-1:0] track_head_xid [2];
  logic [1:0] cone_pop;
  logic [1:0] track_pop;
  logic cone_refused;
  logic track_refused;
  logic cone_evicted;
  logic cone_evicted_bank;
  logic track_evicted;
  logic track_evicted_bank;
  logic cone_ready_soon;
  logic track_ready_soon;
  logic cone_arriving;
  logic track_arriving;
  logic cone_arriving_current;
  logic track_arriving_current;
  logic cone_stored_current;
  logic track_stored_current;
  logic [CONE_COUNT_W-1:0] cone_run;
  logic [TRACK_COUNT_W-1:0] track_run;
  logic cone_run_long;
  logic track_run_long;
  logic cone_skip;
  logic track_skip;

  assign cone_in = '{index: cone_index, sum: cone_sum, median: cone_time, fraction: cone_fraction};
  assign track_in = '{index: track_index, count: track_count};

  djt_join_fifo #(
    .DEPTH(CONE_DEPTH),
    .WIDTH($bits(cone_word_t)),
    .EVICT(1'b1)
  ) u_cone_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_soon(cone_push_soon),
    .push_data(cone_in),
    .push_xid(cone_xid),
    .refused(cone_refused),
    .evicted(cone_evicted),
    .evicted_bank(cone_evicted_bank),
    .arriving(cone_arriving),
    .arriving_current(cone_arriving_current),
    .current(current),
    .current_next(current_next),
    .head_valid(cone_head_valid),
    .head_data(cone_head_data),
    .head_place(cone_head_place),
    .head_xid(cone_head_xid),
    .pop(cone_pop),
    .ready_soon(cone_ready_soon),
    .oldest_current(cone_stored_current),
    .run_length(cone_run),
    .run_long(cone_run_long),
    .skip(cone_skip)
  );

  djt_join_fifo #(
    .DEPTH(TRACK_DEPTH),
    .WIDTH($bits(track_word_t)),
    .EVICT(1'b0)
  ) u_track_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_soon(track_push_soon),
    .push_data(track_in),
    .push_xid(track_xid),
    .refused(track_refused),
    .evicted(track_evicted),
    .evicted_bank(track_evicted_bank),
    .arriving(track_arriving),
    .arriving_current(track_arriving_current),
    .current(current),
    .current_next(current_next),
    .head_valid(track_head_valid),
    .head_data(track_head_data),
    .head_place(track_head_place),
    .head_xid(track_head_xid),
    .pop(track_pop),
    .ready_soon(track_ready_soon),
    .oldest_current(track_stored_current),
    .run_length(track_run),
    .run_long(track_run_long),
    .skip(track_skip)
  );

  // Heads
  cone_word_t cone_head [2];
  track_word_t track_head [2];
  head_t cone_view [2];
  head_t track_view [2];

  for (genvar h = 0; h < 2; h++) begin : g_head
    assign cone_head[h] = cone_word_t'(cone_head_data[h]);
    assign track_head[h] = track_word_t'(track_head_data[h]);
    assign cone_view[h] = '{valid: cone_head_valid[h], place: cone_head_place[h],
                            index: cone_head[h].index};
    assign track_view[h] = '{valid: track_head_valid[h], place: track_head_place[h],
                             index: track_head[h].index};
  end

  // One merge step on a cone head and a track head
  function automatic step_t merge(input head_t cone, input head_t track, input logic allow_pair,
                                  input logic [1:0] cone_closed, input logic [1:0] track_closed);
    step_t result;
    logic cone_live;
    logic track_live;
    result = '0;
    cone_live = cone.valid && (cone.place != 2'd2);
    track_live = track.valid && (track.place != 2'd2);
    if (cone.valid && track.valid) begin
      if ((cone.place == track.place) && (cone.index == track.index)) begin
        result.pair = cone_live && allow_pair;
      end else if ((cone.place < track.place) || ((cone.place == track.place) && (cone.index < track.index))) begin
        result.drop_cone = cone_live;
      end else begin
        result.drop_track = track_live;
      end
    end else if (cone.valid) begin
      result.drop_cone = cone_live && track_closed[cone.place[0]];
    end else if (track.valid) begin
      result.drop_track = track_live && cone_closed[track.place[0]];
    end
    return result;
  endfunction

  logic [1:0] cone_closed;
  logic [1:0] track_closed;
  step_t first;
  step_t second;

  assign cone_closed = {cone_closed_next, cone_closed_current};
  assign track_closed = {track_closed_next, track_closed_current};

  // Nearest cone still in the lane, standing in for a missing cone FIFO word. It can only drop
  // track words ahead of it, since it is not in the FIFO yet. It is chosen a cycle early, one
  // stage further back, so that the choice stays off the merge's path.
  logic ahead_valid_q;
  logic [XID_W-1:0] ahead_xid_q;
  logic [INDEX_W-1:0] ahead_index_q;
  logic [XID_W-1:0] ahead_xid;
  logic [INDEX_W-1:0] ahead_index;
  logic [1:0] ahead_place;
  head_t cone_ahead;

  always_comb begin
    ahead_xid = cone_xid_ahead[LOOK_AHEAD-1];
    ahead_index = cone_index_ahead[LOOK_AHEAD-1];
    for (int k = LOOK_AHEAD - 2; k >= 0; k--) begin
      if (cone_keep_ahead[k]) begin
        ahead_xid = cone_xid_ahead[k];
        ahead_index = cone_index_ahead[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_valid_q <= 1'b0;
      ahead_xid_q <= '0;
      ahead_index_q <= '0;
    end else begin
      ahead_valid_q <= |cone_keep_ahead;
      ahead_xid_q <= ahead_xid;
      ahead_index_q <= ahead_index;
    end
  end

  assign ahead_place = (ahead_xid_q == current) ? 2'd0 : ((ahead_xid_q == current_next) ? 2'd1 : 2'd2);
  assign cone_ahead = '{valid: ahead_valid_q, place: ahead_place, index: ahead_index_q};

  // Cone heads of the two steps, the lane standing in where the FIFO runs out
  head_t cone_front;
  head_t cone_behind;
  logic front_ahead;
  logic behind_ahead;
  step_t first_step;
  step_t second_step;

  assign front_ahead = !cone_view[0].valid;
  assign behind_ahead = !cone_view[1].valid;
  assign cone_front = front_ahead ? cone_ahead : cone_view[0];
  assign cone_behind = behind_ahead ? cone_ahead : cone_view[1];

  assign first_step = merge(cone_front, track_view[0], !front_ahead, cone_closed, track_closed);
  assign first = front_ahead ? '{pair: 1'b0, drop_cone: 1'b0, drop_track: first_step.drop_track} : first_step;

  always_comb begin
    if (first.pair) begin
      second_step = merge(cone_behind, track_view[1], 1'b0, cone_closed, track_closed);
    end else if (first.drop_cone) begin
      second_step = merge(cone_behind, track_view[0], !behind_ahead, cone_closed, track_closed);
    end else if (first.drop_track) begin
      second_step = merge(cone_front, track_view[1], !front_ahead, cone_closed, track_closed);
    end else begin
      second_step = '0;
    end
    second = second_step;
    if (first.drop_track ? front_ahead : behind_ahead) begin
      second.pair = 1'b0;
      second.drop_cone = 1'b0;
    end
  end

  assign cone_pop = 2'(first.pair || first.drop_cone) + 2'(second.pair || second.drop_cone);
  assign track_pop = 2'(first.pair || first.drop_track) + 2'(second.pair || second.drop_track);
  assign drained = !(cone_view[0].valid && (cone_view[0].place == 2'd0)) &&
                   !(track_view[0].valid && (track_view[0].place == 2'd0));

  // Skip of a run of orphans at the close, decided from registers alone beside the merge, which
  // in that cycle drops the first two words of the run and nothing else. No word of a crossing
  // comes after its stream has closed it at the join, since the closed crossing travels beside
  // the words.
  assign cone_skip = cone_stored_current && cone_run_long && track_closed_current && !track_stored_current &&
                     !track_arriving_current;
  assign track_skip = track_stored_current && track_run_long && cone_closed_current && !cone_stored_current &&
                      !cone_arriving_current;

  // Drops by bank, with a refused or pushed-out word in the bank of its own crossing. A skipped
  // run counts whole in the current bank, in place of the merge's two drops from it, so that the merge's
  // drops stay a two-bit sum.
  logic [DROP_W-1:0] cone_drop_count [2];
  logic [DROP_W-1:0] track_drop_count [2];
  logic first_cone_bank;
  logic second_cone_bank;
  logic first_track_bank;
  logic second_track_bank;
  logic second_cone_next;
  logic second_track_next;

  assign second_cone_next = first.drop_cone ? cone_view[1].place[0] : cone_view[0].place[0];
  assign second_track_next = first.drop_track ? track_view[1].place[0] : track_view[0].place[0];
  assign first_cone_bank = cone_view[0].place[0] ? current_next[0] : current[0];
  assign first_track_bank = track_view[0].place[0] ? current_next[0] : current[0];
  assign second_cone_bank = second_cone_next ? current_next[0] : current[0];
  assign second_track_bank = second_track_next ? current_next[0] : current[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (cone_skip) begin
        cone_drop_count[b] = ((current[0] == b[0]) ? DROP_W'(cone_run) : '0) +
                             DROP_W'(cone_refused && (cone_xid[0] == b[0]));
      end else begin
        cone_drop_count[b] = DROP_W'(3'(first.drop_cone && (first_cone_bank == b[0])) +
                                     3'(second.drop_cone && (second_cone_bank == b[0])) +
                                     3'(cone_refused && (cone_xid[0] == b[0])) +
                                     3'(cone_evicted && (cone_evicted_bank == b[0])));
      end
      if (track_skip) begin
        track_drop_count[b] = ((current[0] == b[0]) ? DROP_W'(track_run) : '0) +
                              DROP_W'(track_refused && (track_xid[0] == b[0]));
      end else begin
        track_drop_count[b] = DROP_W'(3'(first.drop_track && (first_track_bank == b[0])) +
                                      3'(second.drop_track && (second_track_bank == b[0])) +
                                      3'(track_refused && (track_xid[0] == b[0])) +
                                      3'(track_evicted && (track_evicted_bank == b[0])));
      end
    end
  end

  // Pair taken by the first step, or by the second after a drop
  cone_word_t pair_cone;
  logic pair_cone_bank;
  logic [TRACK_W-1:0] pair_track_count;
  logic pair_now;

  assign pair_now = first.pair || second.pair;
  assign pair_cone = (!first.pair && first.drop_cone) ? cone_head[1] : cone_head[0];
  assign pair_cone_bank = (!first.pair && first.drop_cone) ? cone_head_xid[1][0] : cone_head_xid[0][0];
  assign pair_track_count = (!first.pair && first.drop_track) ? track_head[1].count : track_head[0].count;

  // Output registers
  logic pair_valid_q;
  logic pair_enable_q;
  logic [DROP_W-1:0] cone_drops_q [2];
  logic [DROP_W-1:0] track_drops_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid_q <= 1'b0;
      pair_enable_q <= 1'b1;
      cone_drops_q[0] <= '0;
      cone_drops_q[1] <= '0;
      track_drops_q[0] <= '0;
      track_drops_q[1] <= '0;
    end else begin
      pair_valid_q <= pair_now;
      pair_enable_q <= cone_ready_soon && track_ready_soon;
      cone_drops_q <= cone_drop_count;
      track_drops_q <= track_drop_count;
    end
  end

  logic pair_clk;
  logic pair_bank_q;
  logic [INDEX_W-1:0] pair_index_q;
  logic [SUM_W-1:0] pair_sum_q;
  logic [TIME_W-1:0] pair_time_q;
  logic [FRACTION_W-1:0] pair_fraction_q;
  logic [TRACK_W-1:0] pair_count_q;

  djt_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_enable_q),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_bank_q <= pair_cone_bank;
    pair_index_q <= pair_cone.index;
    pair_sum_q <= pair_cone.sum;
    pair_time_q <= pair_cone.median;
    pair_fraction_q <= pair_cone.fraction;
    pair_count_q <= pair_track_count;
  end

  assign pair_valid = pair_valid_q;
  assign pair_bank = pair_bank_q;
  assign pair_index = pair_index_q;
  assign pair_sum = pair_sum_q;
  assign pair_time = $signed(pair_time_q);
  assign pair_fraction = pair_fraction_q;
  assign pair_count = pair_count_q;
  assign cone_drops = cone_drops_q;
  assign track_drops = track_drops_q;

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

  logic [XID_W-1:0] pair_cone_xid;
  logic [XID_W-1:0] pair_track_xid;

  assign pair_cone_xid = (!first.pair && first.drop_cone) ? cone_head_xid[1] : cone_head_xid[0];
  assign pair_track_xid = (!first.pair && first.drop_track) ? track_head_xid[1] : track_head_xid[0];

  always_ff @(posedge clk) begin
    if (checks_armed && !reset && pair_now) begin
      assert (pair_cone_xid == pair_track_xid)
        else $error("join paired words of crossings %0d and %0d", pair_cone_xid, pair_track_xid);
    end
    if (checks_armed && !reset && (cone_skip || track_skip)) begin
      assert (!pair_now && ((cone_skip ? track_pop : cone_pop) == 2'd0))
        else $error("join skipped a run while the merge took words of the other stream");
    end
  end

  // No cone with a partner is refused or pushed out: no track word of the same crossing and
  // index reaches the lane within 64 cycles either side of it
  typedef struct {
    logic [XID_W-1:0] xid;
    logic [INDEX_W-1:0] index;
    longint cycle;
  } seen_t;

  seen_t lost_cones [$];
  seen_t seen_tracks [$];
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    while ((lost_cones.size() > 0) && (lost_cones[0].cycle + 64 < cycle)) begin
      void'(lost_cones.pop_front());
    end
    while ((seen_tracks.size() > 0) && (seen_tracks[0].cycle + 64 < cycle)) begin
      void'(seen_tracks.pop_front());
    end
    if (checks_armed && !reset && (cone_evicted || cone_refused)) begin
      seen_t lost;
      lost.xid = cone_evicted ? cone_head_xid[0] : cone_xid;
      lost.index = cone_evicted ? cone_head[0].index : cone_index;
      lost.cycle = cycle;
      foreach (seen_tracks[i]) begin
        assert (!((seen_tracks[i].xid == lost.xid) && (seen_tracks[i].index == lost.index)))
          else $error("join lost cone %0d of crossing %0d, whose track word came %0d cycles before",
                      lost.index, lost.xid, cycle - seen_tracks[i].cycle);
      end
      lost_cones.push_back(lost);
    end
    if (checks_armed && !reset && (track_arriving || track_refused)) begin
      seen_t track;
      track.xid = track_xid;
      track.index = track_index;
      track.cycle = cycle;
      foreach (lost_cones[i]) begin
        assert (!((lost_cones[i].xid == track.xid) && (lost_cones[i].index == track.index)))
          else $error("join lost cone %0d of crossing %0d, whose track word came %0d cycles later",
                      track.index, track.xid, cycle - lost_cones[i].cycle);
      end
      seen_tracks.push_back(track);
    end
  end
`endif

endmodule
