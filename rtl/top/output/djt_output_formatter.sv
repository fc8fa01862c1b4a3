// Trigger formatter. A ranked crossing becomes a five-beat record (header, then
// four beats of two candidates) that goes into a record queue of two. When the
// port is idle the header goes to the output register in the same cycle, so it
// leaves one cycle after the merger's last stage; else it follows the record
// ahead of it without a gap.
module djt_output_formatter
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,

  // Ranked crossing
  input  logic merged_valid_next,
  input  logic merged_valid,
  input  logic [XID_W-1:0] merged_xid,
  input  logic [TOP_SLOTS*5-1:0] merged_source,
  input  logic [TOP_SLOTS-1:0] merged_filled,
  input  logic [9:0] merged_count,
  input  logic [SETS*10-1:0] merged_set_count,
  input  logic [SETS*10-1:0] merged_multiplicity,
  input  logic [TILES*TILE_SLOTS*CAND_W-1:0] capture_words,

  // Trigger port
  output logic trig_valid,
  output logic trig_last,
  output logic [63:0] trig_data
);

  localparam int BEATS = TOP_SLOTS / 2;
  localparam int BODY_W = TOP_SLOTS * CAND_W;

  // Header
  logic [SETS-1:0] fire;
  logic [3:0] filled_count;
  logic [TOP_SLOTS*3-1:0] slot_tiles;
  logic [63:0] header;

  always_comb begin
    for (int k = 0; k < SETS; k++) begin
      fire[k] = merged_set_count[k*10 +: 10] >= merged_multiplicity[k*10 +: 10];
    end
    filled_count = '0;
    for (int p = 0; p < TOP_SLOTS; p++) begin
      filled_count += 4'(merged_filled[p]);
      slot_tiles[p*3 +: 3] = merged_filled[p] ? merged_source[p*5+2 +: 3] : 3'd0;
    end
  end

  assign header = {10'd0, slot_tiles, filled_count, fire, merged_count, merged_xid};

  // Candidate words by tile slot. Place p can only hold a tile's slot s <= p.
  logic [BODY_W-1:0] body;

  for (genvar p = 0; p < TOP_SLOTS; p++) begin : g_place
    always_comb begin
      body[p*CAND_W +: CAND_W] = '0;
      for (int t = 0; t < TILES; t++) begin
        for (int s = 0; s < TILE_SLOTS; s++) begin
          if (s <= p && merged_source[p*5 +: 5] == 5'(t * TILE_SLOTS + s)) begin
            body[p*CAND_W +: CAND_W] |= capture_words[(t*TILE_SLOTS+s)*CAND_W +: CAND_W];
          end
        end
      end
    end
  end

  // Record queue
  logic [1:0] record_valid_q;
  logic write_place_q;
  logic read_place_q;
  logic [63:0] record_header_q [2];
  logic [BODY_W-1:0] record_body_q [2];
  logic record_clk;

  // Output sequence: beat 0 is the header
  logic sending_q;
  logic [2:0] beat_q;
  logic out_valid_q;
  logic out_last_q;
  logic out_gate_q;
  logic out_clk;
  logic finishing;
  logic between;
  logic start_waiting;
  logic start_new;
  logic free_head;
  logic write_record;
  logic [63:0] next_data;
  logic next_valid;

  assign between = ~sending_q | (beat_q == 3'(BEATS));
  assign finishing = sending_q & (beat_q == 3'(BEATS - 1));
  assign start_waiting = between & record_valid_q[read_place_q];
  assign start_new = between & ~record_valid_q[read_place_q] & merged_valid;
  assign free_head = finishing;
  assign write_record = merged_valid & (~record_valid_q[write_place_q] | (free_head & (write_place_q == read_place_q)));

  always_comb begin
    next_valid = 1'b1;
    if (start_waiting) begin
      next_data = record_header_q[read_place_q];
    end else if (start_new) begin
      next_data = header;
    end else if (sending_q && beat_q != 3'(BEATS)) begin
      next_data = record_body_q[read_place_q][beat_q[1:0]*64 +: 64];
    end else begin
      next_data = '0;
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= '0;
      write_place_q <= 1'b0;
      read_place_q <= 1'b0;
      sending_q <= 1'b0;
      beat_q <= '0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else begin
      if (free_head) begin
        record_valid_q[read_place_q] <= 1'b0;
        read_place_q <= ~read_place_q;
      end
      if (write_record) begin
        record_valid_q[write_place_q] <= 1'b1;
        write_place_q <= ~write_place_q;
      end
      if (start_waiting || start_new) begin
        sending_q <= 1'b1;
        beat_q <= '0;
      end else if (sending_q && beat_q != 3'(BEATS)) begin
        beat_q <= beat_q + 1'b1;
      end else begin
        sending_q <= 1'b0;
      end
      out_valid_q <= next_valid;
      out_last_q <= finishing;
    end
  end

  djt_clock_gate u_record_gate (
    .clk(clk),
    .enable(merged_valid),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (write_record) begin
      record_header_q[write_place_q] <= header;
      record_body_q[write_place_q] <= body;
    end
  end

  // Output register, open while a record is under way or about to start, and in reset
  always_ff @(posedge clk) begin
    out_gate_q <= next_valid | merged_valid_next | ~rst_n;
  end

  djt_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_gate_q),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // No reset of its own: the gate is open in reset, and next_data is 0 from the
  // second cycle of the reset, once the sequence state has cleared
  always_ff @(posedge out_clk) begin
    trig_data <= next_data;
  end

  assign trig_valid = out_valid_q & port_enable;
  assign trig_last = out_last_q;

`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(merged_valid && !write_record))
        else $error("trigger record queue overflow");
    end
  end
`endif

endmodule
