// Runs the top-level testbench as it is and watches djt_top's control outputs for unknown values
module xstate_tb;

  djt_tb bench ();

  localparam int OUTPUTS = 14;
  localparam int REPORT_LIMIT = 10;

  string names [OUTPUTS] = '{
    "trig_valid", "trig_last", "l1a_ready", "ro_valid", "ro_last",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[0]", "s_axi_bresp[1]",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[0]", "s_axi_rresp[1]"
  };

  logic [OUTPUTS-1:0] controls;
  assign controls = {
    bench.s_axi_rresp[1], bench.s_axi_rresp[0], bench.s_axi_rvalid, bench.s_axi_arready,
    bench.s_axi_bresp[1], bench.s_axi_bresp[0], bench.s_axi_bvalid, bench.s_axi_wready,
    bench.s_axi_awready, bench.ro_last, bench.ro_valid, bench.l1a_ready, bench.trig_last,
    bench.trig_valid
  };

  bit released;
  longint samples;
  longint unknown;
  int unknown_of [OUTPUTS];

  // Both resets are held from time 0. Checking starts at the first edge after both are
  // released and goes on to the end, mid-run resets included, since the outputs are forced
  // low through a reset.
  always @(posedge bench.clk) begin
    if (!released && bench.rst_n === 1'b1 && bench.axi_aresetn === 1'b1) begin
      released = 1;
    end
    if (released) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        samples++;
        if ($isunknown(controls[i])) begin
          unknown++;
          unknown_of[i]++;
          if (unknown <= REPORT_LIMIT) begin
            $display("unknown: %s is %b in cycle %0d", names[i], controls[i], bench.cyc);
          end
        end
      end
    end
  end

  final begin
    $display("FIGURE control_samples %0d", samples);
    $display("FIGURE control_unknown %0d", unknown);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_of[i] > 0) begin
        $display("%s unknown in %0d cycles", names[i], unknown_of[i]);
      end
    end
    if (samples == 0) begin
      $display("XSTATE FAIL: the resets were never released");
    end else if (unknown > 0) begin
      $display("XSTATE FAIL: %0d unknown control output samples", unknown);
    end else begin
      $display("XSTATE PASS: %0d control output samples, none unknown", samples);
    end
  end

endmodule
