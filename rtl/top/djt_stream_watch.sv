// Stream watch at the feeders' taps (north cones, south cones, tracks). It keeps the newest
// crossing each stream has shown, picks the newest of the three modulo the orbit, and offers
// that crossing plus two for the start and for a commit. For a commit it also tells when every
// stream has shown the commit's crossing or a later one and the merger has taken every tile's
// result of the crossing before it.
//
// For each tile it also tells whether the tile's own lanes and the markers of its cone edge and
// the track stream have shown nothing of the merger's next crossing H or a later one. When some
// stream has shown H + 2 as well, nothing of H can still come, since the streams are at most 16
// cycles apart and start crossings 34 cycles apart, so the tile's result of H is empty and the
// merger may take it ahead of the tile.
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

  // Whether each tile's lanes or the marker showed stream_xid, north and south tiles, then tracks
  input  logic [TILES-1:0] cone_tile_shown,
  input  logic [TILES-1:0] track_tile_shown,

  // Start, a merge in the merger, and the tiles whose result of the merger's next crossing is
  // known to be empty
  input  logic start_valid,
  input  logic [XID_W-1:0] start_xid,
  input  logic merge_step,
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

  // The merger's next crossing H, counted here from F, one up a merge, so that only the merge
  // pulse crosses from the merger. H moves at the end of a cycle with merge_step_q. The merger
  // has taken every tile's result of the crossing before the target once H is the target, and H
  // steps by one, so it meets the target on the way.
  logic [XID_W-1:0] merge_xid_q;
  logic merge_started_q;
  logic merge_step_q;
  logic merged_q;

  always_ff @(posedge clk) begin
    if (start_valid) begin
      merge_xid_q <= start_xid;
    end else if (merge_step_q) begin
      merge_xid_q <= xid_add(merge_xid_q, XID_W'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_started_q <= 1'b0;
      merge_step_q <= 1'b0;
      merged_q <= 1'b0;
    end else begin
      merge_started_q <= merge_started_q | start_valid;
      merge_step_q <= merge_step;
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

  // How far each tile's newest crossing on its cone edge and on the track stream lies ahead of
  // the merger's next crossing H: 0 before H, 1 at H, and so on, 15 for 14 or more ahead or not
  // known. A step of H takes one off, and a new crossing on a tile's lanes or marker sets it anew,
  // from one distance a stream.
  localparam int LEAD_W = 4;
  localparam logic [LEAD_W-1:0] LEAD_FAR = '1;

  logic [XID_W-1:0] merge_plus_four;
  logic merge_later_shown;
  logic [LEAD_W-1:0] stream_lead [3];
  logic [TILES-1:0] blind_q;

  for (genvar stream = 0; stream < 3; stream++) begin : g_lead
    logic [XID_W-1:0] ahead;
    logic [XID_W-1:0] lead_after;

    assign ahead = xid_distance(stream_xid[stream*XID_W +: XID_W], merge_xid_q);
    assign lead_after = ahead + XID_W'(!merge_step_q);

    always_comb begin
      if (ahead >= XID_W'(XID_WRAP / 2)) begin
        stream_lead[stream] = '0;
      end else if (lead_after >= XID_W'(LEAD_FAR)) begin
        stream_lead[stream] = LEAD_FAR;
      end else begin
        stream_lead[stream] = LEAD_W'(lead_after);
      end
    end
  end

  // Some stream has shown H + 2: newest + 2 is not before H + 4
  assign merge_plus_four = xid_add(merge_xid_q, XID_W'(4));
  assign merge_later_shown = ~xid_before(newest_plus_two_q, merge_plus_four);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int EDGE = tile / (TILES / 2);
    logic [LEAD_W-1:0] cone_lead_q;
    logic [LEAD_W-1:0] track_lead_q;

    function automatic logic [LEAD_W-1:0] stepped(input logic [LEAD_W-1:0] lead);
      return (merge_step_q && (lead != '0) && (lead != LEAD_FAR)) ? lead - LEAD_W'(1) : lead;
    endfunction

    always_ff @(posedge clk) begin
      if (!rst_n || !merge_started_q) begin
        cone_lead_q <= LEAD_FAR;
        track_lead_q <= LEAD_FAR;
      end else begin
        cone_lead_q <= cone_tile_shown[tile] ? stream_lead[EDGE] : stepped(cone_lead_q);
        track_lead_q <= track_tile_shown[tile] ? stream_lead[2] : stepped(track_lead_q);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blind_q[tile] <= 1'b0;
      end else begin
        blind_q[tile] <= merge_started_q & merge_later_shown & (cone_lead_q == '0) & (track_lead_q == '0);
      end
    end
  end

  assign blind = blind_q;
  assign all_seen = all_seen_q;
  assign newest_plus_two = newest_plus_two_q;
  assign target_reached = target_reached_q;

endmodule
