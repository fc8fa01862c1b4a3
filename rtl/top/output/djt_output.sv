// Output side of the engine: merger, trigger formatter, readout buffer and Level-1 readout
module djt_output
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,

  // Tile results
  input  logic [TILES-1:0] res_valid,
  input  logic [TILES-1:0] res_first,
  input  logic [TILES*RESULT_W-1:0] res_data,

  // Tiles whose next result is known to be empty, and a merge
  input  logic [TILES-1:0] blind,
  output logic merge_step,

  // Start and committed multiplicities
  input  logic start_valid,
  input  logic [XID_W-1:0] start_xid,
  input  logic mult_apply_valid,
  input  logic [XID_W-1:0] mult_apply_xid,
  input  logic [SETS*10-1:0] mult_image,

  // Crossing report
  output logic closed_valid,
  output logic [XID_W-1:0] closed_xid,
  output logic closed_missing_north,
  output logic closed_missing_south,
  output logic closed_missing_track,
  output logic [10:0] closed_unmatched_cones,
  output logic [10:0] closed_unmatched_tracks,
  output logic [10:0] closed_stale,

  // Ports
  output logic trig_valid,
  output logic trig_last,
  output logic [63:0] trig_data,
  input  logic l1a_valid,
  output logic l1a_ready,
  input  logic [XID_W-1:0] l1a_xid,
  output logic ro_valid,
  input  logic ro_ready,
  output logic ro_last,
  output logic [63:0] ro_data
);

  localparam int WORDS_W = TILES * TILE_SLOTS * CAND_W;

  // Clock gates are held open while the core is in reset
  logic gate_force_q;

  always_ff @(posedge clk) begin
    gate_force_q <= ~rst_n;
  end

  // Merger
  logic capture_load;
  logic capture_valid;
  logic [XID_W-1:0] capture_xid;
  logic [WORDS_W-1:0] capture_words;
  logic merged_valid_next;
  logic merged_valid;
  logic [XID_W-1:0] merged_xid;
  logic [TOP_SLOTS*5-1:0] merged_source;
  logic [TOP_SLOTS-1:0] merged_filled;
  logic [9:0] merged_count;
  logic [SETS*10-1:0] merged_set_count;
  logic [SETS*10-1:0] merged_multiplicity;

  djt_output_merger u_merger (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gate_force(gate_force_q),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .blind(blind),
    .merge_step(merge_step),
    .start_valid(start_valid),
    .start_xid(start_xid),
    .mult_apply_valid(mult_apply_valid),
    .mult_apply_xid(mult_apply_xid),
    .mult_image(mult_image),
    .closed_valid(closed_valid),
    .closed_xid(closed_xid),
    .closed_missing_north(closed_missing_north),
    .closed_missing_south(closed_missing_south),
    .closed_missing_track(closed_missing_track),
    .closed_unmatched_cones(closed_unmatched_cones),
    .closed_unmatched_tracks(closed_unmatched_tracks),
    .closed_stale(closed_stale),
    .capture_load(capture_load),
    .capture_valid(capture_valid),
    .capture_xid(capture_xid),
    .capture_words(capture_words),
    .merged_valid_next(merged_valid_next),
    .merged_valid(merged_valid),
    .merged_xid(merged_xid),
    .merged_source(merged_source),
    .merged_filled(merged_filled),
    .merged_count(merged_count),
    .merged_set_count(merged_set_count),
    .merged_multiplicity(merged_multiplicity)
  );

  // Trigger formatter
  djt_output_formatter u_formatter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .merged_valid_next(merged_valid_next),
    .merged_valid(merged_valid),
    .merged_xid(merged_xid),
    .merged_source(merged_source),
    .merged_filled(merged_filled),
    .merged_count(merged_count),
    .merged_set_count(merged_set_count),
    .merged_multiplicity(merged_multiplicity),
    .capture_words(capture_words),
    .trig_valid(trig_valid),
    .trig_last(trig_last),
    .trig_data(trig_data)
  );

  // Readout buffer
  logic [XID_W-1:0] newest_xid;
  logic [8:0] newest_seq;
  logic [9:0] merged_total;
  logic read_request;
  logic [7:0] read_address;
  logic read_half;
  logic write_busy;
  logic [WORDS_W-1:0] read_words;

  djt_output_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gate_force(gate_force_q),
    .capture_load(capture_load),
    .capture_valid(capture_valid),
    .capture_xid(capture_xid),
    .capture_words(capture_words),
    .newest_xid(newest_xid),
    .newest_seq(newest_seq),
    .merged_total(merged_total),
    .read_request(read_request),
    .read_address(read_address),
    .read_half(read_half),
    .write_busy(write_busy),
    .read_words(read_words)
  );

  // Level-1 readout
  djt_output_readout u_readout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .l1a_valid(l1a_valid),
    .l1a_ready(l1a_ready),
    .l1a_xid(l1a_xid),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_last(ro_last),
    .ro_data(ro_data),
    .newest_xid(newest_xid),
    .newest_seq(newest_seq),
    .merged_total(merged_total),
    .read_request(read_request),
    .read_address(read_address),
    .read_half(read_half),
    .write_busy(write_busy),
    .read_words(read_words)
  );

endmodule
