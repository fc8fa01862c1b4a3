// Cone feeder of one edge, one register stage right behind the pins.
// Each lane's clock gate is enabled by the lane's raw valid pin, so the gates sit beside the
// pins and an idle lane sees no clock edge. The valid bits, the crossing ID and the end marker
// run on the free clock, with one copy of the ID and marker for each tile of the edge and one
// for the stream tap that the start, commit and merger logic watch.
module djt_cone_feeder
  import djt_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // Edge pins
  input  logic [EDGE_LANES-1:0] cone_valid,
  input  logic [EDGE_LANES*INDEX_W-1:0] cone_index,
  input  logic [EDGE_LANES*LANE_CELLS_W-1:0] cone_cells,
  input  logic [XID_W-1:0] cone_xid,
  input  logic cone_last,

  // To the tiles of the edge, LANES lanes a tile
  output logic [EDGE_LANES-1:0] lane_valid,
  output logic [EDGE_LANES*INDEX_W-1:0] lane_index,
  output logic [EDGE_LANES*LANE_CELLS_W-1:0] lane_cells,
  output logic [EDGE_LANES/LANES*XID_W-1:0] tile_xid,
  output logic [EDGE_LANES/LANES-1:0] tile_last,

  // Stream tap
  output logic stream_shown,
  output logic [XID_W-1:0] stream_xid,
  output logic [EDGE_LANES/LANES-1:0] tile_shown
);

  // Lane words
  for (genvar lane = 0; lane < EDGE_LANES; lane++) begin : g_lane
    logic lane_clk;
    logic [INDEX_W-1:0] index_q;
    logic [LANE_CELLS_W-1:0] cells_q;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(cone_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      index_q <= cone_index[lane*INDEX_W +: INDEX_W];
      cells_q <= cone_cells[lane*LANE_CELLS_W +: LANE_CELLS_W];
    end

    assign lane_index[lane*INDEX_W +: INDEX_W] = index_q;
    assign lane_cells[lane*LANE_CELLS_W +: LANE_CELLS_W] = cells_q;
  end

  always_ff @(posedge clk) begin
    lane_valid <= cone_valid;
  end

  // Crossing ID and marker, a copy for each tile
  for (genvar tile = 0; tile < EDGE_LANES / LANES; tile++) begin : g_tile
    logic [XID_W-1:0] xid_q;
    logic last_q;

    always_ff @(posedge clk) begin
      xid_q <= cone_xid;
      last_q <= cone_last;
    end

    assign tile_xid[tile*XID_W +: XID_W] = xid_q;
    assign tile_last[tile] = last_q;
  end

  // Stream tap, one cycle behind the lane registers, because the valid pins
  // are spread along the whole edge
  logic tap_last_q;
  logic [XID_W-1:0] tap_xid_q;

  always_ff @(posedge clk) begin
    tap_last_q <= cone_last;
    tap_xid_q <= cone_xid;
    stream_shown <= (|lane_valid) | tap_last_q;
    stream_xid <= tap_xid_q;
  end

  // Whether each tile's lanes or the marker showed stream_xid
  for (genvar tile = 0; tile < EDGE_LANES / LANES; tile++) begin : g_tap
    always_ff @(posedge clk) begin
      tile_shown[tile] <= (|lane_valid[tile*LANES +: LANES]) | tap_last_q;
    end
  end

endmodule
