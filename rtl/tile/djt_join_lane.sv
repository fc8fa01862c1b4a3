// Join of one lane, decided on the cones' tags. Each kept cone's crossing and index enter a tag
// FIFO at lane stage 3, where track words of the same port cycle enter theirs, and the two are
// merged there, two steps a cycle: a pair or a tag without a partner gives a decision, in cone
// order, and a track word without a cone is dropped. When the cone's features leave the lane
// they take the oldest decision and become a pair or are dropped. Only the tile's current
// crossing and the next one are merged, so that no word meets a sorter bank still in use.
module djt_join_lane
  import djt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Cone tags at lane stage 3, announced a cycle ahead
  input  logic tag_push_soon,
  input  logic [XID_W-1:0] tag_xid,
  input  logic [INDEX_W-1:0] tag_index,

  // Cone features from the lane, announced a cycle ahead
  input  logic cone_push_soon,
  input  logic [XID_W-1:0] cone_xid,
  input  logic [INDEX_W-1:0] cone_index,
  input  logic [SUM_W-1:0] cone_sum,
  input  logic signed [TIME_W-1:0] cone_time,
  input  logic [FRACTION_W-1:0] cone_fraction,

  // Track words, announced a cycle ahead
  input  logic track_push_soon,
  input  logic [XID_W-1:0] track_xid,
  input  logic [INDEX_W-1:0] track_index,
  input  logic [TRACK_W-1:0] track_count,

  // Tile's current crossing, the one after it, and what each stream has closed at stage 3
  input  logic [XID_W-1:0] current,
  input  logic [XID_W-1:0] current_next,
  input  logic advance,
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
  output logic [CONE_DROP_W-1:0] cone_drops [2],
  output logic [TRACK_DROP_W-1:0] track_drops [2]
);

  localparam int TAG_DEPTH = 24;
  localparam int TRACK_DEPTH = 24;
  localparam int CONE_DEPTH = 18;
  localparam int DECISION_DEPTH = CONE_DEPTH + 12;
  localparam int TAG_COUNT_W = $clog2(TAG_DEPTH + 1);
  localparam int TRACK_COUNT_W = $clog2(TRACK_DEPTH + 1);
  localparam int CONE_COUNT_W = $clog2(CONE_DEPTH + 1);
  localparam int DECISION_COUNT_W = $clog2(DECISION_DEPTH + 1);
  localparam int SKIP_W = $clog2(TAG_DEPTH + CONE_DEPTH + 1);

  typedef struct packed {
    logic [XID_W-1:0] xid;
    logic [INDEX_W-1:0] index;
  } tag_word_t;

  typedef struct packed {
    logic [XID_W-1:0] xid;
    logic [INDEX_W-1:0] index;
    logic [TRACK_W-1:0] count;
  } track_word_t;

  typedef struct packed {
    logic [XID_W-1:0] xid;
    logic [INDEX_W-1:0] index;
    logic [SUM_W-1:0] sum;
    logic [TIME_W-1:0] median;
    logic [FRACTION_W-1:0] fraction;
  } cone_word_t;

  typedef struct packed {
    logic partner;
    logic [TRACK_W-1:0] count;
  } decision_t;

  // Place of a word against the current crossing: 0 current, 1 next, 2 later
  typedef struct packed {
    logic valid;
    logic [1:0] place;
    logic [INDEX_W-1:0] index;
  } head_t;

  typedef struct packed {
    logic pair;
    logic drop_tag;
    logic drop_track;
  } step_t;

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

  // Tag and track FIFOs
  tag_word_t tag_in;
  track_word_t track_in;
  logic tag_head_valid [2];
  logic [$bits(tag_word_t)-1:0] tag_head_data [2];
  logic track_head_valid [2];
  logic [$bits(track_word_t)-1:0] track_head_data [2];
  logic [1:0] tag_pop;
  logic [1:0] track_pop;
  logic tag_refused;
  logic track_refused;
  logic tag_ready_soon;
  logic track_ready_soon;
  logic [TAG_COUNT_W-1:0] tag_count;
  logic [TRACK_COUNT_W-1:0] track_held;
  logic run_q;
  logic [TRACK_COUNT_W-1:0] run_length;
  logic run_start;
  logic [$bits(track_word_t)-1:0] track_store [TRACK_DEPTH];
  logic [$clog2(TRACK_DEPTH)-1:0] track_read;

  assign tag_in = '{xid: tag_xid, index: tag_index};
  assign track_in = '{xid: track_xid, index: track_index, count: track_count};

  djt_join_fifo #(
    .DEPTH(TAG_DEPTH),
    .WIDTH($bits(tag_word_t))
  ) u_tag_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_soon(tag_push_soon),
    .push_data(tag_in),
    .refused(tag_refused),
    .head_valid(tag_head_valid),
    .head_data(tag_head_data),
    .pop(tag_pop),
    .run_pop(tag_run_q),
    .run_length(tag_run_length_q),
    .count(tag_count),
    .store(),
    .read_pointer(),
    .ready_soon(tag_ready_soon)
  );

  djt_join_fifo #(
    .DEPTH(TRACK_DEPTH),
    .WIDTH($bits(track_word_t))
  ) u_track_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_soon(track_push_soon),
    .push_data(track_in),
    .refused(track_refused),
    .head_valid(track_head_valid),
    .head_data(track_head_data),
    .pop(track_pop),
    .run_pop(run_q),
    .run_length(run_length),
    .count(track_held),
    .store(track_store),
    .read_pointer(track_read),
    .ready_soon(track_ready_soon)
  );

  // Heads
  tag_word_t tag_head [2];
  track_word_t track_head [2];
  head_t tag_view [2];
  head_t track_view [2];

  for (genvar h = 0; h < 2; h++) begin : g_head
    assign tag_head[h] = tag_word_t'(tag_head_data[h]);
    assign track_head[h] = track_word_t'(track_head_data[h]);
    assign tag_view[h] = '{valid: tag_head_valid[h], place: place_of(tag_head[h].xid, current, current_next),
                           index: tag_head[h].index};
    assign track_view[h] = '{valid: track_head_valid[h], place: place_of(track_head[h].xid, current, current_next),
                             index: track_head[h].index};
  end

  // One merge step on a tag head and a track head. A head alone goes only once the other stream
  // has closed its crossing, because a pair's two words may lie anywhere in their streams' windows.
  function automatic step_t merge(input head_t tag, input head_t track, input logic [1:0] tag_closed,
                                  input logic [1:0] track_closed);
    step_t result;
    logic tag_live;
    logic track_live;
    result = '0;
    tag_live = tag.valid && (tag.place != 2'd2);
    track_live = track.valid && (track.place != 2'd2);
    if (tag.valid && track.valid) begin
      if ((tag.place == track.place) && (tag.index == track.index)) begin
        result.pair = tag_live;
      end else if ((tag.place < track.place) || ((tag.place == track.place) && (tag.index < track.index))) begin
        result.drop_tag = tag_live;
      end else begin
        result.drop_track = track_live;
      end
    end else if (tag.valid) begin
      result.drop_tag = tag_live && track_closed[tag.place[0]];
    end else if (track.valid) begin
      result.drop_track = track_live && tag_closed[track.place[0]];
    end
    return result;
  endfunction

  // Merge. A tag FIFO two short of full gives up its oldest tag without a partner, so that it
  // never refuses one and the decisions stay in cone order. A track FIFO five short of full gives
  // up its oldest word, outside the three cycles of a run drop, instead of refusing the newest.
  // No step is taken in the cycle that starts a run drop or in the run drop itself.
  logic [1:0] tag_closed;
  logic [1:0] track_closed;
  logic evict_tag;
  logic evict_track;
  logic hold;
  step_t first_step;
  step_t first;
  step_t second;

  assign tag_closed = {cone_closed_next, cone_closed_current};
  assign track_closed = {track_closed_next, track_closed_current};
  assign evict_tag = tag_count >= TAG_COUNT_W'(TAG_DEPTH - 2);
  assign evict_track = track_held >= TRACK_COUNT_W'(TRACK_DEPTH - 5);
  assign hold = run_start || freeze_q || run_q || tag_run_start || tag_run_q;

  assign first_step = merge(tag_view[0], track_view[0], tag_closed, track_closed);

  always_comb begin
    if (evict_tag && !tag_run_start && !tag_run_q && (hold || !first_step.pair)) begin
      first = '{pair: 1'b0, drop_tag: 1'b1, drop_track: 1'b0};
    end else if (hold) begin
      first = '0;
    end else if (evict_track && !first_step.pair && !first_step.drop_track) begin
      first = '{pair: 1'b0, drop_tag: 1'b0, drop_track: 1'b1};
    end else begin
      first = first_step;
    end
    if (hold) begin
      second = '0;
    end else if (first.pair) begin
      second = merge(tag_view[1], track_view[1], tag_closed, track_closed);
    end else if (first.drop_tag) begin
      second = merge(tag_view[1], track_view[0], tag_closed, track_closed);
    end else if (first.drop_track) begin
      second = merge(tag_view[0], track_view[1], tag_closed, track_closed);
    end else begin
      second = '0;
    end
  end

  assign tag_pop = 2'(first.pair || first.drop_tag) + 2'(second.pair || second.drop_tag);
  assign track_pop = 2'(first.pair || first.drop_track) + 2'(second.pair || second.drop_track);

  // Decisions, in cone order
  decision_t decision [2];
  logic [1:0] decisions;
  logic [TRACK_W-1:0] second_count;

  assign second_count = first.drop_track ? track_head[1].count : (first.pair ? track_head[1].count :
                                                                  track_head[0].count);
  // A decision without a partner holds the number of cones it drops, one or a whole tag run
  always_comb begin
    if (tag_run_start) begin
      decision[0] = '{partner: 1'b0, count: TRACK_W'(tag_run_length)};
    end else if (first.pair) begin
      decision[0] = '{partner: 1'b1, count: track_head[0].count};
    end else if (first.drop_tag) begin
      decision[0] = '{partner: 1'b0, count: TRACK_W'(1)};
    end else begin
      decision[0] = '{partner: second.pair, count: second.pair ? second_count : TRACK_W'(1)};
    end
  end

  assign decision[1] = '{partner: second.pair, count: second.pair ? second_count : TRACK_W'(1)};
  assign decisions = tag_run_start ? 2'd1 : tag_pop;

  // Tags of the current and the next crossing held in the tag FIFO, kept as the track words are
  // below
  logic [TAG_COUNT_W-1:0] current_tags_q;
  logic [TAG_COUNT_W-1:0] next_tags_q;
  logic tag_pushed_q;
  logic [1:0] tag_arriving_place;
  logic [1:0] tags_popped_current;
  logic [1:0] tags_popped_next;
  logic [1:0] second_tag_place;
  logic tag_arriving_current;
  logic tag_arriving_next;
  logic [TAG_COUNT_W-1:0] tags_taken;
  logic [TAG_COUNT_W-1:0] current_tags_base;
  logic [TAG_COUNT_W-1:0] next_tags_base;

  function automatic logic [TAG_COUNT_W-1:0] fewer(input logic [TAG_COUNT_W-1:0] value,
                                                   input logic [TAG_COUNT_W-1:0] taken);
    return (value > taken) ? value - taken : '0;
  endfunction

  assign tag_arriving_place = place_of(tag_xid, current, current_next);
  assign second_tag_place = (first.pair || first.drop_tag) ? tag_view[1].place : tag_view[0].place;
  assign tags_popped_current = 2'((first.pair || first.drop_tag) && (tag_view[0].place == 2'd0)) +
                               2'((second.pair || second.drop_tag) && (second_tag_place == 2'd0));
  assign tags_popped_next = 2'((first.pair || first.drop_tag) && (tag_view[0].place == 2'd1)) +
                            2'((second.pair || second.drop_tag) && (second_tag_place == 2'd1));
  assign tag_arriving_current = tag_pushed_q && (tag_arriving_place == (advance ? 2'd1 : 2'd0));
  assign tag_arriving_next = tag_pushed_q && !advance && (tag_arriving_place == 2'd1);
  assign tags_taken = tag_run_q ? tag_run_length_q : TAG_COUNT_W'(tags_popped_current);
  assign current_tags_base = advance ? fewer(next_tags_q + TAG_COUNT_W'(tag_arriving_current),
                                             TAG_COUNT_W'(tags_popped_next)) :
                             fewer(current_tags_q + TAG_COUNT_W'(tag_arriving_current), tags_taken);
  assign next_tags_base = advance ? '0 : fewer(next_tags_q + TAG_COUNT_W'(tag_arriving_next),
                                               TAG_COUNT_W'(tags_popped_next));

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_pushed_q <= 1'b0;
      current_tags_q <= '0;
      next_tags_q <= '0;
    end else begin
      tag_pushed_q <= tag_push_soon;
      current_tags_q <= current_tags_base;
      next_tags_q <= next_tags_base;
    end
  end

  // Tag run. Once the track stream has closed the current crossing and none of its track words
  // is left, every tag of it has no partner. They leave together as one decision, at most
  // TAG_RUN_MAX at a time so that the cone FIFO can always hold the run's cones. The decision is
  // queued in the cycle that starts the run and the tags leave in the next one. The merge stops
  // in both cycles, and so do both evictions. Runs shorter than TAG_RUN_MIN are left to the
  // merge, which drops them as fast.
  localparam int TAG_RUN_MAX = CONE_DEPTH - 4;
  localparam int TAG_RUN_MIN = 4;

  logic tag_run_start;
  logic tag_run_q;
  logic [TAG_COUNT_W-1:0] tag_run_length;
  logic [TAG_COUNT_W-1:0] tag_run_length_q;
  logic current_track_held;

  assign current_track_held = track_view[0].valid && (track_view[0].place == 2'd0);
  assign tag_run_length = (current_tags_q > TAG_COUNT_W'(TAG_RUN_MAX)) ? TAG_COUNT_W'(TAG_RUN_MAX) : current_tags_q;
  assign tag_run_start = !run_start && !freeze_q && !run_q && !tag_run_q && !evict_tag && !evict_cone &&
                         !skipping && track_closed_current && !current_track_held &&
                         (current_tags_q >= TAG_COUNT_W'(TAG_RUN_MIN));

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_run_q <= 1'b0;
      tag_run_length_q <= '0;
    end else begin
      tag_run_q <= tag_run_start;
      tag_run_length_q <= tag_run_length;
    end
  end

  // Words of the current and the next crossing held in the track FIFO. The counts may fall short
  // of the FIFO's contents after a jump, which only leaves more words to the merge steps.
  logic [TRACK_COUNT_W-1:0] current_words_q;
  logic [TRACK_COUNT_W-1:0] next_words_q;
  logic track_pushed_q;
  logic [1:0] arriving_place;
  logic [1:0] popped_current;
  logic [1:0] popped_next;
  logic [TRACK_COUNT_W-1:0] current_base;
  logic [TRACK_COUNT_W-1:0] current_taken;
  logic [TRACK_COUNT_W-1:0] next_base;
  logic arriving_current;
  logic arriving_next;

  function automatic logic [TRACK_COUNT_W-1:0] less(input logic [TRACK_COUNT_W-1:0] value,
                                                    input logic [TRACK_COUNT_W-1:0] taken);
    return (value > taken) ? value - taken : '0;
  endfunction

  assign arriving_place = place_of(track_xid, current, current_next);
  assign popped_current = 2'((first.pair || first.drop_track) && (track_view[0].place == 2'd0)) +
                          2'((second.pair || second.drop_track) &&
                             ((first.pair || first.drop_track) ? track_view[1].place : track_view[0].place) == 2'd0);
  assign popped_next = 2'((first.pair || first.drop_track) && (track_view[0].place == 2'd1)) +
                       2'((second.pair || second.drop_track) &&
                          ((first.pair || first.drop_track) ? track_view[1].place : track_view[0].place) == 2'd1);
  assign arriving_current = track_pushed_q && !track_refused && (arriving_place == (advance ? 2'd1 : 2'd0));
  assign arriving_next = track_pushed_q && !track_refused && !advance && (arriving_place == 2'd1);
  assign current_taken = run_q ? run_length : TRACK_COUNT_W'(popped_current);
  assign current_base = advance ? less(next_words_q + TRACK_COUNT_W'(arriving_current), TRACK_COUNT_W'(popped_next)) :
                        less(current_words_q + TRACK_COUNT_W'(arriving_current), current_taken);
  assign next_base = advance ? '0 : less(next_words_q + TRACK_COUNT_W'(arriving_next), TRACK_COUNT_W'(popped_next));

  always_ff @(posedge clk) begin
    if (reset) begin
      track_pushed_q <= 1'b0;
      current_words_q <= '0;
      next_words_q <= '0;
    end else begin
      track_pushed_q <= track_push_soon;
      current_words_q <= current_base;
      next_words_q <= next_base;
    end
  end

  // Run drop. Track words of the current crossing that the tag head has passed, or all of them
  // once the cone stream has closed the crossing and none of its tags is left, have no partner.
  // Every cycle each stored word is compared with the tag head and the matches are counted a
  // cycle later. When that count, less the words taken since, shows a long run, the merge stops
  // for two cycles so that the count is exact, and the run leaves in the third.
  localparam int RUN_MIN = 6;
  localparam int POSITION_W = $clog2(TRACK_DEPTH) + 1;

  logic current_tag_held;
  logic all_passed;
  logic [TRACK_DEPTH-1:0] passed;
  logic [TRACK_DEPTH-1:0] passed_q;
  logic [TRACK_COUNT_W-1:0] passed_count;
  logic [TRACK_COUNT_W-1:0] passed_count_q;
  logic [TRACK_COUNT_W-1:0] taken_q [2];
  logic advance_q [2];
  logic [TRACK_COUNT_W-1:0] estimate;
  logic freeze_q;

  assign current_tag_held = tag_view[0].valid && (tag_view[0].place == 2'd0);
  assign all_passed = cone_closed_current && !current_tag_held;

  for (genvar k = 0; k < TRACK_DEPTH; k++) begin : g_passed
    logic signed [POSITION_W:0] offset;
    logic [POSITION_W-1:0] position;
    track_word_t word;

    assign word = track_word_t'(track_store[k]);
    assign offset = (POSITION_W+1)'(k) - (POSITION_W+1)'(track_read);
    assign position = (offset < 0) ? POSITION_W'(offset + (POSITION_W+1)'(TRACK_DEPTH)) : POSITION_W'(offset);
    assign passed[k] = (position < POSITION_W'(current_words_q)) &&
                       (all_passed || (current_tag_held && (word.index < tag_view[0].index)));
  end

  always_comb begin
    passed_count = '0;
    for (int k = 0; k < TRACK_DEPTH; k++) begin
      passed_count = passed_count + TRACK_COUNT_W'(passed_q[k]);
    end
  end

  assign estimate = less(less(passed_count_q, taken_q[0]), taken_q[1]);
  assign run_start = !freeze_q && !run_q && !advance_q[0] && !advance_q[1] &&
                     (estimate >= TRACK_COUNT_W'(RUN_MIN));

  always_ff @(posedge clk) begin
    if (reset) begin
      passed_q <= '0;
      passed_count_q <= '0;
      taken_q[0] <= '0;
      taken_q[1] <= '0;
      advance_q[0] <= 1'b0;
      advance_q[1] <= 1'b0;
      freeze_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      passed_q <= passed;
      passed_count_q <= passed_count;
      taken_q[0] <= run_q ? run_length : TRACK_COUNT_W'(track_pop);
      taken_q[1] <= taken_q[0];
      advance_q[0] <= advance;
      advance_q[1] <= advance_q[0];
      freeze_q <= run_start;
      run_q <= freeze_q && (passed_q != '0);
    end
  end

  assign run_length = passed_count_q;

  // Decision queue
  logic decision_head_valid [2];
  logic [$bits(decision_t)-1:0] decision_head_data [2];
  logic [$bits(decision_t)-1:0] decision_in [2];
  logic [1:0] decision_pop;
  logic [DECISION_COUNT_W-1:0] decision_count;

  assign decision_in[0] = decision[0];
  assign decision_in[1] = decision[1];

  djt_join_queue #(
    .DEPTH(DECISION_DEPTH),
    .WIDTH($bits(decision_t))
  ) u_decisions (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(decisions),
    .push_data(decision_in),
    .enable_soon(tag_ready_soon),
    .head_valid(decision_head_valid),
    .head_data(decision_head_data),
    .pop(decision_pop),
    .count(decision_count)
  );

  // Cone FIFO
  cone_word_t cone_in;
  logic cone_head_valid [2];
  logic [$bits(cone_word_t)-1:0] cone_head_data [2];
  logic [1:0] cone_pop;
  logic cone_refused;
  logic cone_ready_soon;
  logic [CONE_COUNT_W-1:0] cone_count;

  assign cone_in = '{xid: cone_xid, index: cone_index, sum: cone_sum, median: cone_time, fraction: cone_fraction};

  djt_join_fifo #(
    .DEPTH(CONE_DEPTH),
    .WIDTH($bits(cone_word_t))
  ) u_cone_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_soon(cone_push_soon),
    .push_data(cone_in),
    .refused(cone_refused),
    .head_valid(cone_head_valid),
    .head_data(cone_head_data),
    .pop(cone_pop),
    .run_pop(cone_run),
    .run_length(CONE_COUNT_W'(decision_head[0].count)),
    .count(cone_count),
    .store(),
    .read_pointer(),
    .ready_soon(cone_ready_soon)
  );

  // Cones take their decisions, two a cycle with at most one pair. A cone FIFO two short of full
  // gives up its oldest cone, and that cone's decision is skipped when it comes.
  cone_word_t cone_head [2];
  decision_t decision_head [2];
  logic cone_live [2];
  logic evict_cone;
  logic [SKIP_W-1:0] skip_q;
  logic skipping;
  logic first_take;
  logic second_take;
  logic first_pair;
  logic second_pair;
  logic first_evict;
  logic [1:0] discarded;
  logic run_decision [2];
  logic cone_run;

  for (genvar h = 0; h < 2; h++) begin : g_cone_head
    assign cone_head[h] = cone_word_t'(cone_head_data[h]);
    assign decision_head[h] = decision_t'(decision_head_data[h]);
    assign cone_live[h] = cone_head_valid[h] && (place_of(cone_head[h].xid, current, current_next) != 2'd2);
    assign run_decision[h] = !decision_head[h].partner && (decision_head[h].count != TRACK_W'(1));
  end

  // A run decision waits until all its cones are held or arriving, then drops them at once
  logic cone_arriving_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cone_arriving_q <= 1'b0;
    end else begin
      cone_arriving_q <= cone_push_soon;
    end
  end

  assign cone_run = !skipping && cone_live[0] && decision_head_valid[0] && run_decision[0] &&
                    ((cone_count + CONE_COUNT_W'(cone_arriving_q)) >= CONE_COUNT_W'(decision_head[0].count));

  assign evict_cone = cone_count >= CONE_COUNT_W'(CONE_DEPTH - 2);
  assign skipping = skip_q != '0;
  assign first_take = !skipping && cone_live[0] && decision_head_valid[0] && !run_decision[0];
  assign first_pair = first_take && decision_head[0].partner;
  assign first_evict = !first_take && !cone_run && evict_cone && cone_head_valid[0] && !tag_run_start && !tag_run_q &&
                       !(decision_head_valid[0] && run_decision[0]);
  assign second_take = first_take && cone_live[1] && decision_head_valid[1] && !run_decision[1] &&
                       !(first_pair && decision_head[1].partner);
  assign second_pair = second_take && decision_head[1].partner;
  assign discarded = !skipping ? 2'd0 :
                     (decision_head_valid[1] && (skip_q >= SKIP_W'(2))) ? 2'd2 : 2'(decision_head_valid[0]);

  assign cone_pop = 2'(first_take || first_evict) + 2'(second_take);
  assign decision_pop = skipping ? discarded : (2'(first_take || cone_run || (first_evict && decision_head_valid[0])) +
                                                2'(second_take));

  always_ff @(posedge clk) begin
    if (reset) begin
      skip_q <= '0;
    end else begin
      skip_q <= skip_q - SKIP_W'(discarded) + SKIP_W'(first_evict && (skipping || !decision_head_valid[0]));
    end
  end

  assign drained = !current_tag_held &&
                   !(track_view[0].valid && (track_view[0].place == 2'd0)) &&
                   !(cone_head_valid[0] && (place_of(cone_head[0].xid, current, current_next) == 2'd0));

  // Drops by bank, a refused track word in the bank of its own crossing parity
  logic [CONE_DROP_W-1:0] cone_drop_count [2];
  logic [TRACK_DROP_W-1:0] track_drop_count [2];
  logic first_track_bank;
  logic second_track_bank;
  logic second_track_place;

  logic first_cone_bank;
  logic refused_bank;

  assign second_track_place = (first.pair || first.drop_track) ? track_view[1].place[0] : track_view[0].place[0];
  assign first_track_bank = (track_view[0].place == 2'd0) ? current[0] : current_next[0];
  assign second_track_bank = second_track_place ? current_next[0] : current[0];

  // An evicted or refused word of a crossing beyond the next one is counted with the next one,
  // whose bank is never in its clear cycle here. Its own bank may be.
  assign first_cone_bank = (place_of(cone_head[0].xid, current, current_next) == 2'd2) ? current_next[0] :
                           cone_head[0].xid[0];
  assign refused_bank = (place_of(track_xid, current, current_next) == 2'd2) ? current_next[0] : track_xid[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cone_drop_count[b] = CONE_DROP_W'(((first_take && !first_pair) || first_evict) && (first_cone_bank == b[0])) +
                           CONE_DROP_W'(second_take && !second_pair && (cone_head[1].xid[0] == b[0])) +
                           ((cone_run && (cone_head[0].xid[0] == b[0])) ? CONE_DROP_W'(decision_head[0].count) : '0);
      track_drop_count[b] = TRACK_DROP_W'(first.drop_track && (first_track_bank == b[0])) +
                            TRACK_DROP_W'(second.drop_track && (second_track_bank == b[0])) +
                            TRACK_DROP_W'(track_refused && (refused_bank == b[0])) +
                            ((run_q && (current[0] == b[0])) ? TRACK_DROP_W'(run_length) : '0);
    end
  end

  // Pair
  cone_word_t pair_cone;
  logic [TRACK_W-1:0] pair_track_count;
  logic pair_now;

  assign pair_now = first_pair || second_pair;
  assign pair_cone = first_pair ? cone_head[0] : cone_head[1];
  assign pair_track_count = first_pair ? decision_head[0].count : decision_head[1].count;

  // Output registers
  logic pair_valid_q;
  logic pair_enable_q;
  logic [CONE_DROP_W-1:0] cone_drops_q [2];
  logic [TRACK_DROP_W-1:0] track_drops_q [2];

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
      pair_enable_q <= cone_ready_soon;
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

  // No word that has a partner within 16 cycles at the ports may be refused or dropped. Each
  // word's arrival is kept by crossing and index, and a word given up is looked up on the other
  // stream, and again when a partner arrives later.
  int cycle = 0;
  int tag_arrival [int];
  int track_arrival [int];
  int tag_lost [int];
  int track_lost [int];
  int decision_key [$];
  int cone_key [$];

  function automatic int key_of(input logic [XID_W-1:0] xid, input logic [INDEX_W-1:0] index);
    return int'({xid, index});
  endfunction

  function automatic bit near(input int tag_cycle, input int track_cycle);
    return (track_cycle - tag_cycle <= PAIR_OFFSET + TRACK_FEEDER_EXTRA) &&
           (tag_cycle - track_cycle <= PAIR_OFFSET - TRACK_FEEDER_EXTRA);
  endfunction

  function automatic int arrival(input int key, ref int arrivals [int]);
    return arrivals.exists(key) ? arrivals[key] : cycle;
  endfunction

  task automatic lose(input bit is_tag, input string what, input int key, input int when, ref int other [int], ref int lost [int]);
    lost[key] = when;
    if (other.exists(key) && (is_tag ? near(when, other[key]) : near(other[key], when))) begin
      $error("join lost a %s of crossing %0d index %0d whose partner came %0d cycles apart", what,
             key >> INDEX_W, key % (1 << INDEX_W), when - other[key]);
    end
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      tag_arrival.delete();
      track_arrival.delete();
      tag_lost.delete();
      track_lost.delete();
      decision_key.delete();
    end else if (checks_armed) begin
      logic [1:0] taken;
      int key;

      // Arrivals
      if (u_tag_fifo.push_q) begin
        key = key_of(tag_xid, tag_index);
        tag_arrival[key] = cycle;
        if (track_lost.exists(key) && near(cycle, track_lost[key])) begin
          $error("join dropped the track word of crossing %0d index %0d before its cone came", tag_xid, tag_index);
        end
      end
      if (track_pushed_q) begin
        key = key_of(track_xid, track_index);
        track_arrival[key] = cycle;
        if (tag_lost.exists(key) && near(tag_lost[key], cycle)) begin
          $error("join gave up the cone of crossing %0d index %0d before its track word came", track_xid,
                 track_index);
        end
        if (track_refused) begin
          lose(0, "refused track word", key, cycle, tag_arrival, track_lost);
        end
      end
      assert (!tag_refused) else $error("join tag FIFO refused a cone");

      // Merge steps
      taken = 2'd0;
      if (first.pair || first.drop_tag) begin
        decision_key.push_back(key_of(tag_head[0].xid, tag_head[0].index));
        if (first.drop_tag) begin
          lose(1, "cone", key_of(tag_head[0].xid, tag_head[0].index), tag_arrival[key_of(tag_head[0].xid,
               tag_head[0].index)], track_arrival, tag_lost);
        end
        taken = 2'd1;
      end
      if (second.pair || second.drop_tag) begin
        tag_word_t word;
        word = tag_head[taken];
        decision_key.push_back(key_of(word.xid, word.index));
        if (second.drop_tag) begin
          lose(1, "cone", key_of(word.xid, word.index), arrival(key_of(word.xid, word.index), tag_arrival), track_arrival,
               tag_lost);
        end
      end
      if (first.drop_track) begin
        lose(0, track_view[0].valid && tag_view[0].valid ? "track word passed by a tag" : "track word alone", key_of(track_head[0].xid, track_head[0].index),
             track_arrival[key_of(track_head[0].xid, track_head[0].index)], tag_arrival, track_lost);
      end
      if (second.drop_track) begin
        track_word_t word;
        word = track_head[(first.pair || first.drop_track) ? 1 : 0];
        lose(0, "track word in a second step", key_of(word.xid, word.index), arrival(key_of(word.xid, word.index), track_arrival), tag_arrival,
             track_lost);
      end
      if (first.pair) begin
        assert ((tag_head[0].xid == track_head[0].xid) && (tag_head[0].index == track_head[0].index))
          else $error("join paired tag %0d.%0d with track word %0d.%0d", tag_head[0].xid, tag_head[0].index,
                      track_head[0].xid, track_head[0].index);
      end
      if (run_q) begin
        for (int k = 0; k < int'(run_length); k++) begin
          track_word_t word;
          word = track_word_t'(u_track_fifo.entry[(int'(u_track_fifo.read_q) + k) % TRACK_DEPTH]);
          assert (word.xid == current) else $error("join run drop took a word of crossing %0d", word.xid);
          lose(0, "track word of a run", key_of(word.xid, word.index), arrival(key_of(word.xid, word.index), track_arrival),
               tag_arrival, track_lost);
        end
      end
      if (tag_run_q) begin
        for (int k = 0; k < int'(tag_run_length_q); k++) begin
          tag_word_t word;
          word = tag_word_t'(u_tag_fifo.entry[(int'(u_tag_fifo.read_q) + k) % TAG_DEPTH]);
          assert (word.xid == current) else $error("join tag run took a tag of crossing %0d", word.xid);
          decision_key.push_back(key_of(word.xid, word.index));
          lose(1, "cone of a tag run", key_of(word.xid, word.index), arrival(key_of(word.xid, word.index), tag_arrival),
               track_arrival, tag_lost);
        end
      end

      // Cones against their decisions
      if (first_take || second_take) begin
        for (int h = 0; h < 2; h++) begin
          if ((h == 0) ? first_take : second_take) begin
            int expected;
            expected = decision_key.pop_front();
            assert (expected == key_of(cone_head[h].xid, cone_head[h].index))
              else $error("join gave cone %0d.%0d the decision of %0d.%0d", cone_head[h].xid, cone_head[h].index,
                          expected >> INDEX_W, expected % (1 << INDEX_W));
          end
        end
      end
      if (first_evict) begin
        lose(1, "cone", key_of(cone_head[0].xid, cone_head[0].index),
             arrival(key_of(cone_head[0].xid, cone_head[0].index), tag_arrival), track_arrival, tag_lost);
      end
      if (cone_run) begin
        for (int k = 0; k < int'(decision_head[0].count); k++) begin
          int expected;
          cone_word_t word;
          expected = decision_key.pop_front();
          word = (k < int'(cone_count)) ? cone_word_t'(u_cone_fifo.entry[(int'(u_cone_fifo.read_q) + k) % CONE_DEPTH]) :
                 cone_in;
          assert (expected == key_of(word.xid, word.index))
            else $error("join run dropped cone %0d.%0d for %0d.%0d", word.xid, word.index, expected >> INDEX_W,
                        expected % (1 << INDEX_W));
        end
      end
      for (int k = 0; k < int'(discarded) + int'(first_evict && !skipping && decision_head_valid[0]); k++) begin
        void'(decision_key.pop_front());
      end
      assert (!cone_refused) else $error("join cone FIFO refused a cone");
    end
  end
`endif

endmodule
