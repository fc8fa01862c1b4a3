// Join FIFO of one lane and one stream. The two oldest words sit in window registers, so the
// join reads them without a mux, and a word arriving into an empty FIFO is seen in the cycle it
// arrives. The words behind them sit in a store of DEPTH - 2 entries, whose entry gates open from
// a register set a cycle ahead. The join may take up to two words a cycle, or a run of words at
// once, the arriving one included. A word's crossing ID is its top XID_W bits. The store keeps only
// the slot of that crossing in a table of the CROSSINGS crossings held, and the window registers
// keep the full ID.
module djt_join_fifo
  import djt_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32,
  parameter int CROSSINGS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Arriving word, announced a cycle ahead
  input  logic push_soon,
  input  logic [WIDTH-1:0] push_data,
  output logic refused,

  // Oldest two words
  output logic head_valid [2],
  output logic [WIDTH-1:0] head_data [2],
  input  logic [1:0] pop,
  input  logic run_pop,
  input  logic [$clog2(DEPTH+1)-1:0] run_length,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [WIDTH-1:0] store [DEPTH-2],
  output logic [$clog2(DEPTH-2)-1:0] read_pointer,
  output logic ready_soon
);

  localparam int STORE_DEPTH = DEPTH - 2;
  localparam int POINTER_W = $clog2(STORE_DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int SLOT_W = $clog2(CROSSINGS);
  localparam int PAYLOAD_W = WIDTH - XID_W;

  // Crossing table and the slots of the two oldest words
  logic [XID_W-1:0] crossing_q [CROSSINGS];
  logic [SLOT_W-1:0] newest_q;
  logic table_used_q;
  logic new_crossing;
  logic [SLOT_W-1:0] push_slot;
  logic [SLOT_W-1:0] oldest_slot;
  logic [SLOT_W-1:0] newest_soon;
  logic table_full_soon;
  logic table_clk;
  logic [SLOT_W-1:0] window_slot_q [2];

  // Pointers and occupancy
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W-1:0] write_q;
  logic [COUNT_W-1:0] count_q;
  logic push_q;
  logic refused_q;
  logic count_1_q;
  logic count_ge1_q;
  logic count_ge2_q;
  logic [COUNT_W-1:0] count_next;
  logic full_soon;
  logic [POINTER_W-1:0] write_next;
  logic [COUNT_W-1:0] taken;
  logic [POINTER_W-1:0] read_next;

  assign taken = run_pop ? run_length : COUNT_W'(pop);
  assign count_next = count_q + COUNT_W'(push_q) - taken;
  function automatic logic [POINTER_W-1:0] wrap(input logic [POINTER_W+1:0] position);
    return (position >= (POINTER_W+2)'(STORE_DEPTH)) ? POINTER_W'(position - (POINTER_W+2)'(STORE_DEPTH)) :
           POINTER_W'(position);
  endfunction

  // A word arriving behind two held ones goes to the store, any other to the window. Once two
  // words or fewer are left the store is empty and its pointers meet.
  assign write_next = wrap((POINTER_W+2)'(write_q) + (POINTER_W+2)'(push_q && count_ge2_q));
  assign read_next = (count_next > COUNT_W'(2)) ? wrap((POINTER_W+2)'(read_q) + (POINTER_W+2)'(taken)) : write_next;

  // A pop in the same cycle is not counted, so that the entry enables come from registers. A word
  // is also refused while every slot of the crossing table is taken, whatever its crossing.
  assign full_soon = ((count_q + COUNT_W'(push_q)) >= COUNT_W'(DEPTH)) || table_full_soon;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      push_q <= 1'b0;
      refused_q <= 1'b0;
      count_1_q <= 1'b0;
      count_ge1_q <= 1'b0;
      count_ge2_q <= 1'b0;
    end else begin
      read_q <= read_next;
      write_q <= write_next;
      count_q <= count_next;
      push_q <= push_soon && !full_soon;
      refused_q <= push_soon && full_soon;
      count_1_q <= count_next == COUNT_W'(1);
      count_ge1_q <= count_next >= COUNT_W'(1);
      count_ge2_q <= count_next >= COUNT_W'(2);
    end
  end

  assign refused = refused_q;
  assign count = count_q;
  assign read_pointer = read_q;
  assign ready_soon = (count_next != '0) || (push_soon && !full_soon);

  // Crossing table. A word of a crossing other than the newest one takes the next slot.
  assign new_crossing = !table_used_q || (push_data[WIDTH-1 -: XID_W] != crossing_q[newest_q]);
  assign push_slot = new_crossing ? newest_q + SLOT_W'(1) : newest_q;
  assign newest_soon = push_q ? push_slot : newest_q;
  assign oldest_slot = count_ge1_q ? window_slot_q[0] : push_slot;

  // Pops are not counted here either, so a full table may refuse a word one cycle early
  assign table_full_soon = (count_ge1_q || push_q) && ((newest_soon + SLOT_W'(1)) == oldest_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_q <= '0;
      table_used_q <= 1'b0;
    end else begin
      newest_q <= newest_soon;
      table_used_q <= table_used_q || push_q;
    end
  end

  djt_clock_gate u_table_gate (
    .clk(clk),
    .enable(push_q),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (new_crossing) begin
      crossing_q[push_slot] <= push_data[WIDTH-1 -: XID_W];
    end
  end

  // Store, one gate an entry. The arriving word is written whether or not it stays there, because
  // the enables are set a cycle ahead.
  logic [STORE_DEPTH-1:0] entry_enable_q;
  logic [WIDTH-1:0] entry [STORE_DEPTH];
  logic [PAYLOAD_W-1:0] payload [STORE_DEPTH];
  logic [SLOT_W-1:0] entry_slot [STORE_DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_enable_q <= '0;
    end else begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        entry_enable_q[i] <= push_soon && !full_soon && (write_next == POINTER_W'(i));
      end
    end
  end

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [SLOT_W-1:0] slot_q;
    logic [PAYLOAD_W-1:0] entry_q;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable_q[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q <= push_slot;
      entry_q <= push_data[PAYLOAD_W-1:0];
    end

    assign entry_slot[i] = slot_q;
    assign payload[i] = entry_q;
    assign entry[i] = {crossing_q[slot_q], entry_q};
    assign store[i] = entry[i];
  end

  // Window of the two oldest words, the arriving word standing in for a missing one
  logic [WIDTH-1:0] window_q [2];
  logic [SLOT_W-1:0] head_slot [2];
  logic [SLOT_W-1:0] third_slot;
  logic [POINTER_W-1:0] third_position;
  logic [POINTER_W-1:0] fourth_position;
  logic [SLOT_W-1:0] fourth_slot;
  logic window_enable_q;
  logic window_clk;
  logic [WIDTH-1:0] third;
  logic [WIDTH-1:0] fourth;
  logic [COUNT_W-1:0] skip;
  logic [COUNT_W-1:0] skip_after;

  assign head_valid[0] = count_ge1_q || push_q;
  assign head_data[0] = count_ge1_q ? window_q[0] : push_data;
  assign head_valid[1] = count_ge2_q || (count_1_q && push_q);
  assign head_data[1] = count_ge2_q ? window_q[1] : push_data;
  // Words after the ones taken: the store, whose first entry is the third word held, or the
  // arriving word past its end. A run takes at least two words.
  assign skip = run_pop ? run_length : COUNT_W'(2);
  assign skip_after = skip + COUNT_W'(1);
  assign head_slot[0] = count_ge1_q ? window_slot_q[0] : push_slot;
  assign head_slot[1] = count_ge2_q ? window_slot_q[1] : push_slot;
  // The store is read by slot first, and the crossing table once for each of the two words
  assign third_position = wrap((POINTER_W+2)'(read_q) + (POINTER_W+2)'(skip) - (POINTER_W+2)'(2));
  assign fourth_position = wrap((POINTER_W+2)'(read_q) + (POINTER_W+2)'(skip) - (POINTER_W+2)'(1));
  assign third_slot = (count_q > skip) ? entry_slot[third_position] : push_slot;
  assign fourth_slot = (count_q > skip_after) ? entry_slot[fourth_position] : push_slot;
  assign third = (count_q > skip) ? {crossing_q[third_slot], payload[third_position]} : push_data;
  assign fourth = (count_q > skip_after) ? {crossing_q[fourth_slot], payload[fourth_position]} : push_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_enable_q <= 1'b1;
    end else begin
      window_enable_q <= ready_soon;
    end
  end

  djt_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable_q),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (run_pop || (pop == 2'd2)) begin
      window_q[0] <= third;
      window_q[1] <= fourth;
      window_slot_q[0] <= third_slot;
      window_slot_q[1] <= fourth_slot;
    end else if (pop == 2'd1) begin
      window_q[0] <= head_data[1];
      window_q[1] <= third;
      window_slot_q[0] <= head_slot[1];
      window_slot_q[1] <= third_slot;
    end else begin
      window_q[0] <= head_data[0];
      window_q[1] <= head_data[1];
      window_slot_q[0] <= head_slot[0];
      window_slot_q[1] <= head_slot[1];
    end
  end

`ifndef SYNTHESIS
  // Checks start after seven cycles of reset, because the state before a reset is
  // arbitrary and the reset pipeline itself starts from a random value
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd7) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (pop <= 2'd2) else $error("join FIFO popped %0d words", pop);
      assert ((pop == 2'd0) || head_valid[0]) else $error("join FIFO popped while empty");
      assert ((pop != 2'd2) || head_valid[1]) else $error("join FIFO popped two with one held");
      assert (!run_pop || ((pop == 2'd0) && (run_length >= COUNT_W'(2)) && (run_length <= count_q + COUNT_W'(push_q))))
        else $error("join FIFO run of %0d words with %0d held", run_length, count_q);
    end
  end

  // Held words, oldest first, for the join's own checks
  logic [WIDTH-1:0] held_word [DEPTH];

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      held_word[k] = (k < 2) ? window_q[k] : entry[(int'(read_q) + k - 2) % STORE_DEPTH];
    end
  end
`endif

endmodule
