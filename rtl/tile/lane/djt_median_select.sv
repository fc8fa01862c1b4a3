// Median select over two register stages: flags the sorted positions whose running sum,
// doubled, reaches the cone total, then takes the time of the first flagged position.
// The running sums never decrease, so the flags form a thermometer code and the first
// one is where a flag is set and its lower neighbour's is not.
module djt_median_select
  import djt_pkg::*;
(
  input  logic [1:0] stage_clk,
  input  logic [SUM_W-1:0] prefix [CONE_CELLS],
  input  logic [TIME_W-1:0] sorted_time [CONE_CELLS],
  input  logic [SUM_W-1:0] total,
  output logic [TIME_W-1:0] median_time
);

  logic [CONE_CELLS-1:0] reached;
  logic [CONE_CELLS-1:0] reached_q;
  logic [TIME_W-1:0] time_q [CONE_CELLS];
  logic [CONE_CELLS-1:0] first;
  logic [TIME_W-1:0] selected;

  // Half of the total reached
  for (genvar x = 0; x < CONE_CELLS; x++) begin : g_reached
    assign reached[x] = {prefix[x], 1'b0} >= {1'b0, total};
  end

  always_ff @(posedge stage_clk[0]) begin
    reached_q <= reached;
    time_q <= sorted_time;
  end

  // First position reached, one-hot
  assign first = reached_q & ~{reached_q[CONE_CELLS-2:0], 1'b0};

  always_comb begin
    selected = '0;
    for (int x = 0; x < CONE_CELLS; x++) begin
      selected = selected | (time_q[x] & {TIME_W{first[x]}});
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    median_time <= selected;
  end

endmodule
