// Result queue of one tile. Entry 0 is always the oldest crossing, so the
// merger reads it without a multiplexer, and the entries move up by one when
// the merger releases the head. The second beat of a result goes into the
// entry that took its first beat in the cycle before. Empty results in a row
// share one entry, which keeps the first of them (all zeros but its marker
// flags) and a count, and the head entry moves up only when its last empty
// result is released.
module djt_output_queue
  import djt_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter int FIRST_LSB = RES0_SLOT_LSB,
  parameter int FIRST_MSB = RES0_SLOT_LSB + TILE_SLOTS * RES0_SLOT_W - 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Result beats, and whether a first beat belongs to a crossing that is kept
  input  logic in_valid,
  input  logic in_first,
  input  logic [RESULT_W-1:0] in_data,
  input  logic in_keep,

  // Release of the head at this edge, and its clock enable, which is also high in reset
  input  logic release_head,
  input  logic release_gate,

  // Head entry
  output logic ready_next,
  output logic [FIRST_MSB:FIRST_LSB] head_first,
  output logic [RESULT_W-1:0] head_second
);

  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int REPEAT_W = 6;

  logic [LEVEL_W-1:0] level_q;
  logic [LEVEL_W-1:0] level_next;
  logic second_due_q;
  logic arrive_first;
  logic arrive_empty;
  logic write_first;
  logic write_second;
  logic [LEVEL_W-1:0] first_place;
  logic [LEVEL_W-1:0] second_place;
  logic [FIRST_MSB:FIRST_LSB] first_q [DEPTH];
  logic [RESULT_W-1:0] second_q [DEPTH];

  // Empty results that each entry stands for, 0 for an entry that holds a result
  logic [REPEAT_W-1:0] repeat_q [DEPTH];
  logic head_repeats;
  logic pop;
  logic shorten;
  logic last_empty;
  logic join_empty;

  assign head_repeats = repeat_q[0] > REPEAT_W'(1);
  assign pop = release_head & ~head_repeats;
  assign shorten = release_head & head_repeats;

  always_comb begin
    last_empty = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (level_q == LEVEL_W'(k + 1)) begin
        last_empty = repeat_q[k] != '0;
      end
    end
  end

  // Occupancy. A first beat is always written into the next free entry, and only
  // counted when it is kept, so that the late keep decision stays off the wide write select.
  // An empty result joins the last entry when that entry is an empty one that stays.
  assign arrive_first = in_valid & in_first;
  assign arrive_empty = arrive_first & in_data[RES0_EMPTY_BIT];
  assign join_empty = arrive_empty & in_keep & last_empty & ~(pop & (level_q == LEVEL_W'(1)));
  assign write_first = arrive_first & in_keep & ~join_empty & ((level_q != LEVEL_W'(DEPTH)) | pop);
  assign write_second = in_valid & ~in_first & second_due_q;
  assign first_place = level_q - LEVEL_W'(pop);
  assign second_place = level_q - LEVEL_W'(1) - LEVEL_W'(pop);
  assign level_next = level_q + LEVEL_W'(write_first) - LEVEL_W'(pop);
  assign ready_next = level_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= '0;
      second_due_q <= 1'b0;
    end else begin
      level_q <= level_next;
      second_due_q <= write_first;
    end
  end

  // Entries, each behind a gate of its own so that an entry that neither takes a beat nor moves
  // up needs no hold path. The enables are a few gates from the valid, level and release flops.
  // Each entry is a register of its own, not a row of an array written on several clocks, which
  // the RTL readers of the sign-off's checks keep as a memory.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic take_first;
    logic take_second;
    logic first_clk;
    logic second_clk;
    logic [FIRST_MSB:FIRST_LSB] first_entry_q;
    logic [RESULT_W-1:0] second_entry_q;
    logic [REPEAT_W-1:0] repeat_entry_q;
    logic [REPEAT_W-1:0] moved;

    assign take_first = arrive_first && (first_place == LEVEL_W'(k));
    assign take_second = write_second && (second_place == LEVEL_W'(k));

    djt_clock_gate u_first_gate (
      .clk(clk),
      .enable(take_first || (release_gate && !head_repeats && (k + 1 < DEPTH))),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    djt_clock_gate u_second_gate (
      .clk(clk),
      .enable(take_second || (release_gate && !head_repeats && (k + 1 < DEPTH))),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge first_clk) begin
      if (take_first || k + 1 >= DEPTH) begin
        first_entry_q <= in_data[FIRST_MSB:FIRST_LSB];
      end else begin
        first_entry_q <= first_q[(k+1)%DEPTH];
      end
    end

    always_ff @(posedge second_clk) begin
      if (take_second || k + 1 >= DEPTH) begin
        second_entry_q <= in_data;
      end else begin
        second_entry_q <= second_q[(k+1)%DEPTH];
      end
    end

    assign first_q[k] = first_entry_q;
    assign second_q[k] = second_entry_q;

    // Count, which moves up with the entry and counts down at the head
    if (k + 1 < DEPTH) begin : g_moved
      assign moved = pop ? repeat_q[k+1] : (k == 0 && shorten) ? repeat_entry_q - REPEAT_W'(1) : repeat_entry_q;
    end else begin : g_moved_last
      assign moved = pop ? '0 : (k == 0 && shorten) ? repeat_entry_q - REPEAT_W'(1) : repeat_entry_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        repeat_entry_q <= '0;
      end else if (write_first && (first_place == LEVEL_W'(k))) begin
        repeat_entry_q <= REPEAT_W'(arrive_empty);
      end else if (join_empty && (second_place == LEVEL_W'(k))) begin
        repeat_entry_q <= moved + REPEAT_W'(1);
      end else begin
        repeat_entry_q <= moved;
      end
    end

    assign repeat_q[k] = repeat_entry_q;
  end

  assign head_first = first_q[0];
  assign head_second = second_q[0];

`ifndef SYNTHESIS
  // Checks start once a reset has been seen, because the state before it is arbitrary
  logic checks_armed = 1'b0;
  logic last_full;

  always_comb begin
    last_full = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (level_q == LEVEL_W'(k + 1)) begin
        last_full = repeat_q[k] == '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(arrive_first && in_keep && !write_first && !join_empty))
        else $error("merger result queue overflow");
      assert (!(join_empty && last_full))
        else $error("merger count of empty results overflow");
    end
  end
`endif

endmodule
