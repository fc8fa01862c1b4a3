// Late fraction floor(16 L / S) by a five-step restoring divider, one quotient bit a
// register stage, most significant first. L never exceeds S, so the first step only
// asks whether L equals S (fraction 16) and every later remainder stays below S.
// The divisor travels with the remainder, and S = 0 gives a fraction of 0.
module djt_fraction_divider
  import djt_pkg::*;
(
  input  logic [4:0] stage_clk,
  input  logic [SUM_W-1:0] in_late,
  input  logic [SUM_W-1:0] in_total,
  output logic [FRACTION_W-1:0] out_fraction,
  output logic [SUM_W-1:0] out_total
);

  localparam int STEPS = FRACTION_W;

  for (genvar s = 0; s < STEPS; s++) begin : g_step
    logic [SUM_W-1:0] partial;
    logic [SUM_W-1:0] divisor;
    logic [SUM_W+1:0] difference;
    logic quotient_bit;
    logic [s:0] quotient;
    logic [SUM_W-1:0] divisor_q;
    logic [s:0] quotient_q;

    // Step inputs: the first step takes L unshifted
    if (s == 0) begin : g_first
      assign partial = in_late;
      assign divisor = in_total;
      assign difference = {2'b00, partial} - {2'b00, divisor};
    end else begin : g_next
      assign partial = g_step[s-1].g_remainder.remainder_q;
      assign divisor = g_step[s-1].divisor_q;
      assign difference = {1'b0, partial, 1'b0} - {2'b00, divisor};
    end

    // Quotient bit, set when the difference stays positive
    assign quotient_bit = !difference[SUM_W+1];
    if (s == 0) begin : g_first_bit
      assign quotient = quotient_bit;
    end else if (s == STEPS - 1) begin : g_last_bit
      // Every step of 0 / 0 sets its bit, so the last step clears the quotient
      assign quotient = (divisor == '0) ? '0 : {g_step[s-1].quotient_q, quotient_bit};
    end else begin : g_inner_bit
      assign quotient = {g_step[s-1].quotient_q, quotient_bit};
    end

    always_ff @(posedge stage_clk[s]) begin
      divisor_q <= divisor;
      quotient_q <= quotient;
    end

    // Restored remainder, not needed after the last step
    if (s < STEPS - 1) begin : g_remainder
      logic [SUM_W-1:0] remainder;
      logic [SUM_W-1:0] remainder_q;

      if (s == 0) begin : g_first_restore
        assign remainder = quotient_bit ? difference[SUM_W-1:0] : partial;
      end else begin : g_next_restore
        assign remainder = quotient_bit ? difference[SUM_W-1:0] : {partial[SUM_W-2:0], 1'b0};
      end

      always_ff @(posedge stage_clk[s]) begin
        remainder_q <= remainder;
      end
    end
  end

  assign out_fraction = g_step[STEPS-1].quotient_q;
  assign out_total = g_step[STEPS-1].divisor_q;

endmodule
