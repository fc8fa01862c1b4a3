// Join of one lane. Cones and track words wait in their FIFOs for the word of the same
// crossing and index on the other stream. Indices rise on a lane, so when the two oldest words
// differ the earlier one has no partner and is dropped. A word alone at its FIFO head is dropped
// once its partner can no longer come: the other stream has closed its crossing, the word has
// waited longer than a pair's two words can lie apart, or, for a track word, the cone stream
// eight cycles up the lane has closed the current crossing with no cone of it still on the way.
// Only the tile's current crossing and the next one are joined, so that a word never meets a
// sorter bank that is still in use. Two merge steps a cycle take at most one pair. Once no cone
// of the current crossing can still come, its track words left in the FIFO are counted as
// dropped at once and skipped in the next cycle, however many wait behind the last pair.
module djt_join_lane
  import djt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Cones from the lane, announced a cycle ahead
  input  logic cone_push_soon,
  input  logic [XID_W-1:0] cone_xid,
  input  logic [INDEX_W-1:0] cone_index,
  input  logic [SUM_W-1:0] cone_sum,
  input  logic signed [TIME_W-1:0] cone_time,
  input  logic [FRACTION_W-1:0] cone_fraction,
  input  logic [XID_W-1:0] cone_xid_soon,
  input  logic [INDEX_W-1:0] cone_index_soon,

  // Cone stream where the lane's cones are eight cycles from the join, and the tags of the
  // cones on their way from there
  input  logic cone_keep_early,
  input  logic [XID_W-1:0] cone_closed_early,
  input  logic [INDEX_W-1:0] cone_index_ahead [LANE_LATENCY-4],
  input  logic cone_parity_ahead [LANE_LATENCY-4],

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
  input  logic advance,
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
  output logic [1:0] cone_drops [2],
  output logic [TRACK_DROPS_W-1:0] track_drops [2]
);

  // A cone and its track word reach the block at most 16 cycles apart. The track word then
  // takes 6 cycles to the join and the cone 12, so a cone waits at most 10 cycles for its track
  // word and a track word at most 22 for its cone, and 14 until the cone is eight cycles up the
  // lane. A word that has waited one cycle longer than that has no partner.
  localparam int PAIR_SPREAD = 16;
  localparam int TRACK_LEAD = 6;
  localparam int AHEAD = LANE_LATENCY - 3;
  localparam int CONE_WAIT = PAIR_SPREAD - TRACK_LEAD + 1;
  localparam int TRACK_WAIT = PAIR_SPREAD + TRACK_LEAD + 1;
  localparam int TRACK_WAIT_AHEAD = TRACK_WAIT - AHEAD;
  localparam int CONE_DEPTH = 16;
  localparam int TRACK_DEPTH = 32;
  // Most track words a skip counts, so that a bank's drops in one cycle fit their count
  localparam int TRACK_SKIP_MAX = (1 << TRACK_DROPS_W) - 1;

  typedef struct packed {
    logic [XID_W-1:0] xid;
    logic [INDEX_W-1:0] index;
    logic [SUM_W-1:0] sum;
    logic [TIME_W-1:0] median;
    logic [FRACTION_W-1:0] fraction;
  } cone_word_t;

  typedef struct packed {
    logic [XID_W-1:0] xid;
    logic [INDEX_W-1:0] index;
    logic [TRACK_W-1:0] count;
  } track_word_t;

  // Place of a word against the current crossing (0 current, 1 next, 2 later), and whether its
  // partner can no longer come
  typedef struct packed {
    logic valid;
    logic [1:0] place;
    logic [INDEX_W-1:0] index;
    logic alone;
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
  logic [1:0] cone_pop;
  logic [1:0] track_pop;
  logic cone_refused;
  logic track_refused;
  logic cone_ready_soon;
  logic track_ready_soon;
  logic cone_reject_soon;
  logic cone_waited [2];
  // verilator lint_off UNUSEDSIGNAL
  logic cone_waited_long [2];
  // verilator lint_on UNUSEDSIGNAL
  logic track_waited_ahead [2];
  logic track_waited [2];
  logic [1:0] track_push_place;
  logic [$clog2(TRACK_DEPTH+1)-1:0] track_held;
  logic track_skip_soon;
  logic track_skipping;
  logic track_skip_all;
  logic track_skip_done;
  // verilator lint_off UNUSEDSIGNAL
  logic [$clog2(CONE_DEPTH+1)-1:0] cone_held_unused;
  logic cone_skipping_unused;
  logic cone_skip_all_unused;
  logic cone_skip_done_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign cone_in = '{xid: cone_xid, index: cone_index, sum: cone_sum, median: cone_time, fraction: cone_fraction};
  assign track_in = '{xid: track_xid, index: track_index, count: track_count};

  djt_join_fifo #(
    .DEPTH(CONE_DEPTH),
    .WIDTH($bits(cone_word_t)),
    .SHORT_WAIT(CONE_WAIT),
    .LONG_WAIT(CONE_WAIT)
  ) u_cone_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_soon(cone_push_soon),
    .push_data(cone_in),
    .reject_soon(cone_reject_soon),
    .refused(cone_refused),
    .head_valid(cone_head_valid),
    .head_data(cone_head_data),
    .pop(cone_pop),
    .ready_soon(cone_ready_soon),
    .waited_short(cone_waited),
    .waited_long(cone_waited_long),
    .push_place(2'd2),
    .advance(1'b0),
    .current_held(cone_held_unused),
    .skip_soon(1'b0),
    .skipping(cone_skipping_unused),
    .skip_all(cone_skip_all_unused),
    .skip_done(cone_skip_done_unused)
  );

  djt_join_fifo #(
    .DEPTH(TRACK_DEPTH),
    .WIDTH($bits(track_word_t)),
    .SHORT_WAIT(TRACK_WAIT_AHEAD),
    .LONG_WAIT(TRACK_WAIT),
    .ENDS(1'b1)
  ) u_track_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_soon(track_push_soon),
    .push_data(track_in),
    .reject_soon(1'b0),
    .refused(track_refused),
    .head_valid(track_head_valid),
    .head_data(track_head_data),
    .pop(track_pop),
    .ready_soon(track_ready_soon),
    .waited_short(track_waited_ahead),
    .waited_long(track_waited),
    .push_place(track_push_place),
    .advance(advance),
    .current_held(track_held),
    .skip_soon(track_skip_soon),
    .skipping(track_skipping),
    .skip_all(track_skip_all),
    .skip_done(track_skip_done)
  );

  // Cone stream eight cycles up the lane. Once it has closed the current crossing, every cone of
  // that crossing is in the FIFO or on its way, where the merge steps see it.
  logic [XID_W-1:0] previous;
  logic current_open_early;
  logic track_unpaired [2];

  assign previous = xid_add(current, XID_W'(XID_WRAP - 1));
  assign current_open_early = cone_closed_early == previous;

  // Oldest kept cone on its way, short of the one announced. Its crossing is told by parity
  // alone: a cone two crossings on can only be taken for a current one once every current cone
  // has passed, so the track words it drops have no partner either way.
  logic kept_ahead [AHEAD-1];
  logic [AHEAD-2:1] kept_ahead_q;
  logic ahead_valid;
  logic [INDEX_W-1:0] ahead_index;
  logic ahead_parity;

  assign kept_ahead[0] = cone_keep_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      kept_ahead_q <= '0;
    end else begin
      kept_ahead_q <= {kept_ahead_q[AHEAD-3:1], cone_keep_early};
    end
  end

  always_comb begin
    ahead_valid = 1'b0;
    ahead_index = '0;
    ahead_parity = 1'b0;
    for (int m = 0; m < AHEAD - 1; m++) begin
      if (kept_ahead[m]) begin
        ahead_valid = 1'b1;
        ahead_index = cone_index_ahead[m];
        ahead_parity = cone_parity_ahead[m];
      end
    end
  end

  for (genvar m = 1; m < AHEAD - 1; m++) begin : g_kept_ahead
    assign kept_ahead[m] = kept_ahead_q[m];
  end

  // Heads
  cone_word_t cone_head [2];
  track_word_t track_head [2];
  head_t cone_view [2];
  head_t track_view [2];

  function automatic logic [1:0] place_of(input logic [XID_W-1:0] xid, input logic [XID_W-1:0] now,
                                         input logic [XID_W-1:0] after);
    if (xid == now) begin
      return 2'd0;
    end
    if (xid == after) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  for (genvar h = 0; h < 2; h++) begin : g_head
    logic [1:0] cone_place;
    logic [1:0] track_place;

    assign cone_head[h] = cone_word_t'(cone_head_data[h]);
    assign track_head[h] = track_word_t'(track_head_data[h]);
    assign cone_place = place_of(cone_head[h].xid, current, current_next);
    assign track_place = place_of(track_head[h].xid, current, current_next);
    assign track_unpaired[h] = track_waited[h] ||
                               ((track_place == 2'd0) && (!current_open_early || track_waited_ahead[h]));
    assign cone_view[h] = '{valid: cone_head_valid[h], place: cone_place, index: cone_head[h].index,
                            alone: cone_waited[h]};
    assign track_view[h] = '{valid: track_head_valid[h], place: track_place, index: track_head[h].index,
                             alone: track_unpaired[h]};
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
      result.drop_cone = cone_live && (track_closed[cone.place[0]] || cone.alone);
    end else if (track.valid) begin
      result.drop_track = track_live && (cone_closed[track.place[0]] || track.alone);
    end
    return result;
  endfunction

  logic [1:0] cone_closed;
  logic [1:0] track_closed;
  step_t first;
  step_t second;

  assign cone_closed = {cone_closed_next, cone_closed_current};
  assign track_closed = {track_closed_next, track_closed_current};
  // Announced cone, or else the oldest on its way, standing in for an empty cone FIFO. It can
  // only drop track words ahead of it, since it is not in the FIFO yet.
  head_t cone_soon_view;
  head_t cone_ahead_view;
  head_t cone_front;
  logic [1:0] ahead_place;
  logic announced;
  step_t first_step;
  step_t second_step;

  assign announced = !cone_view[0].valid;
  // While the track words of the current crossing are skipped, a cone of its parity on the way
  // is two crossings on
  assign ahead_place = (ahead_parity != current[0]) ? 2'd1 : track_skipping ? 2'd2 : 2'd0;
  assign cone_soon_view = '{valid: cone_push_soon, place: place_of(cone_xid_soon, current, current_next),
                            index: cone_index_soon, alone: 1'b0};
  assign cone_ahead_view = cone_push_soon ? cone_soon_view :
                           '{valid: ahead_valid, place: ahead_place, index: ahead_index, alone: 1'b0};
  assign cone_front = announced ? cone_ahead_view : cone_view[0];

  assign first_step = merge(cone_front, track_view[0], !announced, cone_closed, track_closed);
  assign first = announced ? '{pair: 1'b0, drop_cone: 1'b0, drop_track: first_step.drop_track} : first_step;

  // After the first step has taken the oldest cone, the announced cone or the oldest on its
  // way stands in for a missing second one, so that a track word ahead of it leaves now
  head_t cone_second;
  logic second_stands_in;

  assign cone_second = cone_view[1].valid ? cone_view[1] : cone_ahead_view;

  always_comb begin
    if (first.pair) begin
      second_step = merge(cone_second, track_view[1], 1'b0, cone_closed, track_closed);
      second_stands_in = !cone_view[1].valid;
    end else if (first.drop_cone) begin
      second_step = merge(cone_second, track_view[0], 1'b1, cone_closed, track_closed);
      second_stands_in = !cone_view[1].valid;
    end else if (first.drop_track) begin
      second_step = merge(cone_front, track_view[1], !announced, cone_closed, track_closed);
      second_stands_in = announced;
    end else begin
      second_step = '0;
      second_stands_in = 1'b0;
    end
    second = second_step;
    if (second_stands_in) begin
      second.pair = 1'b0;
      second.drop_cone = 1'b0;
    end
  end

  // A cone is dropped as it arrives, without a merge step, when the track stream has passed it:
  // the oldest track word comes after it, or there is none and the track stream has closed the
  // cone's crossing.
  logic track_past;

  assign track_past = track_view[0].valid ?
                      ((track_view[0].place > cone_soon_view.place) ||
                       ((track_view[0].place == cone_soon_view.place) && (track_view[0].index > cone_soon_view.index))) :
                      track_closed[cone_soon_view.place[0]];
  assign cone_reject_soon = cone_push_soon && (cone_soon_view.place != 2'd2) && track_past;

  // The close waits a cycle after a current cone is dropped as it arrives, so that its count
  // reaches the bank before the bank is read, as it does after a merge step. A cone of the next
  // crossing counts too when the tile advances in that cycle, since the close can follow an
  // empty crossing at once.
  logic reject_current_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reject_current_q <= 1'b0;
    end else begin
      reject_current_q <= cone_reject_soon &&
                          ((cone_soon_view.place == 2'd0) || (advance && (cone_soon_view.place == 2'd1)));
    end
  end

  assign cone_pop = 2'(first.pair || first.drop_cone) + 2'(second.pair || second.drop_cone);
  assign track_pop = 2'(first.pair || first.drop_track) + 2'(second.pair || second.drop_track);

  // Skip of the current crossing's track words once no cone of it is left in the FIFO, announced
  // or on its way, and the cone stream has closed it eight cycles up the lane. An ahead cone two
  // crossings on is taken for a current one, which only puts the skip off. Every track word of
  // the crossing that is not paired now is counted as dropped in this cycle, and those left
  // leave in the next, when the close may already take the crossing. The merge steps' drops of
  // them in that cycle are not counted again.
  logic cone_left;
  logic pair_now;
  logic [TRACK_DROPS_W-1:0] track_skipped;

  assign track_push_place = place_of(track_xid, current, current_next);
  assign cone_left = ((cone_pop == 2'd0) ? (cone_view[0].valid && (cone_view[0].place == 2'd0)) :
                                           (cone_view[1].valid && (cone_view[1].place == 2'd0))) ||
                     (cone_push_soon && (cone_soon_view.place == 2'd0)) ||
                     (ahead_valid && (ahead_parity == current[0]));
  assign track_skip_soon = !current_open_early && !cone_left && (track_held > 6'(track_pop)) &&
                           (track_held < 6'(TRACK_SKIP_MAX)) && !track_skipping;
  assign track_skipped = TRACK_DROPS_W'(track_held) - TRACK_DROPS_W'(pair_now);

  assign drained = !(cone_view[0].valid && (cone_view[0].place == 2'd0)) &&
                   (!(track_view[0].valid && (track_view[0].place == 2'd0)) || track_skip_done) &&
                   !reject_current_q;

  // Drops by bank, with a refused word in the bank of its own crossing
  logic [1:0] cone_drop_count [2];
  logic [TRACK_DROPS_W-1:0] track_drop_count [2];
  logic first_cone_bank;
  logic second_cone_bank;
  logic first_track_bank;
  logic second_track_bank;
  logic second_cone_next;
  logic second_track_next;

  assign second_cone_next = (first.pair || first.drop_cone) ? cone_view[1].place[0] : cone_view[0].place[0];
  assign second_track_next = (first.pair || first.drop_track) ? track_view[1].place[0] : track_view[0].place[0];
  assign first_cone_bank = cone_view[0].place[0] ? current_next[0] : current[0];
  assign first_track_bank = track_view[0].place[0] ? current_next[0] : current[0];
  assign second_cone_bank = second_cone_next ? current_next[0] : current[0];
  assign second_track_bank = second_track_next ? current_next[0] : current[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cone_drop_count[b] = 2'(first.drop_cone && (first_cone_bank == b[0])) +
                           2'(second.drop_cone && (second_cone_bank == b[0])) +
                           2'(cone_refused && (cone_xid[0] == b[0]));
      track_drop_count[b] = TRACK_DROPS_W'(track_refused && (track_xid[0] == b[0])) +
                            ((track_skip_soon && (current[0] == b[0])) ? track_skipped :
                             TRACK_DROPS_W'(first.drop_track && !track_skipping && (first_track_bank == b[0])) +
                             TRACK_DROPS_W'(second.drop_track && !track_skip_all && (second_track_bank == b[0])));
    end
  end

  // Pair taken by the first step, or by the second after a drop
  cone_word_t pair_cone;
  logic [TRACK_W-1:0] pair_track_count;

  assign pair_now = first.pair || second.pair;
  assign pair_cone = (!first.pair && first.drop_cone) ? cone_head[1] : cone_head[0];
  assign pair_track_count = (!first.pair && first.drop_track) ? track_head[1].count : track_head[0].count;

  // Output registers
  logic pair_valid_q;
  logic pair_enable_q;
  logic [1:0] cone_drops_q [2];
  logic [TRACK_DROPS_W-1:0] track_drops_q [2];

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
    pair_bank_q <= pair_cone.xid[0];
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

  logic [XID_W-1:0] pair_track_xid;

  assign pair_track_xid = (!first.pair && first.drop_track) ? track_head[1].xid : track_head[0].xid;

  always_ff @(posedge clk) begin
    if (checks_armed && !reset && pair_now) begin
      assert (pair_cone.xid == pair_track_xid) else $error("join paired words of crossings %0d and %0d",
                                                          pair_cone.xid, pair_track_xid);
    end
  end
`endif

endmodule
