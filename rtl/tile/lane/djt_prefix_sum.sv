// Running sums of the sorted energies over two register stages: sums within groups of
// four positions first, then each group adds the totals of the groups before it.
module djt_prefix_sum
  import djt_pkg::*;
(
  input  logic [1:0] stage_clk,
  input  logic [ENERGY_W-1:0] energy [CONE_CELLS],
  output logic [SUM_W-1:0] prefix [CONE_CELLS]
);

  localparam int GROUPS = CONE_CELLS / 4;
  localparam int GROUP_W = ENERGY_W + 2;

  logic [GROUP_W-1:0] local_sum [CONE_CELLS];
  logic [GROUP_W-1:0] local_sum_q [CONE_CELLS];
  logic [SUM_W-1:0] offset [GROUPS];
  logic [SUM_W-1:0] running [CONE_CELLS];

  // Sums within each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign local_sum[4*g] = GROUP_W'(energy[4*g]);
    assign local_sum[4*g+1] = GROUP_W'(energy[4*g]) + GROUP_W'(energy[4*g+1]);
    assign local_sum[4*g+2] = GROUP_W'(energy[4*g]) + GROUP_W'(energy[4*g+1]) + GROUP_W'(energy[4*g+2]);
    assign local_sum[4*g+3] = GROUP_W'(energy[4*g]) + GROUP_W'(energy[4*g+1]) + GROUP_W'(energy[4*g+2]) + GROUP_W'(energy[4*g+3]);
  end

  always_ff @(posedge stage_clk[0]) begin
    local_sum_q <= local_sum;
  end

  // Totals of the earlier groups
  assign offset[0] = '0;
  assign offset[1] = SUM_W'(local_sum_q[3]);
  assign offset[2] = SUM_W'(local_sum_q[3]) + SUM_W'(local_sum_q[7]);
  assign offset[3] = SUM_W'(local_sum_q[3]) + SUM_W'(local_sum_q[7]) + SUM_W'(local_sum_q[11]);

  for (genvar x = 0; x < CONE_CELLS; x++) begin : g_position
    assign running[x] = offset[x/4] + SUM_W'(local_sum_q[x]);
  end

  always_ff @(posedge stage_clk[1]) begin
    prefix <= running;
  end

endmodule
