// Join FIFO of one lane and one stream, with its two oldest words in registers.
// Every word is written to the store, whose entry gates open from a register set a cycle
// ahead. The two oldest words are mirrored in the window registers, so the join reads them
// without a mux, and a word arriving into an empty FIFO is seen in the cycle it arrives.
// The join may take up to two words a cycle. Since at most one word arrives a cycle, a FIFO
// that held N words at the start of a cycle has had its oldest word for at least N cycles, which
// the waited flags give for the two oldest words. With ENDS set, the FIFO also keeps where the
// words of the tile's current crossing end, so that the join can skip all of them in one cycle.
module djt_join_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32,
  parameter int SHORT_WAIT = 8,
  parameter int LONG_WAIT = 16,
  parameter bit ENDS = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Arriving word, announced a cycle ahead
  input  logic push_soon,
  input  logic [WIDTH-1:0] push_data,
  input  logic reject_soon,
  output logic refused,

  // Oldest two words
  output logic head_valid [2],
  output logic [WIDTH-1:0] head_data [2],
  input  logic [1:0] pop,
  output logic ready_soon,

  // Oldest two words held for at least SHORT_WAIT and LONG_WAIT cycles
  output logic waited_short [2],
  output logic waited_long [2],

  // Words of the tile's current crossing held, the arriving one included, with the place of
  // the arriving word (0 current, 1 next, 2 neither). With skip_soon, every word of the current
  // crossing left after this cycle's pops leaves in the next cycle: the join pops the two
  // oldest, and the FIFO drops the others behind them.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0] push_place,
  input  logic advance,
  input  logic skip_soon,
  // verilator lint_on UNUSEDSIGNAL
  output logic [$clog2(DEPTH+1)-1:0] current_held,
  output logic skipping,
  output logic skip_all,
  output logic skip_done
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Pointers and occupancy
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W-1:0] write_q;
  logic [COUNT_W-1:0] count_q;
  logic push_q;
  logic refused_q;
  logic count_1_q;
  logic count_ge1_q;
  logic count_ge2_q;
  logic count_ge3_q;
  logic count_ge4_q;
  logic [1:0] short_q;
  logic [1:0] long_q;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] count_skip;
  logic [POINTER_W-1:0] read_next;
  logic [POINTER_W-1:0] stored;
  logic full_soon;
  logic take_soon;
  logic [POINTER_W-1:0] write_next;

  assign count_next = jumped_q ? count_skip : count_q + COUNT_W'(push_q) - COUNT_W'(pop);
  assign write_next = write_q + POINTER_W'(push_q);

  // A pop in the same cycle is not counted, so that the entry enables come from registers
  assign full_soon = (count_q + COUNT_W'(push_q)) >= COUNT_W'(DEPTH);
  assign take_soon = push_soon && !full_soon && !reject_soon;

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
      count_ge3_q <= 1'b0;
      count_ge4_q <= 1'b0;
      short_q <= '0;
      long_q <= '0;
    end else begin
      read_q <= read_next;
      write_q <= write_next;
      count_q <= count_next;
      push_q <= take_soon;
      refused_q <= push_soon && !take_soon;
      count_1_q <= count_next == COUNT_W'(1);
      count_ge1_q <= count_next >= COUNT_W'(1);
      count_ge2_q <= count_next >= COUNT_W'(2);
      count_ge3_q <= count_next >= COUNT_W'(3);
      count_ge4_q <= count_next >= COUNT_W'(4);
      for (int h = 0; h < 2; h++) begin
        short_q[h] <= count_next >= COUNT_W'(SHORT_WAIT + h);
        long_q[h] <= count_next >= COUNT_W'(LONG_WAIT + h);
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_waited
    assign waited_short[h] = short_q[h];
    assign waited_long[h] = long_q[h];
  end

  assign refused = refused_q;
  assign ready_soon = (count_next != '0) || take_soon;

  // Store, one gate an entry
  logic [DEPTH-1:0] entry_enable_q;
  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_enable_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_enable_q[i] <= take_soon && (write_next == POINTER_W'(i));
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_q;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable_q[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[i] = entry_q;
  end

  // End of the current crossing's words in the store, known once one of them has arrived while
  // the crossing was current, or at the advance when no word beyond the next crossing is held.
  // A skip of more than two words moves the read pointer to two words short of that end, so
  // that the window refills from the end while the join pops the two oldest.
  logic jumped_q;

  assign stored = write_q - read_q;

  if (ENDS) begin : g_ends
    logic current_known_q;
    logic later_q;
    logic skip_q;
    logic skip_all_q;
    logic [POINTER_W-1:0] current_end_q;
    logic current_known;
    logic [POINTER_W-1:0] current_end;

    assign current_known = current_known_q || (push_q && (push_place == 2'd0));
    assign current_end = (push_q && (push_place == 2'd0)) ? write_next : current_end_q;
    assign current_held = current_known ? COUNT_W'(POINTER_W'(current_end - read_q)) : '0;

    assign count_skip = COUNT_W'(stored) + COUNT_W'(push_q) - COUNT_W'(2);
    assign read_next = (skip_soon && (current_held > COUNT_W'(pop) + COUNT_W'(2))) ? current_end - POINTER_W'(2) :
                       read_q + POINTER_W'(pop);

    // A word beyond the next crossing may be held from its arrival until the FIFO is empty
    always_ff @(posedge clk) begin
      if (reset) begin
        current_known_q <= 1'b0;
        later_q <= 1'b0;
        skip_q <= 1'b0;
        skip_all_q <= 1'b0;
        jumped_q <= 1'b0;
      end else begin
        current_known_q <= advance ? !(later_q || (push_q && (push_place == 2'd2))) :
                           (current_held > COUNT_W'(pop));
        later_q <= (later_q || (push_q && (push_place == 2'd2))) && (count_next != '0);
        skip_q <= skip_soon;
        skip_all_q <= skip_soon && (current_held > COUNT_W'(pop) + COUNT_W'(1));
        jumped_q <= skip_soon && (current_held > COUNT_W'(pop) + COUNT_W'(2));
      end
    end

    always_ff @(posedge clk) begin
      current_end_q <= advance ? write_next : current_end;
    end

    assign skipping = skip_q;
    assign skip_all = skip_all_q;
    assign skip_done = skip_q && (current_held == (skip_all_q ? COUNT_W'(2) : COUNT_W'(1)));
  end else begin : g_no_ends
    assign count_skip = '0;
    assign read_next = read_q + POINTER_W'(pop);
    assign current_held = '0;
    assign jumped_q = 1'b0;
    assign skipping = 1'b0;
    assign skip_all = 1'b0;
    assign skip_done = 1'b0;
  end

  // Window of the two oldest words, the arriving word standing in for a missing one
  logic [WIDTH-1:0] window_q [2];
  logic window_enable_q;
  logic window_clk;
  logic third_held;
  logic fourth_held;
  logic [WIDTH-1:0] third;
  logic [WIDTH-1:0] fourth;

  assign head_valid[0] = count_ge1_q || push_q;
  assign head_data[0] = count_ge1_q ? window_q[0] : push_data;
  assign head_valid[1] = count_ge2_q || (count_1_q && push_q);
  assign head_data[1] = count_ge2_q ? window_q[1] : push_data;
  assign third_held = jumped_q ? (stored > POINTER_W'(2)) : count_ge3_q;
  assign fourth_held = jumped_q ? (stored > POINTER_W'(3)) : count_ge4_q;
  assign third = third_held ? entry[read_q + POINTER_W'(2)] : push_data;
  assign fourth = fourth_held ? entry[read_q + POINTER_W'(3)] : push_data;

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
    case (pop)
      2'd0: begin
        window_q[0] <= head_data[0];
        window_q[1] <= head_data[1];
      end
      2'd1: begin
        window_q[0] <= head_data[1];
        window_q[1] <= third;
      end
      default: begin
        window_q[0] <= third;
        window_q[1] <= fourth;
      end
    endcase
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
      assert (!jumped_q || (pop == 2'd2)) else $error("join FIFO skip with %0d words popped", pop);
    end
  end
`endif

endmodule
