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


  localparam int EDGE_TILES = TILES / 2;
  localparam int COLUMNS = TILES / 2;
  localparam int TILE_SCAN_CHAINS = TILES / 2 * TILE_CHAINS;

  // Resets
  logic core_rst_n;
  logic [COLUMNS-1:0] column_rst_n;
  logic output_rst_n;
  logic released;
  logic output_port_enable;
  logic axi_core_open;
  logic axi_rst_n;

  // Feeders
  logic [EDGE_LANES-1:0] north_valid;
  logic [EDGE_LANES*INDEX_W-1:0] north_index;
  logic [EDGE_LANES*LANE_CELLS_W-1:0] north_cells;
  logic [EDGE_TILES*XID_W-1:0] north_xid;
  logic [EDGE_TILES-1:0] north_last;
  logic [EDGE_LANES-1:0] south_valid;
  logic [EDGE_LANES*INDEX_W-1:0] south_index;
  logic [EDGE_LANES*LANE_CELLS_W-1:0] south_cells;
  logic [EDGE_TILES*XID_W-1:0] south_xid;
  logic [EDGE_TILES-1:0] south_last;
  logic [TRACK_LANES-1:0] track_valid;
  logic [TRACK_LANES*INDEX_W-1:0] track_index;
  logic [TRACK_LANES*TRACK_W-1:0] track_count;
  logic [TILES*XID_W-1:0] track_xid;
  logic [TILES-1:0] track_last;
  logic [2:0] stream_shown;
  logic [3*XID_W-1:0] stream_xid;
  logic [TILES-1:0] cone_tile_shown;
  logic [TILES-1:0] track_tile_shown;
  logic merge_step;
  logic [TILES-1:0] blind;

  // Tile ports
  logic [TILE_CHAINS-1:0] tile_scan_in [TILES];
  logic [TILE_CHAINS-1:0] tile_scan_out [TILES];
  logic [LANES-1:0] tile_cone_valid [TILES];
  logic [LANES*INDEX_W-1:0] tile_cone_index [TILES];
  logic [LANES*LANE_CELLS_W-1:0] tile_cone_cells [TILES];
  logic [XID_W-1:0] tile_cone_xid [TILES];
  logic tile_cone_last [TILES];
  logic [LANES-1:0] tile_trk_valid [TILES];
  logic [LANES*INDEX_W-1:0] tile_trk_index [TILES];
  logic [LANES*TRACK_W-1:0] tile_trk_count [TILES];
  logic [XID_W-1:0] tile_trk_xid [TILES];
  logic tile_trk_last [TILES];
  logic [TILES-1:0] tile_res_valid;
  logic [TILES-1:0] tile_res_first;
  logic [TILES*RESULT_W-1:0] tile_res_data;

  // Results to the merger
  logic [TILES-1:0] res_valid;
  logic [TILES-1:0] res_first;
  logic [TILES*RESULT_W-1:0] res_data;

  // Registers and configuration
  logic request;
  logic request_write;
  logic [9:0] request_word;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic [31:0] reply_data;
  logic reply_error;
  logic commit;
  logic commit_hold;
  logic reply_commit;
  logic [CFG_WORDS*CFG_DATA_W-1:0] tile_words;
  logic [SETS*10-1:0] mult_settings;
  logic [XID_W-1:0] first_xid;
  logic started;
  logic pending;
  logic [XID_W-1:0] apply_xid;
  logic all_seen;
  logic [XID_W-1:0] newest_plus_two;
  logic target_reached;
  logic target_arm;
  logic [XID_W-1:0] target_xid;
  logic cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_data;
  logic start_valid;
  logic [XID_W-1:0] start_xid;
  logic mult_apply_valid;
  logic [XID_W-1:0] mult_apply_xid;
  logic [SETS*10-1:0] mult_image;
  logic [COLUMNS-1:0] column_cfg_valid;
  logic [COLUMNS*CFG_ADDR_W-1:0] column_cfg_addr;
  logic [COLUMNS*CFG_DATA_W-1:0] column_cfg_data;
  logic east_start_valid;
  logic [XID_W-1:0] east_start_xid;
  logic east_mult_apply_valid;
  logic [XID_W-1:0] east_mult_apply_xid;
  logic [SETS*10-1:0] east_mult_image;

  // Closed crossings from the merger
  logic closed_valid;
  logic [XID_W-1:0] closed_xid;
  logic closed_missing_north;
  logic closed_missing_south;
  logic closed_missing_track;
  logic [10:0] closed_unmatched_cones;
  logic [10:0] closed_unmatched_tracks;
  logic [10:0] closed_stale;

  // Reset block
  djt_top_reset u_reset (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .core_rst_n(core_rst_n),
    .column_rst_n(column_rst_n),
    .output_rst_n(output_rst_n),
    .released(released),
    .output_port_enable(output_port_enable),
    .axi_core_open(axi_core_open),
    .axi_rst_n(axi_rst_n)
  );

  // Cone feeders
  djt_cone_feeder u_feeder_north (
    .clk(clk),
    .scan_en(scan_en),
    .cone_valid(cone_n_valid),
    .cone_index(cone_n_index),
    .cone_cells(cone_n_cells),
    .cone_xid(cone_n_xid),
    .cone_last(cone_n_last),
    .lane_valid(north_valid),
    .lane_index(north_index),
    .lane_cells(north_cells),
    .tile_xid(north_xid),
    .tile_last(north_last),
    .stream_shown(stream_shown[0]),
    .stream_xid(stream_xid[0*XID_W +: XID_W]),
    .tile_shown(cone_tile_shown[0 +: EDGE_TILES])
  );

  djt_cone_feeder u_feeder_south (
    .clk(clk),
    .scan_en(scan_en),
    .cone_valid(cone_s_valid),
    .cone_index(cone_s_index),
    .cone_cells(cone_s_cells),
    .cone_xid(cone_s_xid),
    .cone_last(cone_s_last),
    .lane_valid(south_valid),
    .lane_index(south_index),
    .lane_cells(south_cells),
    .tile_xid(south_xid),
    .tile_last(south_last),
    .stream_shown(stream_shown[1]),
    .stream_xid(stream_xid[1*XID_W +: XID_W]),
    .tile_shown(cone_tile_shown[EDGE_TILES +: EDGE_TILES])
  );

  // Track feeder
  djt_track_feeder u_track_feeder (
    .clk(clk),
    .scan_en(scan_en),
    .trk_valid(trk_valid),
    .trk_index(trk_index),
    .trk_count(trk_count),
    .trk_xid(trk_xid),
    .trk_last(trk_last),
    .lane_valid(track_valid),
    .lane_index(track_index),
    .lane_count(track_count),
    .tile_xid(track_xid),
    .tile_last(track_last),
    .stream_shown(stream_shown[2]),
    .stream_xid(stream_xid[2*XID_W +: XID_W]),
    .tile_shown(track_tile_shown)
  );

  // Lanes to tiles: north lanes to tiles 0 to 3, south lanes to tiles 4 to 7, and track lanes
  // 2t and 2t+1 to tile t
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_lanes
    localparam int EDGE_TILE = tile % EDGE_TILES;

    if (tile < EDGE_TILES) begin : g_north
      assign tile_cone_valid[tile] = north_valid[EDGE_TILE*LANES +: LANES];
      assign tile_cone_index[tile] = north_index[EDGE_TILE*LANES*INDEX_W +: LANES*INDEX_W];
      assign tile_cone_cells[tile] = north_cells[EDGE_TILE*LANES*LANE_CELLS_W +: LANES*LANE_CELLS_W];
      assign tile_cone_xid[tile] = north_xid[EDGE_TILE*XID_W +: XID_W];
      assign tile_cone_last[tile] = north_last[EDGE_TILE];
    end else begin : g_south
      assign tile_cone_valid[tile] = south_valid[EDGE_TILE*LANES +: LANES];
      assign tile_cone_index[tile] = south_index[EDGE_TILE*LANES*INDEX_W +: LANES*INDEX_W];
      assign tile_cone_cells[tile] = south_cells[EDGE_TILE*LANES*LANE_CELLS_W +: LANES*LANE_CELLS_W];
      assign tile_cone_xid[tile] = south_xid[EDGE_TILE*XID_W +: XID_W];
      assign tile_cone_last[tile] = south_last[EDGE_TILE];
    end

    assign tile_trk_valid[tile] = track_valid[tile*LANES +: LANES];
    assign tile_trk_index[tile] = track_index[tile*LANES*INDEX_W +: LANES*INDEX_W];
    assign tile_trk_count[tile] = track_count[tile*LANES*TRACK_W +: LANES*TRACK_W];
    assign tile_trk_xid[tile] = track_xid[tile*XID_W +: XID_W];
    assign tile_trk_last[tile] = track_last[tile];
  end

  // Scan: chain c of pair p enters tile 2p, passes to tile 2p+1 and leaves as chain 4p+c.
  // The top's own chains are stitched in the layout.
  for (genvar pair = 0; pair < TILES / 2; pair++) begin : g_scan_pair
    assign tile_scan_in[2*pair] = scan_in[pair*TILE_CHAINS +: TILE_CHAINS];
    assign tile_scan_in[2*pair+1] = tile_scan_out[2*pair];
    assign scan_out[pair*TILE_CHAINS +: TILE_CHAINS] = tile_scan_out[2*pair+1];
  end

  assign scan_out[TOP_CHAINS-1:TILE_SCAN_CHAINS] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_CHAINS-TILE_SCAN_CHAINS-1:0] unused_scan_in;
  assign unused_scan_in = scan_in[TOP_CHAINS-1:TILE_SCAN_CHAINS];
  // verilator lint_on UNUSEDSIGNAL

  // Tiles
  djt_tile u_tile0 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0]),
    .cone_valid(tile_cone_valid[0]),
    .cone_index(tile_cone_index[0]),
    .cone_cells(tile_cone_cells[0]),
    .cone_xid(tile_cone_xid[0]),
    .cone_last(tile_cone_last[0]),
    .trk_valid(tile_trk_valid[0]),
    .trk_index(tile_trk_index[0]),
    .trk_count(tile_trk_count[0]),
    .trk_xid(tile_trk_xid[0]),
    .trk_last(tile_trk_last[0]),
    .cfg_valid(column_cfg_valid[0]),
    .cfg_addr(column_cfg_addr[0*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_data(column_cfg_data[0*CFG_DATA_W +: CFG_DATA_W]),
    .res_valid(tile_res_valid[0]),
    .res_first(tile_res_first[0]),
    .res_data(tile_res_data[0*RESULT_W +: RESULT_W])
  );

  djt_tile u_tile1 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1]),
    .cone_valid(tile_cone_valid[1]),
    .cone_index(tile_cone_index[1]),
    .cone_cells(tile_cone_cells[1]),
    .cone_xid(tile_cone_xid[1]),
    .cone_last(tile_cone_last[1]),
    .trk_valid(tile_trk_valid[1]),
    .trk_index(tile_trk_index[1]),
    .trk_count(tile_trk_count[1]),
    .trk_xid(tile_trk_xid[1]),
    .trk_last(tile_trk_last[1]),
    .cfg_valid(column_cfg_valid[1]),
    .cfg_addr(column_cfg_addr[1*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_data(column_cfg_data[1*CFG_DATA_W +: CFG_DATA_W]),
    .res_valid(tile_res_valid[1]),
    .res_first(tile_res_first[1]),
    .res_data(tile_res_data[1*RESULT_W +: RESULT_W])
  );

  djt_tile u_tile2 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2]),
    .cone_valid(tile_cone_valid[2]),
    .cone_index(tile_cone_index[2]),
    .cone_cells(tile_cone_cells[2]),
    .cone_xid(tile_cone_xid[2]),
    .cone_last(tile_cone_last[2]),
    .trk_valid(tile_trk_valid[2]),
    .trk_index(tile_trk_index[2]),
    .trk_count(tile_trk_count[2]),
    .trk_xid(tile_trk_xid[2]),
    .trk_last(tile_trk_last[2]),
    .cfg_valid(column_cfg_valid[2]),
    .cfg_addr(column_cfg_addr[2*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_data(column_cfg_data[2*CFG_DATA_W +: CFG_DATA_W]),
    .res_valid(tile_res_valid[2]),
    .res_first(tile_res_first[2]),
    .res_data(tile_res_data[2*RESULT_W +: RESULT_W])
  );

  djt_tile u_tile3 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3]),
    .cone_valid(tile_cone_valid[3]),
    .cone_index(tile_cone_index[3]),
    .cone_cells(tile_cone_cells[3]),
    .cone_xid(tile_cone_xid[3]),
    .cone_last(tile_cone_last[3]),
    .trk_valid(tile_trk_valid[3]),
    .trk_index(tile_trk_index[3]),
    .trk_count(tile_trk_count[3]),
    .trk_xid(tile_trk_xid[3]),
    .trk_last(tile_trk_last[3]),
    .cfg_valid(column_cfg_valid[3]),
    .cfg_addr(column_cfg_addr[3*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_data(column_cfg_data[3*CFG_DATA_W +: CFG_DATA_W]),
    .res_valid(tile_res_valid[3]),
    .res_first(tile_res_first[3]),
    .res_data(tile_res_data[3*RESULT_W +: RESULT_W])
  );

  djt_tile u_tile4 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4]),
    .cone_valid(tile_cone_valid[4]),
    .cone_index(tile_cone_index[4]),
    .cone_cells(tile_cone_cells[4]),
    .cone_xid(tile_cone_xid[4]),
    .cone_last(tile_cone_last[4]),
    .trk_valid(tile_trk_valid[4]),
    .trk_index(tile_trk_index[4]),
    .trk_count(tile_trk_count[4]),
    .trk_xid(tile_trk_xid[4]),
    .trk_last(tile_trk_last[4]),
    .cfg_valid(column_cfg_valid[0]),
    .cfg_addr(column_cfg_addr[0*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_data(column_cfg_data[0*CFG_DATA_W +: CFG_DATA_W]),
    .res_valid(tile_res_valid[4]),
    .res_first(tile_res_first[4]),
    .res_data(tile_res_data[4*RESULT_W +: RESULT_W])
  );

  djt_tile u_tile5 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5]),
    .cone_valid(tile_cone_valid[5]),
    .cone_index(tile_cone_index[5]),
    .cone_cells(tile_cone_cells[5]),
    .cone_xid(tile_cone_xid[5]),
    .cone_last(tile_cone_last[5]),
    .trk_valid(tile_trk_valid[5]),
    .trk_index(tile_trk_index[5]),
    .trk_count(tile_trk_count[5]),
    .trk_xid(tile_trk_xid[5]),
    .trk_last(tile_trk_last[5]),
    .cfg_valid(column_cfg_valid[1]),
    .cfg_addr(column_cfg_addr[1*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_data(column_cfg_data[1*CFG_DATA_W +: CFG_DATA_W]),
    .res_valid(tile_res_valid[5]),
    .res_first(tile_res_first[5]),
    .res_data(tile_res_data[5*RESULT_W +: RESULT_W])
  );

  djt_tile u_tile6 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6]),
    .cone_valid(tile_cone_valid[6]),
    .cone_index(tile_cone_index[6]),
    .cone_cells(tile_cone_cells[6]),
    .cone_xid(tile_cone_xid[6]),
    .cone_last(tile_cone_last[6]),
    .trk_valid(tile_trk_valid[6]),
    .trk_index(tile_trk_index[6]),
    .trk_count(tile_trk_count[6]),
    .trk_xid(tile_trk_xid[6]),
    .trk_last(tile_trk_last[6]),
    .cfg_valid(column_cfg_valid[2]),
    .cfg_addr(column_cfg_addr[2*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_data(column_cfg_data[2*CFG_DATA_W +: CFG_DATA_W]),
    .res_valid(tile_res_valid[6]),
    .res_first(tile_res_first[6]),
    .res_data(tile_res_data[6*RESULT_W +: RESULT_W])
  );

  djt_tile u_tile7 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7]),
    .cone_valid(tile_cone_valid[7]),
    .cone_index(tile_cone_index[7]),
    .cone_cells(tile_cone_cells[7]),
    .cone_xid(tile_cone_xid[7]),
    .cone_last(tile_cone_last[7]),
    .trk_valid(tile_trk_valid[7]),
    .trk_index(tile_trk_index[7]),
    .trk_count(tile_trk_count[7]),
    .trk_xid(tile_trk_xid[7]),
    .trk_last(tile_trk_last[7]),
    .cfg_valid(column_cfg_valid[3]),
    .cfg_addr(column_cfg_addr[3*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_data(column_cfg_data[3*CFG_DATA_W +: CFG_DATA_W]),
    .res_valid(tile_res_valid[7]),
    .res_first(tile_res_first[7]),
    .res_data(tile_res_data[7*RESULT_W +: RESULT_W])
  );

  // Result path
  djt_result_path u_results (
    .clk(clk),
    .scan_en(scan_en),
    .tile_valid(tile_res_valid),
    .tile_first(tile_res_first),
    .tile_data(tile_res_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data)
  );

  // AXI slave and registers
  djt_axi_slave u_axi (
    .axi_aclk(axi_aclk),
    .axi_rst_n(axi_rst_n),
    .core_open(axi_core_open),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .request(request),
    .request_write(request_write),
    .request_word(request_word),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .reply_busy(commit_hold & reply_commit),
    .reply_data(reply_data),
    .reply_error(reply_error)
  );

  djt_register_file u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_word(request_word),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .reply_data(reply_data),
    .reply_error(reply_error),
    .reply_commit(reply_commit),
    .tile_words(tile_words),
    .mult_settings(mult_settings),
    .commit(commit),
    .first_xid(first_xid),
    .started(started),
    .pending(pending),
    .apply_xid(apply_xid),
    .closed_valid(closed_valid),
    .closed_xid(closed_xid),
    .closed_missing_north(closed_missing_north),
    .closed_missing_south(closed_missing_south),
    .closed_missing_track(closed_missing_track),
    .closed_unmatched_cones(closed_unmatched_cones),
    .closed_unmatched_tracks(closed_unmatched_tracks),
    .closed_stale(closed_stale)
  );

  // Start and commit
  djt_stream_watch u_watch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .released(released),
    .stream_shown(stream_shown),
    .stream_xid(stream_xid),
    .cone_tile_shown(cone_tile_shown),
    .track_tile_shown(track_tile_shown),
    .start_valid(start_valid),
    .start_xid(start_xid),
    .merge_step(merge_step),
    .blind(blind),
    .all_seen(all_seen),
    .newest_plus_two(newest_plus_two),
    .target_arm(target_arm),
    .target_xid(target_xid),
    .target_reached(target_reached)
  );

  djt_config_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .all_seen(all_seen),
    .newest_plus_two(newest_plus_two),
    .target_reached(target_reached),
    .target_arm(target_arm),
    .target_xid(target_xid),
    .commit(commit),
    .tile_words(tile_words),
    .mult_settings(mult_settings),
    .commit_hold(commit_hold),
    .first_xid(first_xid),
    .started(started),
    .pending(pending),
    .apply_xid(apply_xid),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .start_valid(start_valid),
    .start_xid(start_xid),
    .mult_apply_valid(mult_apply_valid),
    .mult_apply_xid(mult_apply_xid),
    .mult_image(mult_image)
  );

  djt_config_fanout u_fanout (
    .clk(clk),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .start_valid(start_valid),
    .start_xid(start_xid),
    .mult_apply_valid(mult_apply_valid),
    .mult_apply_xid(mult_apply_xid),
    .mult_image(mult_image),
    .column_cfg_valid(column_cfg_valid),
    .column_cfg_addr(column_cfg_addr),
    .column_cfg_data(column_cfg_data),
    .east_start_valid(east_start_valid),
    .east_start_xid(east_start_xid),
    .east_mult_apply_valid(east_mult_apply_valid),
    .east_mult_apply_xid(east_mult_apply_xid),
    .east_mult_image(east_mult_image)
  );

  // Merger, trigger formatter and readout
  djt_output u_output (
    .clk(clk),
    .rst_n(output_rst_n),
    .scan_en(scan_en),
    .port_enable(output_port_enable),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .blind(blind),
    .merge_step(merge_step),
    .start_valid(east_start_valid),
    .start_xid(east_start_xid),
    .mult_apply_valid(east_mult_apply_valid),
    .mult_apply_xid(east_mult_apply_xid),
    .mult_image(east_mult_image),
    .closed_valid(closed_valid),
    .closed_xid(closed_xid),
    .closed_missing_north(closed_missing_north),
    .closed_missing_south(closed_missing_south),
    .closed_missing_track(closed_missing_track),
    .closed_unmatched_cones(closed_unmatched_cones),
    .closed_unmatched_tracks(closed_unmatched_tracks),
    .closed_stale(closed_stale),
    .trig_valid(trig_valid),
    .trig_last(trig_last),
    .trig_data(trig_data),
    .l1a_valid(l1a_valid),
    .l1a_ready(l1a_ready),
    .l1a_xid(l1a_xid),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_last(ro_last),
    .ro_data(ro_data)
  );

endmodule
