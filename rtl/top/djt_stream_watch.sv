// Stream watch at the feeders' taps (north cones, south cones, tracks). It keeps the newest
// crossing each stream has shown, picks the newest of the three modulo the orbit, and offers
// that crossing plus two for the start and for a commit. For a commit it also tells when every
// stream has shown the commit's crossing or a later one.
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_seen_q <= 1'b0;
      target_reached_q <= 1'b0;
    end else begin
      all_seen_q <= &seen;
      target_reached_q <= ~target_arm & (&reached);
    end
    if (newest_first) begin
      newest_plus_two_q <= latest_plus_two[0];
    end else if (newest_second) begin
      newest_plus_two_q <= latest_plus_two[1];
    end else begin
      newest_plus_two_q <= latest_plus_two[2];
    end
  end

  assign all_seen = all_seen_q;
  assign newest_plus_two = newest_plus_two_q;
  assign target_reached = target_reached_q;

endmodule
