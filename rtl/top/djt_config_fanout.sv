// Configuration bus copies in the centre channel, one for each tile column (tiles c and c+4),
// and the start and multiplicity messages copied to the east logic band.
module djt_config_fanout
  import djt_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // From the sequencer
  input  logic cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_data,
  input  logic start_valid,
  input  logic [XID_W-1:0] start_xid,
  input  logic mult_apply_valid,
  input  logic [XID_W-1:0] mult_apply_xid,
  input  logic [SETS*10-1:0] mult_image,

  // Tile columns
  output logic [TILES/2-1:0] column_cfg_valid,
  output logic [TILES/2*CFG_ADDR_W-1:0] column_cfg_addr,
  output logic [TILES/2*CFG_DATA_W-1:0] column_cfg_data,

  // East logic band
  output logic east_start_valid,
  output logic [XID_W-1:0] east_start_xid,
  output logic east_mult_apply_valid,
  output logic [XID_W-1:0] east_mult_apply_xid,
  output logic [SETS*10-1:0] east_mult_image
);

  logic start_clk;
  logic mult_clk;

  // Column copies
  always_ff @(posedge clk) begin
    column_cfg_valid <= {(TILES/2){cfg_valid}};
  end

  for (genvar column = 0; column < TILES / 2; column++) begin : g_column
    logic column_clk;
    logic [CFG_ADDR_W-1:0] addr_q;
    logic [CFG_DATA_W-1:0] data_q;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(cfg_valid),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      addr_q <= cfg_addr;
      data_q <= cfg_data;
    end

    assign column_cfg_addr[column*CFG_ADDR_W +: CFG_ADDR_W] = addr_q;
    assign column_cfg_data[column*CFG_DATA_W +: CFG_DATA_W] = data_q;
  end

  // East copies
  always_ff @(posedge clk) begin
    east_start_valid <= start_valid;
    east_mult_apply_valid <= mult_apply_valid;
  end

  djt_clock_gate u_start_gate (
    .clk(clk),
    .enable(start_valid),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    east_start_xid <= start_xid;
  end

  djt_clock_gate u_mult_gate (
    .clk(clk),
    .enable(mult_apply_valid),
    .test_enable(scan_en),
    .gated_clk(mult_clk)
  );

  always_ff @(posedge mult_clk) begin
    east_mult_apply_xid <= mult_apply_xid;
    east_mult_image <= mult_image;
  end

endmodule
