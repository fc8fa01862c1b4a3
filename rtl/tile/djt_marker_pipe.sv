// Cone stream state delayed beside the lanes, so that it meets the lane outputs at the join.
// The kept bits run on the free clock; the closed crossing of each stage is clocked only
// when the stage before it has changed.
module djt_marker_pipe
  import djt_pkg::*;
#(
  parameter int STAGES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [LANES-1:0] in_keep,
  input  logic in_active,
  input  logic in_update,
  input  logic [XID_W-1:0] in_closed,

  output logic [LANES-1:0] keep_soon,
  output logic [LANES-1:0] keep,
  output logic active,
  output logic [XID_W-1:0] closed,
  output logic closed_changing
);

  logic [LANES-1:0] keep_q [STAGES+1];
  logic active_q [STAGES+1];
  logic update_q [STAGES];
  logic [XID_W-1:0] closed_stage [STAGES+1];

  assign keep_q[0] = in_keep;
  assign active_q[0] = in_active;
  assign update_q[0] = in_update;
  assign closed_stage[0] = in_closed;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic stage_clk;
    logic [XID_W-1:0] closed_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        keep_q[s] <= '0;
        active_q[s] <= 1'b0;
      end else begin
        keep_q[s] <= keep_q[s-1];
        active_q[s] <= active_q[s-1];
      end
    end

    if (s < STAGES) begin : g_update
      always_ff @(posedge clk) begin
        if (reset) begin
          update_q[s] <= 1'b1;
        end else begin
          update_q[s] <= update_q[s-1];
        end
      end
    end

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(update_q[s-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      closed_q <= closed_stage[s-1];
    end

    assign closed_stage[s] = closed_q;
  end

  assign keep_soon = keep_q[STAGES-1];
  assign keep = keep_q[STAGES];
  assign active = active_q[STAGES];
  assign closed = closed_stage[STAGES];
  assign closed_changing = update_q[STAGES-1];

endmodule
