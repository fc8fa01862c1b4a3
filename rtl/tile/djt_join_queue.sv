// Queue of join decisions, in cone order: up to two words in and two out a cycle. The words
// shift towards the head, so the two oldest are always in registers.
module djt_join_queue #(
  parameter int DEPTH = 24,
  parameter int WIDTH = 9
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [1:0] push,
  input  logic [WIDTH-1:0] push_data [2],
  input  logic enable_soon,

  output logic head_valid [2],
  output logic [WIDTH-1:0] head_data [2],
  input  logic [1:0] pop,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] kept;
  logic [COUNT_W-1:0] count_next;

  assign kept = count_q - COUNT_W'(pop);
  assign count_next = kept + COUNT_W'(push);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  assign count = count_q;

  // Entries, clocked while the queue holds or may receive a word
  logic enable_q;
  logic queue_clk;
  logic [WIDTH-1:0] entry_q [DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable_soon || (count_next != '0);
    end
  end

  djt_clock_gate u_gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] after_one;
    logic [WIDTH-1:0] after_two;
    logic [WIDTH-1:0] shifted;

    assign after_one = entry_q[(i + 1 < DEPTH) ? i + 1 : i];
    assign after_two = entry_q[(i + 2 < DEPTH) ? i + 2 : i];
    assign shifted = (pop == 2'd2) ? after_two : (pop == 2'd1) ? after_one : entry_q[i];

    always_ff @(posedge queue_clk) begin
      if (COUNT_W'(i) < kept) begin
        entry_q[i] <= shifted;
      end else if (COUNT_W'(i) == kept) begin
        entry_q[i] <= push_data[0];
      end else begin
        entry_q[i] <= push_data[1];
      end
    end
  end

  assign head_valid[0] = count_q >= COUNT_W'(1);
  assign head_valid[1] = count_q >= COUNT_W'(2);
  assign head_data[0] = entry_q[0];
  assign head_data[1] = entry_q[1];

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
      assert (COUNT_W'(pop) <= count_q) else $error("join queue popped %0d of %0d", pop, count_q);
      assert ((COUNT_W+1)'(kept) + (COUNT_W+1)'(push) <= (COUNT_W+1)'(DEPTH))
        else $error("join queue overflow");
    end
  end
`endif

endmodule
