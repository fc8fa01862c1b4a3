// Readout buffer: one SRAM a tile, holding 512 crossings as 256 words of two.
// Crossings are numbered from F in merge order. The even one of a pair waits in
// the staging register until the odd one is merged, then every tile's word is
// written at address seq[8:1] as {odd, even}. A read waits one cycle when it
// meets a write; its data go into the read buffer in the cycle after the read.
module djt_output_buffer
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic gate_force,

  // Crossing words from the merger
  input  logic capture_load,
  input  logic capture_valid,
  input  logic [XID_W-1:0] capture_xid,
  input  logic [TILES*TILE_SLOTS*CAND_W-1:0] capture_words,

  // Newest merged crossing, its number and the crossings merged since the reset (up to 512)
  output logic [XID_W-1:0] newest_xid,
  output logic [8:0] newest_seq,
  output logic [9:0] merged_total,

  // Read port
  input  logic read_request,
  input  logic [7:0] read_address,
  input  logic read_half,
  output logic write_busy,
  output logic [TILES*TILE_SLOTS*CAND_W-1:0] read_words
);

  localparam int HALF_W = TILE_SLOTS * CAND_W;

  // Write control
  logic [8:0] seq_q;
  logic [8:0] capture_seq_q;
  logic write_q;
  logic stage_q;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_q <= '0;
      write_q <= 1'b0;
      stage_q <= 1'b0;
    end else begin
      write_q <= capture_load & seq_q[0];
      stage_q <= capture_load & ~seq_q[0];
      if (capture_load) begin
        seq_q <= seq_q + 1'b1;
      end
    end
  end

  djt_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_seq_q <= seq_q;
  end

  assign write_busy = write_q;

  // Newest crossing, updated in the cycle that writes or stages it
  logic newest_clk;

  djt_clock_gate u_newest_gate (
    .clk(clk),
    .enable(capture_valid | gate_force),
    .test_enable(scan_en),
    .gated_clk(newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    if (!rst_n) begin
      newest_xid <= '0;
      newest_seq <= '0;
      merged_total <= '0;
    end else if (capture_valid) begin
      newest_xid <= capture_xid;
      newest_seq <= capture_seq_q;
      if (merged_total != 10'd512) begin
        merged_total <= merged_total + 1'b1;
      end
    end
  end

  // Staging register of the even crossing
  logic [TILES*HALF_W-1:0] staging_q;
  logic staging_clk;

  djt_clock_gate u_staging_gate (
    .clk(clk),
    .enable(stage_q),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_q <= capture_words;
  end

  // Memories
  logic read_issue;
  logic read_issued_q;
  logic read_half_q;
  logic [7:0] address;
  logic [TILES*2*HALF_W-1:0] read_data;

  assign read_issue = read_request & ~write_q;
  assign address = write_q ? capture_seq_q[8:1] : read_address;

  for (genvar t = 0; t < TILES; t++) begin : g_memory
    djt_sram u_sram (
      .clk(clk),
      .enable(write_q | read_issue),
      .write_enable(write_q),
      .address(address),
      .write_data({capture_words[t*HALF_W +: HALF_W], staging_q[t*HALF_W +: HALF_W]}),
      .read_data(read_data[t*2*HALF_W +: 2*HALF_W])
    );
  end

  // Read buffer
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= read_issue;
    end
    if (read_issue) begin
      read_half_q <= read_half;
    end
  end

  djt_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issued_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_read
    always_ff @(posedge read_clk) begin
      read_words[t*HALF_W +: HALF_W] <= read_half_q ? read_data[t*2*HALF_W+HALF_W +: HALF_W]
                                                    : read_data[t*2*HALF_W +: HALF_W];
    end
  end

endmodule
