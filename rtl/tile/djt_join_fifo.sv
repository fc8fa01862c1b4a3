// Join FIFO of one lane and one stream, with its two oldest words in registers.
// Every word is written to the store, whose entry gates open from a register set a cycle
// ahead. The two oldest words are mirrored in the window registers, so the join reads them
// without a mux, and a word arriving into an empty FIFO is seen in the cycle it arrives.
// Stored words carry a 2-bit run number in place of their crossing, and a table of four
// crossing IDs, one a run, tells each word's place against the tile's current crossing.
// The join may take up to two words a cycle, or skip the whole run of the oldest word when at
// most one stored word follows it. The store's entries of the two window words are free once
// copied, so the FIFO holds DEPTH + 2 words. A word arriving into a full FIFO is refused, or
// with EVICT it pushes out the oldest word.
module djt_join_fifo
  import djt_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32,
  parameter bit EVICT = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Arriving word, announced a cycle ahead
  input  logic push_soon,
  input  logic [WIDTH-1:0] push_data,
  input  logic [XID_W-1:0] push_xid,
  output logic refused,
  output logic evicted,
  output logic evicted_bank,
  output logic arriving,
  output logic arriving_current,

  // Tile's current crossing and the one after it
  input  logic [XID_W-1:0] current,
  input  logic [XID_W-1:0] current_next,

  // Oldest two words and their place: 0 current crossing, 1 next, 2 later
  output logic head_valid [2],
  output logic [WIDTH-1:0] head_data [2],
  output logic [1:0] head_place [2],
  output logic [XID_W-1:0] head_xid [2],
  input  logic [1:0] pop,
  output logic ready_soon,

  // Run of the oldest stored word, with a flag for a run that a skip can take: three words or
  // more, followed by at most one stored word. A skip takes the whole run, and comes only with a
  // pop of two.
  output logic oldest_current,
  output logic [$clog2(DEPTH+1)-1:0] run_length,
  output logic run_long,
  input  logic skip
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int STORED_W = WIDTH + 2;

  // Pointers and occupancy
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W-1:0] write_q;
  logic [FILL_W-1:0] count_q;
  logic push_q;
  logic refused_q;
  logic count_1_q;
  logic count_ge1_q;
  logic count_ge2_q;
  logic count_ge3_q;
  logic count_ge4_q;
  logic [FILL_W-1:0] count_next;
  logic full_soon;
  logic accept_soon;
  logic evict;
  logic [1:0] taken;
  logic [POINTER_W-1:0] write_next;

  // A skip takes the run in place of the two popped words, as an early operand beside the pop.
  // The words left after a run are counted from the write pointer, which keeps the subtraction
  // off the pointers' own path.
  logic [1:0] run_tag;
  logic [POINTER_W-1:0] run_end;
  logic [1:0] newest_q;
  logic [1:0] second_q;
  logic [POINTER_W-1:0] run_span;
  logic [POINTER_W-1:0] left;
  logic [POINTER_W-1:0] read_base;
  logic [FILL_W-1:0] count_base;

  assign run_span = run_end - read_q;
  assign run_length = (run_span == '0) ? FILL_W'(DEPTH) : FILL_W'(run_span);
  assign run_long = (run_end != (read_q + POINTER_W'(1))) && (run_end != (read_q + POINTER_W'(2))) &&
                    (second_q == run_tag);
  assign left = write_q - run_end;
  assign read_base = skip ? (run_end - POINTER_W'(2)) : read_q;
  assign count_base = skip ? (FILL_W'(left) + FILL_W'(2)) : count_q;

  // A full FIFO that keeps taking words pushes out its oldest one in a cycle without a pop. The
  // store's write then lands on the entry that the window copies in the same edge.
  assign evict = EVICT && push_q && (count_q == FILL_W'(DEPTH + 2)) && (pop == 2'd0) && !skip;
  assign taken = pop | {1'b0, evict};

  assign count_next = count_base + FILL_W'(push_q) - FILL_W'(taken);
  assign write_next = write_q + POINTER_W'(push_q);

  // A pop in the same cycle is not counted, so that the entry enables come from registers
  assign full_soon = (count_q + FILL_W'(push_q)) >= FILL_W'(DEPTH + 2);
  assign accept_soon = push_soon && (EVICT || !full_soon);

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
    end else begin
      read_q <= read_base + POINTER_W'(taken);
      write_q <= write_next;
      count_q <= count_next;
      push_q <= accept_soon;
      refused_q <= push_soon && !accept_soon;
      count_1_q <= count_next == FILL_W'(1);
      count_ge1_q <= count_next >= FILL_W'(1);
      count_ge2_q <= count_next >= FILL_W'(2);
      count_ge3_q <= count_next >= FILL_W'(3);
      count_ge4_q <= count_next >= FILL_W'(4);
    end
  end

  assign refused = refused_q;
  assign evicted = evict;
  assign arriving = push_q;
  assign ready_soon = (count_next != '0) || accept_soon;

  // Run of the arriving word: a new one whenever its crossing differs from the newest run's
  logic [XID_W-1:0] run_xid_q [4];
  logic new_run;
  logic [1:0] push_tag;
  logic [STORED_W-1:0] push_word;

  assign new_run = push_xid != run_xid_q[newest_q];
  assign push_tag = newest_q + 2'(new_run);
  assign push_word = {push_tag, push_data};

  // Store, one gate an entry
  logic [DEPTH-1:0] entry_enable_q;
  logic [STORED_W-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_enable_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_enable_q[i] <= accept_soon && (write_next == POINTER_W'(i));
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [STORED_W-1:0] entry_q;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable_q[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_word;
    end

    assign entry[i] = entry_q;
  end

  // Crossing and end of each run, the runs of the two newest words and a copy of the newest,
  // written with every push. The copy stands in for the one stored word that may follow a
  // skipped run, so that a skip never changes the store's read address. The crossings reset to
  // an ID that never occurs, so that the first word starts a run.
  logic end_clk;
  logic [POINTER_W-1:0] end_q [4];
  logic [STORED_W-1:0] newest_data_q;

  djt_clock_gate u_end_gate (
    .clk(clk),
    .enable(push_q || reset),
    .test_enable(scan_en),
    .gated_clk(end_clk)
  );

  always_ff @(posedge end_clk) begin
    if (reset) begin
      for (int r = 0; r < 4; r++) begin
        end_q[r] <= '0;
        run_xid_q[r] <= '1;
      end
      newest_q <= '0;
      second_q <= '0;
    end else begin
      if (new_run) begin
        run_xid_q[push_tag] <= push_xid;
      end
      end_q[push_tag] <= write_next;
      newest_data_q <= push_word;
      newest_q <= push_tag;
      second_q <= newest_q;
    end
  end

  assign run_end = end_q[run_tag];

  // Place of each run and of the arriving word
  function automatic logic [1:0] place_of(input logic [XID_W-1:0] xid, input logic [XID_W-1:0] now,
                                         input logic [XID_W-1:0] after);
    if (xid == now) begin
      return 2'd0;
    end
    if (xid == after) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  logic [1:0] run_place [4];
  logic [1:0] arriving_place;

  for (genvar r = 0; r < 4; r++) begin : g_run
    assign run_place[r] = place_of(run_xid_q[r], current, current_next);
  end

  assign arriving_place = place_of(push_xid, current, current_next);
  assign arriving_current = push_q && (arriving_place == 2'd0);

  // Window of the two oldest words, the arriving word standing in for a missing one
  logic [STORED_W-1:0] window_q [2];
  logic window_enable_q;
  logic window_clk;
  logic [STORED_W-1:0] third;
  logic [STORED_W-1:0] fourth;
  logic [1:0] window_tag [2];
  logic [STORED_W-1:0] head_word [2];

  assign window_tag[0] = window_q[0][STORED_W-1 -: 2];
  assign window_tag[1] = window_q[1][STORED_W-1 -: 2];
  assign run_tag = window_tag[0];

  assign head_valid[0] = count_ge1_q || push_q;
  assign head_word[0] = count_ge1_q ? window_q[0] : push_word;
  assign head_place[0] = count_ge1_q ? run_place[window_tag[0]] : arriving_place;
  assign head_xid[0] = count_ge1_q ? run_xid_q[window_tag[0]] : push_xid;
  assign head_valid[1] = count_ge2_q || (count_1_q && push_q);
  assign head_word[1] = count_ge2_q ? window_q[1] : push_word;
  assign head_place[1] = count_ge2_q ? run_place[window_tag[1]] : arriving_place;
  assign head_xid[1] = count_ge2_q ? run_xid_q[window_tag[1]] : push_xid;
  assign head_data[0] = head_word[0][WIDTH-1:0];
  assign head_data[1] = head_word[1][WIDTH-1:0];
  assign oldest_current = count_ge1_q && (run_place[window_tag[0]] == 2'd0);
  assign evicted_bank = run_xid_q[window_tag[0]][0];

  // Words after the two popped ones, or after the skipped run. A run is followed by a stored word
  // when the newest stored word is of another run.
  logic [STORED_W-1:0] after_pop;
  logic [STORED_W-1:0] after_skip;

  assign after_pop = count_ge3_q ? entry[read_q + POINTER_W'(2)] : push_word;
  assign after_skip = (newest_q != run_tag) ? newest_data_q : push_word;
  assign third = skip ? after_skip : after_pop;
  assign fourth = (count_ge4_q && !skip) ? entry[read_q + POINTER_W'(3)] : push_word;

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
    case (taken)
      2'd0: begin
        window_q[0] <= head_word[0];
        window_q[1] <= head_word[1];
      end
      2'd1: begin
        window_q[0] <= head_word[1];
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
      assert (!skip || ((pop == 2'd2) && count_ge1_q && run_long && (run_length >= FILL_W'(3)) &&
                        (run_length <= count_q)))
        else $error("join FIFO skipped a run of %0d words with a pop of %0d", run_length, pop);
      assert (!(push_q && new_run && count_ge1_q && (window_tag[0] == push_tag)))
        else $error("join FIFO started a run of crossing %0d on run %0d, which is still stored",
                    push_xid, push_tag);
    end
  end
`endif

endmodule
