// Trigger formatter. A ranked crossing becomes a five-beat record (header, then
// four beats of two candidates). The merger starts a merge at most every five
// cycles, so the port is always free when a ranked crossing comes: the header
// goes to the output register in the same cycle, and it leaves one cycle after
// the merger's last stage, while the candidate beats wait in the record register.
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

  // Record register of the candidate beats
  logic [BODY_W-1:0] record_body_q;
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
  logic start_new;
  logic [63:0] next_data;
  logic next_valid;

  assign between = ~sending_q | (beat_q == 3'(BEATS));
  assign finishing = sending_q & (beat_q == 3'(BEATS - 1));
  assign start_new = between & merged_valid;

  always_comb begin
    next_valid = 1'b1;
    if (start_new) begin
      next_data = header;
    end else if (sending_q && beat_q != 3'(BEATS)) begin
      next_data = record_body_q[beat_q[1:0]*64 +: 64];
    end else begin
      next_data = '0;
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      beat_q <= '0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else begin
      if (start_new) begin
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
    record_body_q <= body;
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
      assert (!(merged_valid && !between))
        else $error("trigger record queue overflow");
    end
  end
`endif

endmodule
