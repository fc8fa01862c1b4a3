// Trigger tile: LANES cone lanes, the track join, the threshold match and the
// per-crossing sorter. Every input goes straight to a register or a clock gate,
// and every output comes straight from a register.
module djt_tile
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Scan
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,

  // Cone lanes
  input  logic [LANES-1:0] cone_valid,
  input  logic [LANES*INDEX_W-1:0] cone_index,
  input  logic [LANES*LANE_CELLS_W-1:0] cone_cells,
  input  logic [XID_W-1:0] cone_xid,
  input  logic cone_last,

  // Track lanes
  input  logic [LANES-1:0] trk_valid,
  input  logic [LANES*INDEX_W-1:0] trk_index,
  input  logic [LANES*TRACK_W-1:0] trk_count,
  input  logic [XID_W-1:0] trk_xid,
  input  logic trk_last,

  // Configuration broadcast
  input  logic cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_data,

  // Crossing result, two beats
  output logic res_valid,
  output logic res_first,
  output logic [RESULT_W-1:0] res_data
);

endmodule
