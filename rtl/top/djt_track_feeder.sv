// Track feeder: an input register at the west pins, then two stages along the north and south
// strips to the tiles. Words are grouped by tile (LANES lanes), and each group's stage is gated
// by the valid of the words entering it. Valid bits, crossing ID and marker run on the free clock,
// with one ID copy for each strip in the middle stage and one for each tile in the last.
module djt_track_feeder
  import djt_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // West pins
  input  logic [TRACK_LANES-1:0] trk_valid,
  input  logic [TRACK_LANES*INDEX_W-1:0] trk_index,
  input  logic [TRACK_LANES*TRACK_W-1:0] trk_count,
  input  logic [XID_W-1:0] trk_xid,
  input  logic trk_last,

  // To the tiles, LANES lanes a tile
  output logic [TRACK_LANES-1:0] lane_valid,
  output logic [TRACK_LANES*INDEX_W-1:0] lane_index,
  output logic [TRACK_LANES*TRACK_W-1:0] lane_count,
  output logic [TILES*XID_W-1:0] tile_xid,
  output logic [TILES-1:0] tile_last,

  // Stream tap
  output logic stream_shown,
  output logic [XID_W-1:0] stream_xid,
  output logic [TILES-1:0] tile_shown
);

  localparam int WORD_W = INDEX_W + TRACK_W;
  localparam int GROUP_W = LANES * WORD_W;
  localparam int STRIPS = 2;
  localparam int STRIP_TILES = TILES / STRIPS;

  logic [TRACK_LANES-1:0] valid0_q;
  logic [TRACK_LANES-1:0] valid1_q;
  logic [TRACK_LANES-1:0] valid2_q;
  logic [XID_W-1:0] xid0_q;
  logic last0_q;
  logic [XID_W-1:0] tap_xid_q;
  logic [STRIPS*XID_W-1:0] xid1;
  logic [STRIPS-1:0] last1;
  logic [TILES*XID_W-1:0] xid2;
  logic [TILES-1:0] last2;

  // Valid bits and framing
  always_ff @(posedge clk) begin
    valid0_q <= trk_valid;
    valid1_q <= valid0_q;
    valid2_q <= valid1_q;
    xid0_q <= trk_xid;
    last0_q <= trk_last;
    stream_shown <= (|valid0_q) | last0_q;
    tap_xid_q <= xid0_q;
  end

  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_strip
    logic [XID_W-1:0] xid_q;
    logic last_q;

    always_ff @(posedge clk) begin
      xid_q <= xid0_q;
      last_q <= last0_q;
    end

    assign xid1[strip*XID_W +: XID_W] = xid_q;
    assign last1[strip] = last_q;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_framing
    logic [XID_W-1:0] xid_q;
    logic last_q;

    always_ff @(posedge clk) begin
      xid_q <= xid1[(tile/STRIP_TILES)*XID_W +: XID_W];
      last_q <= last1[tile/STRIP_TILES];
    end

    assign xid2[tile*XID_W +: XID_W] = xid_q;
    assign last2[tile] = last_q;
  end

  assign lane_valid = valid2_q;
  assign tile_xid = xid2;
  assign tile_last = last2;
  // Stream tap, one cycle behind the input register, because the valid pins
  // are spread along the west edge
  assign stream_xid = tap_xid_q;

  // Whether each tile's lanes or the marker showed stream_xid
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tap
    always_ff @(posedge clk) begin
      tile_shown[tile] <= (|valid0_q[tile*LANES +: LANES]) | last0_q;
    end
  end

  // Words, one group of LANES lanes for each tile
  for (genvar tile = 0; tile < TILES; tile++) begin : g_group
    logic [GROUP_W-1:0] pin_word;
    logic [GROUP_W-1:0] word0_q;
    logic [GROUP_W-1:0] word1_q;
    logic [GROUP_W-1:0] word2_q;
    logic clk0;
    logic clk1;
    logic clk2;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int K = tile * LANES + lane;
      assign pin_word[lane*WORD_W +: WORD_W] = {trk_index[K*INDEX_W +: INDEX_W], trk_count[K*TRACK_W +: TRACK_W]};
      assign lane_index[K*INDEX_W +: INDEX_W] = word2_q[lane*WORD_W+TRACK_W +: INDEX_W];
      assign lane_count[K*TRACK_W +: TRACK_W] = word2_q[lane*WORD_W +: TRACK_W];
    end

    // Input register, gated by the raw valid pins
    djt_clock_gate u_gate0 (
      .clk(clk),
      .enable(|trk_valid[tile*LANES +: LANES]),
      .test_enable(scan_en),
      .gated_clk(clk0)
    );

    always_ff @(posedge clk0) begin
      word0_q <= pin_word;
    end

    // Strip stage
    djt_clock_gate u_gate1 (
      .clk(clk),
      .enable(|valid0_q[tile*LANES +: LANES]),
      .test_enable(scan_en),
      .gated_clk(clk1)
    );

    always_ff @(posedge clk1) begin
      word1_q <= word0_q;
    end

    // Tile stage
    djt_clock_gate u_gate2 (
      .clk(clk),
      .enable(|valid1_q[tile*LANES +: LANES]),
      .test_enable(scan_en),
      .gated_clk(clk2)
    );

    always_ff @(posedge clk2) begin
      word2_q <= word1_q;
    end
  end

endmodule
