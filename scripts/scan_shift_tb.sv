// Scan shift through every chain of a placed or routed netlist of djt_tile or djt_top
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif

  // Cycles of known output that each chain must follow its input for
  localparam int WINDOW = 256;
  localparam int HISTORY = 65536;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected: with scan_en high every flop takes SI,
  // and the clock gates are held open by their test enable.
`ifdef SCAN_TOP
  djt_top dut (
    .clk(clk),
    .axi_aclk(clk),
    .rst_n(1'b1),
    .axi_aresetn(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  djt_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Shift clock, 100 MHz
  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  bit [CHAINS-1:0] pattern [HISTORY];
  int first_known [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int flops_expected;
  int limit;
  int total;
  int failures;

  function automatic bit all_settled(int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] < 0 || cycle < first_known[c] + WINDOW) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The input bit of cycle k enters before edge k + 1, so a chain of L flops shows it after
  // edge k + L. The flops start unknown, which makes L the first edge after which the
  // output is known. From then on the output must repeat the input L edges back, inverted
  // or not, for the whole window.
  initial begin
    int cycle;
    logic [CHAINS-1:0] sample;
    bit [CHAINS-1:0] expected;

    if (!$value$plusargs("flops=%d", flops_expected)) begin
      $display("SCAN FAIL: no +flops given");
      $finish;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = flops_expected + 64;
    end
    if (limit + WINDOW >= HISTORY) begin
      limit = HISTORY - WINDOW - 1;
    end
    void'($urandom(20261));
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      inverted[c] = -1;
      mismatches[c] = 0;
    end

    scan_en = 1;
    cycle = 0;
    while (cycle < limit + WINDOW && !all_settled(cycle)) begin
      @(negedge clk);
      pattern[cycle] = $urandom;
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      cycle++;
      sample = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0) begin
          if (!$isunknown(sample[c])) begin
            first_known[c] = cycle;
            inverted[c] = sample[c] ^ pattern[0][c];
          end
        end else if (cycle < first_known[c] + WINDOW) begin
          expected = pattern[cycle - first_known[c]];
          if ($isunknown(sample[c]) || (sample[c] ^ expected[c]) != inverted[c]) begin
            mismatches[c]++;
          end
        end
      end
    end

    // One line a chain, then the verdict
    total = 0;
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] < 0) begin
        $display("FIGURE scan_chain_%0d_length unknown", c);
        $display("chain %0d: output still unknown after %0d cycles, the chain is broken", c, cycle);
        failures++;
        continue;
      end
      $display("FIGURE scan_chain_%0d_length %0d", c, first_known[c]);
      $display("FIGURE scan_chain_%0d_inverted %0d", c, inverted[c]);
      total += first_known[c];
      if (mismatches[c] > 0) begin
        $display("chain %0d: output departs from the input %0d cycles back in %0d of %0d cycles, the chain is broken",
                 c, first_known[c], mismatches[c], WINDOW);
        failures++;
      end else if (inverted[c] != first_known[c] % 2) begin
        $display("chain %0d: %0d flops but the output is %0sinverted, so the chain has an odd number of extra inversions",
                 c, first_known[c], inverted[c] ? "" : "not ");
        failures++;
      end
    end
    $display("FIGURE scan_chain_flops %0d", total);
    $display("FIGURE scan_flops %0d", flops_expected);
    if (total != flops_expected) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, flops_expected);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    end else begin
      $display("SCAN FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
