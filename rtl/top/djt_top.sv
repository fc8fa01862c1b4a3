// Delayed-jet trigger engine: feeders, eight tiles, merger, trigger formatter,
// readout buffer and the AXI4-Lite registers.
module djt_top
  import djt_pkg::*;
(
  // Clocks, resets and test
  input  logic clk,
  input  logic axi_aclk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // North cones
  input  logic [EDGE_LANES-1:0] cone_n_valid,
  input  logic [EDGE_LANES*INDEX_W-1:0] cone_n_index,
  input  logic [EDGE_LANES*LANE_CELLS_W-1:0] cone_n_cells,
  input  logic [XID_W-1:0] cone_n_xid,
  input  logic cone_n_last,

  // South cones
  input  logic [EDGE_LANES-1:0] cone_s_valid,
  input  logic [EDGE_LANES*INDEX_W-1:0] cone_s_index,
  input  logic [EDGE_LANES*LANE_CELLS_W-1:0] cone_s_cells,
  input  logic [XID_W-1:0] cone_s_xid,
  input  logic cone_s_last,

  // Track counts
  input  logic [TRACK_LANES-1:0] trk_valid,
  input  logic [TRACK_LANES*INDEX_W-1:0] trk_index,
  input  logic [TRACK_LANES*TRACK_W-1:0] trk_count,
  input  logic [XID_W-1:0] trk_xid,
  input  logic trk_last,

  // AXI4-Lite
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // Trigger stream
  output logic trig_valid,
  output logic trig_last,
  output logic [63:0] trig_data,

  // Level-1 accept
  input  logic l1a_valid,
  output logic l1a_ready,
  input  logic [XID_W-1:0] l1a_xid,

  // Readout
  output logic ro_valid,
  input  logic ro_ready,
  output logic ro_last,
  output logic [63:0] ro_data
);

endmodule
