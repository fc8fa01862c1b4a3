// Simulation model of the kit's 256 x 256 SRAM macro, for the project's own simulator runs
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] memory [256];

  // A write replaces the word. The read port gives the word as it was before
  // the edge, also in a write cycle, and holds while the macro is not enabled.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
