// Threshold match of one lane against the four sets of the pair's bank
module djt_match
  import djt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Joined pair
  input  logic pair_valid,
  input  logic pair_bank,
  input  logic [INDEX_W-1:0] pair_index,
  input  logic [SUM_W-1:0] pair_sum,
  input  logic signed [TIME_W-1:0] pair_time,
  input  logic [FRACTION_W-1:0] pair_fraction,
  input  logic [TRACK_W-1:0] pair_count,
  input  logic [1:0] cone_drops [2],
  input  logic [TRACK_DROPS_W-1:0] track_drops [2],

  // Threshold sets of each bank
  input  set_cfg_t [SETS-1:0] bank_sets [2],

  // Bank touched in the next cycle
  output logic [1:0] touch_soon,

  // Candidate
  output logic cand_valid,
  output logic cand_bank,
  output logic [INDEX_W-1:0] cand_index,
  output logic [SUM_W-1:0] cand_sum,
  output logic signed [TIME_W-1:0] cand_time,
  output logic [SETS-1:0] cand_mask,
  output logic [1:0] cand_cone_drops [2],
  output logic [TRACK_DROPS_W-1:0] cand_track_drops [2]
);

  // Set tests
  set_cfg_t [SETS-1:0] sets;
  logic [CAND_ENERGY_W-1:0] energy;
  logic [3:0] prompt;
  logic [3:0] displaced;
  logic [SETS-1:0] mask;
  logic candidate;

  assign sets = bank_sets[pair_bank];
  assign energy = CAND_ENERGY_W'(pair_sum[SUM_W-1:1]) + CAND_ENERGY_W'(pair_sum[0]);
  assign prompt = pair_count[3:0];
  assign displaced = pair_count[7:4];

  always_comb begin
    for (int k = 0; k < SETS; k++) begin
      mask[k] = sets[k].enable &&
                (energy >= sets[k].energy_min) &&
                (pair_time >= sets[k].time_min) &&
                (pair_fraction >= sets[k].fraction_min) &&
                (displaced >= sets[k].displaced_min) &&
                !(sets[k].no_prompt && (prompt != 4'd0)) &&
                (pair_sum != '0);
    end
  end

  assign candidate = pair_valid && (mask != '0);

  // Valid, touch and drop counts on the free clock
  logic cand_valid_q;
  logic [1:0] cone_drops_q [2];
  logic [TRACK_DROPS_W-1:0] track_drops_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid_q <= 1'b0;
      cone_drops_q[0] <= '0;
      cone_drops_q[1] <= '0;
      track_drops_q[0] <= '0;
      track_drops_q[1] <= '0;
    end else begin
      cand_valid_q <= candidate;
      cone_drops_q <= cone_drops;
      track_drops_q <= track_drops;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_touch
    assign touch_soon[b] = (candidate && (pair_bank == b[0])) || (cone_drops[b] != '0) || (track_drops[b] != '0);
  end

  assign cand_valid = cand_valid_q;
  assign cand_cone_drops = cone_drops_q;
  assign cand_track_drops = track_drops_q;

  // Candidate fields, clocked by the pair's valid
  logic cand_clk;
  logic cand_bank_q;
  logic [INDEX_W-1:0] cand_index_q;
  logic [SUM_W-1:0] cand_sum_q;
  logic [TIME_W-1:0] cand_time_q;
  logic [SETS-1:0] cand_mask_q;

  djt_clock_gate u_gate (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clk(cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_bank_q <= pair_bank;
    cand_index_q <= pair_index;
    cand_sum_q <= pair_sum;
    cand_time_q <= pair_time;
    cand_mask_q <= mask;
  end

  assign cand_bank = cand_bank_q;
  assign cand_index = cand_index_q;
  assign cand_sum = cand_sum_q;
  assign cand_time = $signed(cand_time_q);
  assign cand_mask = cand_mask_q;

endmodule
