// Reset synchronizer: asynchronous assertion, deassertion on the second clock edge.
// Both stages keep their asynchronous reset, so a reset reaches the ports in the
// cycle it is asserted. These two flops are the only ones outside the scan chains.
module djt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign sync_rst_n = sync_q;

endmodule
