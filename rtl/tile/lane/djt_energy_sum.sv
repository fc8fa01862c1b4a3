// Sum of the 16 cell energies of a cone, over two register stages
module djt_energy_sum
  import djt_pkg::*;
(
  input  logic [1:0] stage_clk,
  input  logic [ENERGY_W-1:0] energy [CONE_CELLS],
  output logic [SUM_W-1:0] sum
);

  localparam int GROUPS = CONE_CELLS / 4;
  localparam int GROUP_W = ENERGY_W + 2;

  logic [GROUP_W-1:0] group_sum [GROUPS];
  logic [GROUP_W-1:0] group_sum_q [GROUPS];
  logic [SUM_W-1:0] total;

  // Four cells a group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_sum[g] = GROUP_W'(energy[4*g]) + GROUP_W'(energy[4*g+1]) + GROUP_W'(energy[4*g+2]) + GROUP_W'(energy[4*g+3]);
  end

  always_ff @(posedge stage_clk[0]) begin
    group_sum_q <= group_sum;
  end

  // Group totals
  assign total = SUM_W'(group_sum_q[0]) + SUM_W'(group_sum_q[1]) + SUM_W'(group_sum_q[2]) + SUM_W'(group_sum_q[3]);

  always_ff @(posedge stage_clk[1]) begin
    sum <= total;
  end

endmodule
