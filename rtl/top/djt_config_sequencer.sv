// Start after a core reset and commit of the settings, on the configuration bus to every tile.
// Once every stream has shown a crossing after the reset, the start message goes out with
// F = newest crossing seen + 2. A commit takes a snapshot of the written settings and
// C = newest crossing started on any stream + 14, then sends words 0 to 5 and the apply message.
// A commit taken at once does both at its write. A held commit takes its snapshot at its write
// and its C at its release.
// After an apply the bus stays quiet until every stream has shown C or a later crossing, its
// track words, two stages behind the taps, have reached the tiles, and the merger has taken every
// tile's result of C - 1, so that every tile has closed the crossings before C and put the new
// settings in force. A commit is pending until then, and a second commit is held until the first
// is no longer pending. A held commit keeps its own copy of the settings, taken at its write,
// because an AXI reset that drops its response lets later settings writes in before it goes out.
//
// A commit written before the start applies from F and follows the start message at once. Any
// other commit goes out as soon as the bus is free, since a stream may skip F and start C first.
module djt_config_sequencer
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Stream watch
  input  logic all_seen,
  input  logic [XID_W-1:0] newest_plus_two,
  input  logic target_reached,
  output logic target_arm,
  output logic [XID_W-1:0] target_xid,

  // Register file
  input  logic commit,
  input  logic [CFG_WORDS*CFG_DATA_W-1:0] tile_words,
  input  logic [SETS*10-1:0] mult_settings,
  output logic commit_hold,

  // Status
  output logic [XID_W-1:0] first_xid,
  output logic started,
  output logic pending,
  output logic [XID_W-1:0] apply_xid,

  // Configuration bus
  output logic cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_data,

  // Merger
  output logic start_valid,
  output logic [XID_W-1:0] start_xid,
  output logic mult_apply_valid,
  output logic [XID_W-1:0] mult_apply_xid,
  output logic [SETS*10-1:0] mult_image
);

  // The track words of C leave the taps' stage two cycles before they reach a tile port.
  localparam int SETTLE_CYCLES = 2;

  // A jump can start any crossing up to 13 past the newest right after the write, well before
  // the apply message reaches the lanes. C is one past the longest jump, so no stream starts it
  // before its next crossing, 32 or more cycles after the write.
  localparam logic [XID_W-1:0] PAST_JUMP = XID_W'(12);

  // Meaningful bits of words 0 and 1; the rest of those words is 0
  localparam int QUALIFIER_W = ENERGY_W + 2 * TIME_W;

  logic started_q;
  logic start_send_q;
  logic [XID_W-1:0] first_xid_q;
  logic queued_q;
  logic sending_q;
  logic commit_settling_q;
  logic hold_q;
  logic hold_load_q;
  logic snapshot_load_q;
  logic snapshot_from_hold_q;
  logic [CFG_ADDR_W-1:0] word_q;
  logic [XID_W-1:0] apply_xid_q;
  logic [XID_W-1:0] target_xid_q;
  logic target_arm_q;
  logic mult_apply_valid_q;
  logic [SETTLE_CYCLES-1:0] settle_q;
  logic cfg_valid_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [CFG_DATA_W-1:0] cfg_data_q;
  logic [QUALIFIER_W-1:0] snapshot_qualifier_q;
  logic [TIME_W-1:0] snapshot_late_q;
  logic [SETS*CFG_DATA_W-1:0] snapshot_sets_q;
  logic [SETS*10-1:0] snapshot_mult_q;
  logic [QUALIFIER_W-1:0] held_qualifier_q;
  logic [TIME_W-1:0] held_late_q;
  logic [SETS*CFG_DATA_W-1:0] held_sets_q;
  logic [SETS*10-1:0] held_mult_q;

  logic begin_send;
  logic release_hold;
  logic settle_done;
  logic bus_load;
  logic bus_clk;
  logic snapshot_clk;
  logic held_clk;
  logic [CFG_DATA_W-1:0] word_data;
  logic [XID_W-1:0] commit_xid;

  assign pending = queued_q | sending_q | commit_settling_q | hold_q;
  assign begin_send = queued_q & started_q & ~start_send_q & ~sending_q & ~commit_settling_q;
  assign release_hold = hold_q & ~queued_q & ~sending_q & ~commit_settling_q;
  assign settle_done = commit_settling_q & settle_q[SETTLE_CYCLES-1];

  // A commit taken before the start or in its cycle applies from F
  assign commit_xid = started_q ? xid_add(newest_plus_two, PAST_JUMP) : newest_plus_two;

  // Start and commit control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      start_send_q <= 1'b0;
      first_xid_q <= '0;
      queued_q <= 1'b0;
      sending_q <= 1'b0;
      commit_settling_q <= 1'b0;
      hold_q <= 1'b0;
      hold_load_q <= 1'b0;
      snapshot_load_q <= 1'b0;
      snapshot_from_hold_q <= 1'b0;
      word_q <= '0;
      apply_xid_q <= '0;
      target_xid_q <= '0;
      target_arm_q <= 1'b0;
      mult_apply_valid_q <= 1'b0;
    end else begin
      start_send_q <= 1'b0;
      hold_load_q <= 1'b0;
      snapshot_load_q <= 1'b0;
      snapshot_from_hold_q <= 1'b0;
      target_arm_q <= 1'b0;
      mult_apply_valid_q <= 1'b0;

      // Start after a core reset
      if (all_seen & ~started_q) begin
        started_q <= 1'b1;
        start_send_q <= 1'b1;
        first_xid_q <= newest_plus_two;
        if (queued_q) begin
          apply_xid_q <= newest_plus_two;
        end
      end

      // Commit, taken at once or held while the previous one is pending
      if (commit) begin
        if (pending) begin
          hold_q <= 1'b1;
          hold_load_q <= 1'b1;
        end else begin
          queued_q <= 1'b1;
          snapshot_load_q <= 1'b1;
          apply_xid_q <= commit_xid;
        end
      end

      // A commit written in the release cycle joins the held one with its own, newer settings
      if (release_hold) begin
        hold_q <= 1'b0;
        hold_load_q <= 1'b0;
        queued_q <= 1'b1;
        snapshot_load_q <= 1'b1;
        snapshot_from_hold_q <= ~commit;
        apply_xid_q <= commit_xid;
      end

      // Broadcast: words 0 to 5, then the apply message
      if (begin_send) begin
        queued_q <= 1'b0;
        sending_q <= 1'b1;
        word_q <= '0;
        target_xid_q <= apply_xid_q;
        target_arm_q <= 1'b1;
      end
      if (settle_done) begin
        commit_settling_q <= 1'b0;
      end
      if (sending_q) begin
        word_q <= word_q + 1'b1;
        if (word_q == CFG_APPLY) begin
          sending_q <= 1'b0;
          commit_settling_q <= 1'b1;
          mult_apply_valid_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || target_arm_q) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[SETTLE_CYCLES-2:0], target_reached};
    end
  end

  // Snapshot of the written settings
  djt_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load_q),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_from_hold_q) begin
      snapshot_qualifier_q <= held_qualifier_q;
      snapshot_late_q <= held_late_q;
      snapshot_sets_q <= held_sets_q;
      snapshot_mult_q <= held_mult_q;
    end else begin
      snapshot_qualifier_q <= tile_words[0 +: QUALIFIER_W];
      snapshot_late_q <= tile_words[CFG_DATA_W +: TIME_W];
      snapshot_sets_q <= tile_words[2*CFG_DATA_W +: SETS*CFG_DATA_W];
      snapshot_mult_q <= mult_settings;
    end
  end

  // Settings of a held commit, as written before it
  djt_clock_gate u_held_gate (
    .clk(clk),
    .enable(hold_load_q),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_qualifier_q <= tile_words[0 +: QUALIFIER_W];
    held_late_q <= tile_words[CFG_DATA_W +: TIME_W];
    held_sets_q <= tile_words[2*CFG_DATA_W +: SETS*CFG_DATA_W];
    held_mult_q <= mult_settings;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [2*CFG_DATA_W-QUALIFIER_W-TIME_W-1:0] unused_zero_bits;
  assign unused_zero_bits = {tile_words[CFG_DATA_W-1:QUALIFIER_W], tile_words[2*CFG_DATA_W-1:CFG_DATA_W+TIME_W]};
  // verilator lint_on UNUSEDSIGNAL

  // Bus words
  always_comb begin
    case (word_q)
      3'd0: word_data = CFG_DATA_W'(snapshot_qualifier_q);
      3'd1: word_data = CFG_DATA_W'(snapshot_late_q);
      3'd2: word_data = snapshot_sets_q[0*CFG_DATA_W +: CFG_DATA_W];
      3'd3: word_data = snapshot_sets_q[1*CFG_DATA_W +: CFG_DATA_W];
      3'd4: word_data = snapshot_sets_q[2*CFG_DATA_W +: CFG_DATA_W];
      3'd5: word_data = snapshot_sets_q[3*CFG_DATA_W +: CFG_DATA_W];
      default: word_data = CFG_DATA_W'(apply_xid_q);
    endcase
  end

  assign bus_load = start_send_q | sending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= bus_load;
    end
  end

  djt_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bus_load),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (start_send_q) begin
      cfg_addr_q <= CFG_START;
      cfg_data_q <= CFG_DATA_W'(first_xid_q);
    end else begin
      cfg_addr_q <= word_q;
      cfg_data_q <= word_data;
    end
  end

  // Outputs
  assign target_arm = target_arm_q;
  assign target_xid = target_xid_q;
  assign commit_hold = hold_q;
  assign first_xid = first_xid_q;
  assign started = started_q;
  assign apply_xid = apply_xid_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;
  assign start_valid = start_send_q;
  assign start_xid = first_xid_q;
  assign mult_apply_valid = mult_apply_valid_q;
  assign mult_apply_xid = apply_xid_q;
  assign mult_image = snapshot_mult_q;

endmodule
