// Multiplicities in force for the crossing being merged. Committed images wait
// in a small queue with the crossing they apply from. When the merger starts a
// crossing at or after the apply crossing of the oldest waiting image, that
// image takes over, one cycle later, and stays until the next one does.
module djt_output_multiplicity
  import djt_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic gate_force,

  // Committed images
  input  logic apply_valid,
  input  logic [XID_W-1:0] apply_xid,
  input  logic [SETS*10-1:0] image,

  // Crossing being merged (merge stage 1), and the step after it
  input  logic check_valid,
  input  logic [XID_W-1:0] check_xid,
  input  logic decide_valid,

  output logic [SETS*10-1:0] multiplicity
);

  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam logic [SETS*10-1:0] RESET_IMAGE = {SETS{10'd1}};
  localparam logic signed [XID_W:0] HALF_ORBIT = (XID_W + 1)'(XID_WRAP / 2);

  logic [LEVEL_W-1:0] level_q;
  logic apply_valid_q;
  logic [XID_W-1:0] apply_xid_q;
  logic [SETS*10-1:0] image_q;
  logic apply_clk;
  logic [XID_W-1:0] waiting_xid_q [DEPTH];
  logic [SETS*10-1:0] waiting_image_q [DEPTH];
  logic head_valid_q;
  logic signed [XID_W:0] lead_q;
  logic head_before;
  logic take;
  logic insert;
  logic [LEVEL_W-1:0] insert_place;
  logic waiting_clk;
  logic check_clk;
  logic current_clk;

  // The check runs over two cycles. In the first, lead = apply - merged crossing;
  // in the second, the merged crossing is before the apply crossing when the
  // lead lies in 1 to 1781, or below -1782 once the orbit has wrapped.
  djt_clock_gate u_check_gate (
    .clk(clk),
    .enable(check_valid),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    head_valid_q <= level_q != '0;
    lead_q <= $signed({1'b0, waiting_xid_q[0]}) - $signed({1'b0, check_xid});
  end

  assign head_before = (lead_q > 0 && lead_q < HALF_ORBIT) || (lead_q < -HALF_ORBIT);
  assign take = decide_valid & head_valid_q & ~head_before;

  // Committed images are registered first, because they come from the far register block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid_q <= 1'b0;
    end else begin
      apply_valid_q <= apply_valid;
    end
  end

  djt_clock_gate u_apply_gate (
    .clk(clk),
    .enable(apply_valid),
    .test_enable(scan_en),
    .gated_clk(apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_xid_q <= apply_xid;
    image_q <= image;
  end

  // Waiting images
  assign insert = apply_valid_q & ((level_q != LEVEL_W'(DEPTH)) | take);
  assign insert_place = level_q - LEVEL_W'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= '0;
    end else begin
      level_q <= level_q + LEVEL_W'(insert) - LEVEL_W'(take);
    end
  end

  djt_clock_gate u_waiting_gate (
    .clk(clk),
    .enable(apply_valid_q | decide_valid),
    .test_enable(scan_en),
    .gated_clk(waiting_clk)
  );

  for (genvar k = 0; k < DEPTH; k++) begin : g_waiting
    always_ff @(posedge waiting_clk) begin
      if (insert && insert_place == LEVEL_W'(k)) begin
        waiting_xid_q[k] <= apply_xid_q;
        waiting_image_q[k] <= image_q;
      end else if (take && k + 1 < DEPTH) begin
        waiting_xid_q[k] <= waiting_xid_q[(k+1)%DEPTH];
        waiting_image_q[k] <= waiting_image_q[(k+1)%DEPTH];
      end
    end
  end

  // Image in force, which starts at the registers' reset value of 1 for every set
  djt_clock_gate u_current_gate (
    .clk(clk),
    .enable(decide_valid | gate_force),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (!rst_n) begin
      multiplicity <= RESET_IMAGE;
    end else if (take) begin
      multiplicity <= waiting_image_q[0];
    end
  end

endmodule
