// Stream framing of the tile: input registers of the cone markers and the track lanes, and the
// closing rules of both streams. All crossing state is kept relative to the newest crossing that
// has started in the tile (N). Since a crossing two ahead closes a crossing on both streams, each
// stream has closed every crossing up to N minus its lag of 0, 1 or 2, so one subtraction a stream
// and small sums decide each cycle. Words of a crossing that their own stream has closed are
// dropped as stale, and those before the first crossing are dropped without counting.
module djt_tile_front
  import djt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Cone stream
  input  logic [LANES-1:0] cone_valid,
  input  logic [XID_W-1:0] cone_xid,
  input  logic cone_last,

  // Track stream
  input  logic [LANES-1:0] trk_valid,
  input  logic [LANES*INDEX_W-1:0] trk_index,
  input  logic [LANES*TRACK_W-1:0] trk_count,
  input  logic [XID_W-1:0] trk_xid,
  input  logic trk_last,

  // Start message
  input  logic start,
  input  logic [XID_W-1:0] start_xid,

  // Markers seen, by crossing modulo 16, cleared when the tile closes the crossing
  output logic [15:0] cone_marked,
  output logic [15:0] track_marked,
  input  logic marked_clear,
  input  logic [3:0] marked_clear_slot,

  // Cone stream, three cycles after the port
  output logic [LANES-1:0] cone_keep,
  output logic cone_active,
  output logic cone_update,
  output logic [XID_W-1:0] cone_closed,

  // Track stream, three cycles after the port
  output logic [LANES-1:0] track_keep_soon,
  output logic [INDEX_W-1:0] track_index [LANES],
  output logic [TRACK_W-1:0] track_count [LANES],
  output logic [XID_W-1:0] track_xid,
  output logic track_active,
  output logic [XID_W-1:0] track_closed,

  // Newest crossing started in the tile, two cycles after the port
  output logic [XID_W-1:0] newest,
  output logic newest_advance,

  // Stale words of the cycle
  output logic [2:0] stale_words
);

  localparam int CONE = 0;
  localparam int TRACK = 1;
  localparam int TIMEOUT = 68;
  localparam int TIMER_W = 7;

  typedef logic signed [XID_W:0] delta_t;

  function automatic delta_t delta(input logic [XID_W-1:0] later, input logic [XID_W-1:0] earlier);
    return delta_t'({1'b0, later}) - delta_t'({1'b0, earlier});
  endfunction

  function automatic logic at_offset(input delta_t difference, input int offset);
    if (offset > 0) begin
      return (difference == delta_t'(offset)) || (difference == delta_t'(offset - XID_WRAP));
    end
    if (offset < 0) begin
      return (difference == delta_t'(offset)) || (difference == delta_t'(offset + XID_WRAP));
    end
    return difference == delta_t'(0);
  endfunction

  // True when the first crossing of the difference comes after the second, within half an orbit
  function automatic logic is_after(input delta_t difference);
    return ((difference > delta_t'(0)) && (difference < delta_t'(XID_WRAP / 2))) ||
           (difference < delta_t'(-(XID_WRAP / 2)));
  endfunction

  function automatic logic [1:0] cap(input logic [2:0] value);
    return (value > 3'd2) ? 2'd2 : value[1:0];
  endfunction

  function automatic logic [1:0] least(input logic [1:0] a, input logic [1:0] b);
    return (a < b) ? a : b;
  endfunction

  // Input registers
  logic [1:0][LANES-1:0] valid_q;
  logic [XID_W-1:0] xid_q [2];
  logic last_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q[CONE] <= '0;
      valid_q[TRACK] <= '0;
      xid_q[CONE] <= '0;
      xid_q[TRACK] <= '0;
      last_q[CONE] <= 1'b0;
      last_q[TRACK] <= 1'b0;
    end else begin
      valid_q[CONE] <= cone_valid;
      valid_q[TRACK] <= trk_valid;
      xid_q[CONE] <= cone_xid;
      xid_q[TRACK] <= trk_xid;
      last_q[CONE] <= cone_last;
      last_q[TRACK] <= trk_last;
    end
  end

  logic [INDEX_W-1:0] index_s1 [LANES];
  logic [TRACK_W-1:0] count_s1 [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_track_input
    logic input_clk;
    logic [INDEX_W-1:0] index_q;
    logic [TRACK_W-1:0] count_q;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(trk_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk) begin
      index_q <= trk_index[INDEX_W*lane +: INDEX_W];
      count_q <= trk_count[TRACK_W*lane +: TRACK_W];
    end

    assign index_s1[lane] = index_q;
    assign count_s1[lane] = count_q;
  end

  // Framing state
  logic active_q;
  logic [XID_W-1:0] newest_q;
  logic [1:0][1:0] lag_q;
  logic [1:0] reached_q;
  logic armed_q [2];
  logic [TIMER_W-1:0] timer_q [2];
  logic [15:0] marked_q [2];

  // Where each stream's crossing lies against N
  logic shows [2];
  delta_t offset [2];
  logic at_minus1 [2];
  logic at_zero [2];
  logic at_plus1 [2];
  logic at_plus2 [2];
  logic far [2];
  logic open [2];
  logic signed [2:0] position [2];

  for (genvar s = 0; s < 2; s++) begin : g_place
    assign shows[s] = (|valid_q[s]) || last_q[s];
    assign offset[s] = delta(xid_q[s], newest_q);
    assign at_minus1[s] = shows[s] && at_offset(offset[s], -1);
    assign at_zero[s] = shows[s] && at_offset(offset[s], 0);
    assign at_plus1[s] = shows[s] && at_offset(offset[s], 1);
    assign at_plus2[s] = shows[s] && at_offset(offset[s], 2);
    assign far[s] = shows[s] && is_after(offset[s]) && !at_plus1[s] && !at_plus2[s];
    assign open[s] = far[s] || at_plus1[s] || at_plus2[s] || (at_zero[s] && (lag_q[s] != 2'd0)) ||
                     (at_minus1[s] && (lag_q[s] == 2'd2));
    assign position[s] = at_plus2[s] ? 3'sd2 : at_plus1[s] ? 3'sd1 : at_zero[s] ? 3'sd0 : -3'sd1;
  end

  // New newest crossing
  logic [XID_W-1:0] newest_plus1;
  logic [XID_W-1:0] newest_plus2;
  logic [1:0] advance;
  logic jump;
  logic pick_cone;
  delta_t pair;
  logic cone_one_after;
  logic track_one_after;
  logic [XID_W-1:0] newest_next;

  assign newest_plus1 = xid_add(newest_q, XID_W'(1));
  assign newest_plus2 = xid_add(newest_q, XID_W'(2));
  assign pair = delta(xid_q[CONE], xid_q[TRACK]);
  assign cone_one_after = at_offset(pair, 1);
  assign track_one_after = at_offset(pair, -1);
  assign jump = far[CONE] || far[TRACK];
  assign pick_cone = far[CONE] && (!far[TRACK] || !is_after(delta(xid_q[TRACK], xid_q[CONE])));
  assign advance = (at_plus2[CONE] || at_plus2[TRACK]) ? 2'd2 : (at_plus1[CONE] || at_plus1[TRACK]) ? 2'd1 : 2'd0;

  always_comb begin
    if (jump) begin
      newest_next = pick_cone ? xid_q[CONE] : xid_q[TRACK];
    end else begin
      case (advance)
        2'd2: newest_next = newest_plus2;
        2'd1: newest_next = newest_plus1;
        default: newest_next = newest_q;
      endcase
    end
  end

  // Distance of each open stream's crossing below the new N, 2 standing for two or more
  logic [1:0] below [2];
  logic behind_by_one [2];

  assign behind_by_one[CONE] = !pick_cone && track_one_after;
  assign behind_by_one[TRACK] = pick_cone && cone_one_after;

  for (genvar s = 0; s < 2; s++) begin : g_below
    always_comb begin
      if (!jump) begin
        below[s] = cap(3'($signed({1'b0, advance}) - position[s]));
      end else if ((s == CONE) == pick_cone) begin
        below[s] = 2'd0;
      end else if (far[s] && at_offset(pair, 0)) begin
        below[s] = 2'd0;
      end else begin
        below[s] = behind_by_one[s] ? 2'd1 : 2'd2;
      end
    end
  end

  // Crossings that start this cycle
  logic start_newest;
  logic start_previous;

  assign start_newest = jump || (advance != 2'd0);
  always_comb begin
    if (jump) begin
      start_previous = pick_cone ? (open[TRACK] && behind_by_one[TRACK]) : (open[CONE] && behind_by_one[CONE]);
    end else begin
      start_previous = (advance == 2'd2) && (at_plus1[CONE] || at_plus1[TRACK]);
    end
  end

  // Time-outs, one cycle early so that they hold from the 68th cycle on
  logic fire [2];
  logic [1:0] timeout_lag;

  for (genvar b = 0; b < 2; b++) begin : g_fire
    assign fire[b] = armed_q[b] && (timer_q[b] == TIMER_W'(TIMEOUT - 1));
  end

  always_comb begin
    timeout_lag = 2'd2;
    for (int b = 0; b < 2; b++) begin
      if (fire[b] && !jump) begin
        timeout_lag = least(timeout_lag, cap(3'(advance) + ((b == int'(newest_q[0])) ? 3'd0 : 3'd1)));
      end
    end
  end

  // New lags
  logic [1:0] lag_next [2];

  for (genvar s = 0; s < 2; s++) begin : g_lag
    logic [1:0] shifted;
    logic [1:0] own;

    assign shifted = jump ? 2'd2 : cap(3'(lag_q[s]) + 3'(advance));
    assign own = open[s] ? cap(3'(below[s]) + (last_q[s] ? 3'd0 : 3'd1)) : 2'd2;
    assign lag_next[s] = least(least(shifted, own), timeout_lag);
  end

  // State update
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      newest_q <= '0;
      for (int s = 0; s < 2; s++) begin
        lag_q[s] <= '0;
        reached_q[s] <= 1'b0;
        armed_q[s] <= 1'b0;
        timer_q[s] <= '0;
        marked_q[s] <= '0;
      end
    end else if (start) begin
      active_q <= 1'b1;
      newest_q <= xid_add(start_xid, XID_W'(XID_WRAP - 1));
      for (int s = 0; s < 2; s++) begin
        lag_q[s] <= '0;
        reached_q[s] <= 1'b0;
        armed_q[s] <= 1'b0;
        timer_q[s] <= '0;
        marked_q[s] <= '0;
      end
    end else if (active_q) begin
      newest_q <= newest_next;
      for (int s = 0; s < 2; s++) begin
        lag_q[s] <= lag_next[s];
        reached_q[s] <= reached_q[s] || open[s];
      end

      for (int b = 0; b < 2; b++) begin
        if (b == int'(newest_next[0]) && start_newest) begin
          armed_q[b] <= 1'b1;
          timer_q[b] <= TIMER_W'(1);
        end else if (b != int'(newest_next[0]) && start_previous) begin
          armed_q[b] <= 1'b1;
          timer_q[b] <= TIMER_W'(1);
        end else if (b != int'(newest_next[0]) && (jump || (advance == 2'd2))) begin
          armed_q[b] <= 1'b0;
        end else if (fire[b]) begin
          armed_q[b] <= 1'b0;
        end else if (armed_q[b]) begin
          timer_q[b] <= timer_q[b] + TIMER_W'(1);
        end
      end

      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 16; m++) begin
          if (last_q[s] && open[s] && (xid_q[s][3:0] == 4'(m))) begin
            marked_q[s][m] <= 1'b1;
          end else if (marked_clear && (marked_clear_slot == 4'(m))) begin
            marked_q[s][m] <= 1'b0;
          end
        end
      end
    end
  end

  assign cone_marked = marked_q[CONE];
  assign track_marked = marked_q[TRACK];
  assign newest = newest_q;

  // Kept and stale words
  logic [LANES-1:0] keep [2];
  logic [1:0] stale [2];

  for (genvar s = 0; s < 2; s++) begin : g_keep
    assign keep[s] = (active_q && !start && open[s]) ? valid_q[s] : '0;

    always_comb begin
      stale[s] = '0;
      if (active_q && !start && !open[s] && reached_q[s]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          stale[s] = stale[s] + 2'(valid_q[s][lane]);
        end
      end
    end
  end

  // Second stage
  logic [LANES-1:0] cone_keep_s2_q;
  logic cone_update_s2_q;
  logic track_update_s2_q;
  logic [LANES-1:0] track_keep_s2_q;
  logic [XID_W-1:0] track_xid_s2_q;
  logic [INDEX_W-1:0] index_s2 [LANES];
  logic [TRACK_W-1:0] count_s2 [LANES];
  logic newest_advance_q;
  logic [2:0] stale_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cone_keep_s2_q <= '0;
      cone_update_s2_q <= 1'b1;
      track_update_s2_q <= 1'b1;
      track_keep_s2_q <= '0;
      track_xid_s2_q <= '0;
      newest_advance_q <= 1'b0;
      stale_q <= '0;
    end else begin
      cone_keep_s2_q <= keep[CONE];
      cone_update_s2_q <= start || (active_q && (start_newest || (lag_next[CONE] != lag_q[CONE])));
      track_update_s2_q <= start || (active_q && (start_newest || (lag_next[TRACK] != lag_q[TRACK])));
      track_keep_s2_q <= keep[TRACK];
      track_xid_s2_q <= xid_q[TRACK];
      newest_advance_q <= active_q && !start && start_newest;
      stale_q <= 3'(stale[CONE]) + 3'(stale[TRACK]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_track_s2
    logic stage_clk;
    logic [INDEX_W-1:0] index_q;
    logic [TRACK_W-1:0] count_q;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(valid_q[TRACK][lane]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      index_q <= index_s1[lane];
      count_q <= count_s1[lane];
    end

    assign index_s2[lane] = index_q;
    assign count_s2[lane] = count_q;
  end

  assign track_keep_soon = track_keep_s2_q;
  assign newest_advance = newest_advance_q;
  assign stale_words = stale_q;

  // Closed-through crossing of each stream, N minus its lag
  logic [XID_W-1:0] closed [2];

  for (genvar s = 0; s < 2; s++) begin : g_closed
    always_comb begin
      case (lag_q[s])
        2'd0: closed[s] = newest_q;
        2'd1: closed[s] = xid_add(newest_q, XID_W'(XID_WRAP - 1));
        default: closed[s] = xid_add(newest_q, XID_W'(XID_WRAP - 2));
      endcase
    end
  end

  // Third stage
  logic [LANES-1:0] cone_keep_s3_q;
  logic cone_active_s3_q;
  logic cone_update_s3_q;
  logic [XID_W-1:0] cone_closed_s3_q;
  logic [XID_W-1:0] track_xid_s3_q;
  logic track_active_s3_q;
  logic [XID_W-1:0] track_closed_s3_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cone_keep_s3_q <= '0;
      cone_active_s3_q <= 1'b0;
      cone_update_s3_q <= 1'b1;
      track_xid_s3_q <= '0;
      track_active_s3_q <= 1'b0;
    end else begin
      cone_keep_s3_q <= cone_keep_s2_q;
      cone_active_s3_q <= active_q;
      cone_update_s3_q <= cone_update_s2_q;
      track_xid_s3_q <= track_xid_s2_q;
      track_active_s3_q <= active_q;
    end
  end

  logic cone_closed_clk;
  logic track_closed_clk;

  djt_clock_gate u_cone_closed_gate (
    .clk(clk),
    .enable(cone_update_s2_q),
    .test_enable(scan_en),
    .gated_clk(cone_closed_clk)
  );

  always_ff @(posedge cone_closed_clk) begin
    cone_closed_s3_q <= closed[CONE];
  end

  djt_clock_gate u_track_closed_gate (
    .clk(clk),
    .enable(track_update_s2_q),
    .test_enable(scan_en),
    .gated_clk(track_closed_clk)
  );

  always_ff @(posedge track_closed_clk) begin
    track_closed_s3_q <= closed[TRACK];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_track_s3
    logic stage_clk;
    logic [INDEX_W-1:0] index_q;
    logic [TRACK_W-1:0] count_q;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(track_keep_s2_q[lane]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      index_q <= index_s2[lane];
      count_q <= count_s2[lane];
    end

    assign track_index[lane] = index_q;
    assign track_count[lane] = count_q;
  end

  assign cone_keep = cone_keep_s3_q;
  assign cone_active = cone_active_s3_q;
  assign cone_update = cone_update_s3_q;
  assign cone_closed = cone_closed_s3_q;
  assign track_xid = track_xid_s3_q;
  assign track_active = track_active_s3_q;
  assign track_closed = track_closed_s3_q;

endmodule
