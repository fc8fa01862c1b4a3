// Result path: two register stages for each tile, from the tile's result pins in its strip to
// the east logic band. Each stage is gated by the valid of the beat entering it; the valid bits
// run on the free clock.
module djt_result_path
  import djt_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // From the tiles
  input  logic [TILES-1:0] tile_valid,
  input  logic [TILES-1:0] tile_first,
  input  logic [TILES*RESULT_W-1:0] tile_data,

  // To the merger
  output logic [TILES-1:0] res_valid,
  output logic [TILES-1:0] res_first,
  output logic [TILES*RESULT_W-1:0] res_data
);

  logic [TILES-1:0] near_valid_q;
  logic [TILES-1:0] far_valid_q;

  always_ff @(posedge clk) begin
    near_valid_q <= tile_valid;
    far_valid_q <= near_valid_q;
  end

  assign res_valid = far_valid_q;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic near_clk;
    logic far_clk;
    logic near_first_q;
    logic far_first_q;
    logic [RESULT_W-1:0] near_data_q;
    logic [RESULT_W-1:0] far_data_q;

    // Stage beside the tile
    djt_clock_gate u_near_gate (
      .clk(clk),
      .enable(tile_valid[tile]),
      .test_enable(scan_en),
      .gated_clk(near_clk)
    );

    always_ff @(posedge near_clk) begin
      near_first_q <= tile_first[tile];
      near_data_q <= tile_data[tile*RESULT_W +: RESULT_W];
    end

    // Stage at the east end of the strip
    djt_clock_gate u_far_gate (
      .clk(clk),
      .enable(near_valid_q[tile]),
      .test_enable(scan_en),
      .gated_clk(far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_first_q <= near_first_q;
      far_data_q <= near_data_q;
    end

    assign res_first[tile] = far_first_q;
    assign res_data[tile*RESULT_W +: RESULT_W] = far_data_q;
  end

endmodule
