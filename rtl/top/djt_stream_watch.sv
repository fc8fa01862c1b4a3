// Stream watch at the feeders' taps (north cones, south cones, tracks). It keeps the newest
// crossing each stream has shown, picks the newest of the three modulo the orbit, and offers
// that crossing plus two for the start and for a commit. For a commit it also tells when every
// stream has shown the commit's crossing or a later one and the merger has taken every tile's
// result of the crossing before it.
//
// For each tile it keeps the newest crossing that the tile's own lanes or the markers have shown
// on its cone edge and on the track stream, as the tile sees them. When neither has reached the
// merger's next crossing H while some stream has shown H + 2, the tile has seen nothing of H and,
// with the streams at most 16 cycles apart and crossings 34 cycles apart on a stream, never
// will, so its result of H is empty and the merger may take it ahead of the tile.
module djt_stream_watch
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic released,

  // Taps: a word or a marker of crossing stream_xid was on the stream's pins
  input  logic [2:0] stream_shown,
  input  logic [3*XID_W-1:0] stream_xid,

  // Taps of each stream's lane valids and marker, a cycle after the feeders' first stage, in
  // step with stream_xid: north lanes 0 to 7, south lanes 0 to 7, then track lanes 0 to 15
  input  logic [2*EDGE_LANES-1:0] cone_lane_valid,
  input  logic [TRACK_LANES-1:0] track_lane_valid,
  input  logic [2:0] stream_last,

  // Merger's next crossing, and the tiles whose result of it is known to be empty
  input  logic merge_started,
  input  logic [XID_W-1:0] merge_xid,
  output logic [TILES-1:0] blind,

  // Newest crossing started on any stream, plus two
  output logic all_seen,
  output logic [XID_W-1:0] newest_plus_two,

  // Commit crossing
  input  logic target_arm,
  input  logic [XID_W-1:0] target_xid,
  output logic target_reached
);

  localparam logic [XID_W-1:0] TWO = XID_W'(2);
  localparam logic [XID_W-1:0] HALF_ORBIT = XID_W'(XID_WRAP / 2);

  logic [2:0] seen;
  logic [2:0] reached;
  logic [XID_W-1:0] latest [3];
  logic [XID_W-1:0] latest_plus_two [3];
  logic all_seen_q;
  logic [XID_W-1:0] newest_plus_two_q;
  logic target_reached_q;
  logic newest_first;
  logic newest_second;
  logic [XID_W-1:0] window_end_q;
  logic window_wraps_q;

  // A crossing has reached the target when it lies in the half orbit from the target on,
  // target + 1782 included, which is where xid_before(crossing, target) is false. The window's
  // end is worked out once when the target is armed, so that each stream needs two compares.
  always_ff @(posedge clk) begin
    if (target_arm) begin
      window_end_q <= xid_add(target_xid, HALF_ORBIT);
      window_wraps_q <= (XID_W+1)'(target_xid) + (XID_W+1)'(HALF_ORBIT) >= (XID_W+1)'(XID_WRAP);
    end
  end

  // Newest crossing of each stream
  for (genvar stream = 0; stream < 3; stream++) begin : g_stream
    logic stream_clk;
    logic [XID_W-1:0] xid;
    logic [XID_W-1:0] latest_q;
    logic [XID_W-1:0] latest_plus_two_q;
    logic seen_q;
    logic reached_q;
    logic in_window;

    assign xid = stream_xid[stream*XID_W +: XID_W];
    assign in_window = window_wraps_q ? (xid >= target_xid || xid <= window_end_q)
                                      : (xid >= target_xid && xid <= window_end_q);

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(stream_shown[stream]),
      .test_enable(scan_en),
      .gated_clk(stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      latest_q <= xid;
      latest_plus_two_q <= xid_add(xid, TWO);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen_q <= 1'b0;
        reached_q <= 1'b0;
      end else begin
        if (released & stream_shown[stream]) begin
          seen_q <= 1'b1;
        end
        if (target_arm) begin
          reached_q <= 1'b0;
        end else if (stream_shown[stream] & in_window) begin
          reached_q <= 1'b1;
        end
      end
    end

    assign latest[stream] = latest_q;
    assign latest_plus_two[stream] = latest_plus_two_q;
    assign seen[stream] = seen_q;
    assign reached[stream] = reached_q;
  end

  // Newest of the three. Streams are at most 16 cycles apart, so the three crossings lie
  // within one or two of each other and the compare modulo the orbit is a total order.
  assign newest_first = ~xid_before(latest[0], latest[1]) & ~xid_before(latest[0], latest[2]);
  assign newest_second = ~xid_before(latest[1], latest[2]);

  // The merger has taken every tile's result of the crossing before the target once its next
  // crossing is the target. It steps by one, so it meets the target on the way.
  logic [XID_W-1:0] merge_xid_q;
  logic merge_started_q;
  logic merged_q;

  always_ff @(posedge clk) begin
    merge_xid_q <= merge_xid;
    if (!rst_n) begin
      merge_started_q <= 1'b0;
      merged_q <= 1'b0;
    end else begin
      merge_started_q <= merge_started;
      if (target_arm) begin
        merged_q <= 1'b0;
      end else if (merge_started_q && (merge_xid_q == target_xid)) begin
        merged_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_seen_q <= 1'b0;
      target_reached_q <= 1'b0;
    end else begin
      all_seen_q <= &seen;
      target_reached_q <= ~target_arm & (&reached) & merged_q;
    end
    if (newest_first) begin
      newest_plus_two_q <= latest_plus_two[0];
    end else if (newest_second) begin
      newest_plus_two_q <= latest_plus_two[1];
    end else begin
      newest_plus_two_q <= latest_plus_two[2];
    end
  end

  // Newest crossing each tile has seen on its cone edge and on the track stream
  logic [2*EDGE_LANES-1:0] cone_valid_q;
  logic [TRACK_LANES-1:0] track_valid_q;
  logic [XID_W-1:0] merge_plus_two;
  logic merge_later_shown;
  logic [TILES-1:0] blind_q;

  always_ff @(posedge clk) begin
    cone_valid_q <= cone_lane_valid;
    track_valid_q <= track_lane_valid;
  end

  // Some stream has shown H + 2: newest + 2 is not before H + 4
  assign merge_plus_two = xid_add(merge_xid_q, XID_W'(4));
  assign merge_later_shown = ~xid_before(newest_plus_two_q, merge_plus_two);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int EDGE = tile / (TILES / 2);
    logic cone_shown;
    logic track_shown;
    logic [XID_W-1:0] cone_seen_q;
    logic [XID_W-1:0] track_seen_q;

    assign cone_shown = (|cone_valid_q[tile*LANES +: LANES]) | stream_last[EDGE];
    assign track_shown = (|track_valid_q[tile*LANES +: LANES]) | stream_last[2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cone_seen_q <= '0;
        track_seen_q <= '0;
      end else begin
        if (cone_shown) begin
          cone_seen_q <= stream_xid[EDGE*XID_W +: XID_W];
        end
        if (track_shown) begin
          track_seen_q <= stream_xid[2*XID_W +: XID_W];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blind_q[tile] <= 1'b0;
      end else begin
        blind_q[tile] <= merge_started_q & merge_later_shown & xid_before(cone_seen_q, merge_xid_q) &
                         xid_before(track_seen_q, merge_xid_q);
      end
    end
  end

  assign blind = blind_q;
  assign all_seen = all_seen_q;
  assign newest_plus_two = newest_plus_two_q;
  assign target_reached = target_reached_q;

endmodule
