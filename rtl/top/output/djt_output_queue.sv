// Result queue of one tile. Entry 0 is always the oldest crossing, so the
// merger reads it without a multiplexer, and the entries move up by one when
// the merger releases the head. Each entry holds one result and a count of the
// empty results that came just before it. Only the last entry can be open,
// with its count but no result yet, and the next result fills it. Behind the
// DEPTH entries one more holds a count alone, so a run of empty results at the
// end takes no result registers until a result fills it.
//
// An empty queue can also take an empty result that the tile has not sent yet, when the top knows
// that the tile's lanes and markers have shown nothing of that crossing and never will. It counts
// each such result, and drops as many of the tile's own results as they arrive.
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

  // The tile's next result is known to be empty
  input  logic phantom,

  // Release of the head at this edge, and its clock enable, which is also high in reset
  input  logic release_head,
  input  logic release_gate,

  // Head entry
  output logic ready_next,
  output logic [FIRST_MSB:FIRST_LSB] head_first,
  output logic [RESULT_W-1:0] head_second
);

  localparam int LEVEL_W = $clog2(DEPTH + 2);
  localparam int REPEAT_W = 6;
  localparam int CREDIT_W = 4;

  logic [LEVEL_W-1:0] level_q;
  logic [LEVEL_W-1:0] level_next;
  logic second_due_q;
  logic arrive_first;
  logic arrive_empty;
  logic write_second;
  logic [LEVEL_W-1:0] first_place;
  logic [LEVEL_W-1:0] second_place;
  logic [FIRST_MSB:FIRST_LSB] first_q [DEPTH];
  logic [RESULT_W-1:0] second_q [DEPTH];

  // Empty results ahead of each entry's result, and whether the result is in
  logic [REPEAT_W-1:0] repeat_q [DEPTH+1];
  logic [DEPTH:0] filled_q;
  logic [REPEAT_W-1:0] repeat_next [DEPTH+1];
  logic head_stays;
  logic pop;
  logic shorten;
  logic tail_open;
  logic open_stays;
  logic open_has_room;
  logic take_result;
  logic take_empty;
  logic allocate;
  logic join_empty;
  logic fill_open;
  logic [CREDIT_W-1:0] credit_q;
  logic owed;
  logic drop;
  logic inject;

  // The head stays after a release while it has empty results left or its result still to show
  assign head_stays = (repeat_q[0] > REPEAT_W'(1)) || ((repeat_q[0] == REPEAT_W'(1)) && filled_q[0]);
  assign pop = release_head & ~head_stays;
  assign shorten = release_head & head_stays;

  always_comb begin
    tail_open = 1'b0;
    for (int k = 0; k <= DEPTH; k++) begin
      if (level_q == LEVEL_W'(k + 1)) begin
        tail_open = !filled_q[k];
      end
    end
  end

  // Occupancy. A first beat is always written into the open entry or else the next free one,
  // and only counted when it is kept, so that the late keep decision stays off the wide write
  // select. The open entry takes the beats of an empty result too, which it does not show. A
  // result fills the open entry or takes a new one only where the entry has result registers.
  assign open_stays = tail_open & ~(pop & (level_q == LEVEL_W'(1)));
  assign open_has_room = (level_q != LEVEL_W'(DEPTH + 1)) | pop;
  assign arrive_first = in_valid & in_first;
  assign arrive_empty = arrive_first & in_data[RES0_EMPTY_BIT];
  assign owed = credit_q != '0;
  assign drop = arrive_first & in_keep & owed;
  assign inject = phantom & (level_q == '0) & ~arrive_first & (credit_q != '1);
  assign take_result = arrive_first & in_keep & ~arrive_empty & ~owed;
  assign take_empty = (arrive_empty & in_keep & ~owed) | inject;
  assign join_empty = take_empty & open_stays;
  assign fill_open = take_result & open_stays & open_has_room;
  assign allocate = ~open_stays & ((take_empty & ((level_q != LEVEL_W'(DEPTH + 1)) | pop)) |
                                   (take_result & ((level_q < LEVEL_W'(DEPTH)) | (pop & (level_q == LEVEL_W'(DEPTH))))));
  assign write_second = in_valid & ~in_first & second_due_q;
  assign first_place = level_q - LEVEL_W'(open_stays) - LEVEL_W'(pop);
  assign second_place = level_q - LEVEL_W'(1) - LEVEL_W'(pop);
  assign level_next = level_q + LEVEL_W'(allocate) - LEVEL_W'(pop);
  assign ready_next = level_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= '0;
      second_due_q <= 1'b0;
    end else begin
      level_q <= level_next;
      second_due_q <= fill_open | (allocate & take_result);
    end
  end

  // Empty results taken ahead of the tile, and not yet dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + CREDIT_W'(inject) - CREDIT_W'(drop);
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

    assign take_first = arrive_first && (first_place == LEVEL_W'(k));
    assign take_second = write_second && (second_place == LEVEL_W'(k));

    djt_clock_gate u_first_gate (
      .clk(clk),
      .enable(take_first || (release_gate && !head_stays && (k + 1 < DEPTH))),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    djt_clock_gate u_second_gate (
      .clk(clk),
      .enable(take_second || (release_gate && !head_stays && (k + 1 < DEPTH))),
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
  end

  // Count and result flag of each entry and of the count-only one behind them. Both move up with
  // the entry, and the count goes down at the head.
  for (genvar k = 0; k <= DEPTH; k++) begin : g_count
    logic [REPEAT_W-1:0] repeat_entry_q;
    logic filled_entry_q;
    logic [REPEAT_W-1:0] moved;
    logic moved_filled;

    if (k < DEPTH) begin : g_moved
      assign moved = pop ? repeat_q[k+1] : (k == 0 && shorten) ? repeat_entry_q - REPEAT_W'(1) : repeat_entry_q;
      assign moved_filled = pop ? filled_q[k+1] : filled_entry_q;
    end else begin : g_moved_last
      assign moved = pop ? '0 : repeat_entry_q;
      assign moved_filled = 1'b0;
    end

    always_comb begin
      if (allocate && (first_place == LEVEL_W'(k))) begin
        repeat_next[k] = REPEAT_W'(take_empty);
      end else if (join_empty && (first_place == LEVEL_W'(k))) begin
        repeat_next[k] = moved + REPEAT_W'(1);
      end else begin
        repeat_next[k] = moved;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        repeat_entry_q <= '0;
        filled_entry_q <= 1'b0;
      end else begin
        repeat_entry_q <= repeat_next[k];
        if (k < DEPTH && (allocate || fill_open) && (first_place == LEVEL_W'(k))) begin
          filled_entry_q <= take_result;
        end else begin
          filled_entry_q <= moved_filled;
        end
      end
    end

    assign repeat_q[k] = repeat_entry_q;
    assign filled_q[k] = filled_entry_q;
  end

  // Head. An empty result shows zero sums and counts and both marker flags set. The merger reads
  // a slot's index, time and mask only where its sum is not zero, so those fields are left as
  // they are. The sums and counts lie on the merger's slowest paths, so the flag is kept in one
  // flop a slot and one for each quarter of the counts, which keeps its fan-out near that of an
  // entry's own bits.
  localparam int COUNT_QUARTER = (RESULT_W - RES1_CAND_COUNT_LSB + 3) / 4;

  logic head_empty_next;
  logic [TILE_SLOTS-1:0] slot_empty_q;
  logic [3:0] count_empty_q;

  assign head_empty_next = repeat_next[0] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_empty_q <= '0;
      count_empty_q <= '0;
    end else begin
      slot_empty_q <= {TILE_SLOTS{head_empty_next}};
      count_empty_q <= {4{head_empty_next}};
    end
  end

  always_comb begin
    head_first = first_q[0];
    head_second = second_q[0];
    for (int b = FIRST_LSB; b <= FIRST_MSB; b++) begin
      if (b == RES0_CONE_MISSING_BIT || b == RES0_TRACK_MISSING_BIT) begin
        head_first[b] = first_q[0][b] | slot_empty_q[0];
      end else if (b >= RES0_SLOT_LSB && b < RES0_SLOT_LSB + TILE_SLOTS * RES0_SLOT_W &&
                   (b - RES0_SLOT_LSB) % RES0_SLOT_W < SUM_W) begin
        head_first[b] = first_q[0][b] & ~slot_empty_q[(b - RES0_SLOT_LSB) / RES0_SLOT_W];
      end
    end
    for (int b = RES1_CAND_COUNT_LSB; b < RESULT_W; b++) begin
      head_second[b] = second_q[0][b] & ~count_empty_q[(b - RES1_CAND_COUNT_LSB) / COUNT_QUARTER];
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been seen, because the state before it is arbitrary
  logic checks_armed = 1'b0;
  logic last_full;

  always_comb begin
    last_full = 1'b0;
    for (int k = 0; k <= DEPTH; k++) begin
      if (level_q == LEVEL_W'(k + 1)) begin
        last_full = repeat_q[k] == '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!((take_empty || take_result) && !allocate && !join_empty && !fill_open))
        else $error("merger result queue overflow");
      assert (!(join_empty && last_full))
        else $error("merger count of empty results overflow");
      assert (!(drop && !in_data[RES0_EMPTY_BIT]))
        else $error("merger dropped a tile result that is not empty");
    end
  end
`endif

endmodule
