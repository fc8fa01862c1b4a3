// Self-checking testbench of djt_top against the reference model
module djt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import djt_pkg::*;
  import djt_model_pkg::*;
  import djt_tb_pkg::*;

  localparam int LATENCY_LIMIT = 28;
  localparam int ENGINE_LATENCY = 24;
  localparam int STREAM_START = 64;
  localparam int MISMATCH_LIMIT = 20;
  localparam int DEFER_LIMIT = 3000;
  // A held commit can keep its write response back for about 500 cycles, and a read offered just
  // after an AXI reset must not wait for one that the reset dropped
  localparam int COMMIT_HOLD_LIMIT = 520;
  localparam int AXI_RESET_READ_LIMIT = 40;
  // Address channels across a core reset, in rising edges of axi_aclk after rst_n changes: the
  // last edge of the reset at which an address can still be taken, and the edge after the
  // release at which the channels open, so that an address is taken from the next one
  localparam int AXI_CLOSE_EDGE = 1;
  localparam int AXI_OPEN_EDGE = 5;

  // Run options
  string test_name;
  int seed;
  bit verbose;
  int adjacent_loss;
  int orphan_burst;
  int crossings_option;
  real period_ns;
  int high_ps;
  int low_ps;

  // Clocks
  logic clk;
  logic axi_aclk;
  int cyc = 0;
  bit clock_ready = 0;

  // Ports
  logic rst_n;
  logic axi_aresetn;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;
  cone_beat_t drive_north;
  cone_beat_t drive_south;
  track_beat_t drive_track;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic trig_valid;
  logic trig_last;
  logic [63:0] trig_data;
  logic l1a_valid;
  logic l1a_ready;
  logic [XID_W-1:0] l1a_xid;
  logic ro_valid;
  logic ro_ready;
  logic ro_last;
  logic [63:0] ro_data;

  djt_top dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cone_n_valid(drive_north.valid),
    .cone_n_index(drive_north.index),
    .cone_n_cells(drive_north.cells),
    .cone_n_xid(drive_north.xid),
    .cone_n_last(drive_north.last),
    .cone_s_valid(drive_south.valid),
    .cone_s_index(drive_south.index),
    .cone_s_cells(drive_south.cells),
    .cone_s_xid(drive_south.xid),
    .cone_s_last(drive_south.last),
    .trk_valid(drive_track.valid),
    .trk_index(drive_track.index),
    .trk_count(drive_track.count),
    .trk_xid(drive_track.xid),
    .trk_last(drive_track.last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .trig_valid(trig_valid),
    .trig_last(trig_last),
    .trig_data(trig_data),
    .l1a_valid(l1a_valid),
    .l1a_ready(l1a_ready),
    .l1a_xid(l1a_xid),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_last(ro_last),
    .ro_data(ro_data)
  );

  // Bench state
  djt_model model;
  djt_stimulus stim;
  djt_content content;
  djt_random rng;
  djt_random ready_rng;
  djt_random noise_rng;
  bit noisy;

  int mismatches;
  int watchdog_limit;
  bit finishing;

  // Core reset as the monitor saw it
  bit in_core_reset;
  int core_reset_cycle;
  int core_release_cycle;

  // Trigger stream
  int trig_beat;
  djt_record trig_current;
  djt_record record_queue[$];
  int next_record_seq;
  int last_record_seq;
  int record_done_seq[$];
  int record_done_cycle[$];
  int records_checked;
  int records_good;
  longint cones_good;
  int worst_latency;
  int latency_checked;
  bit engine_latency_check;
  int due_seq;
  int due_cycle;
  int previous_record_end;
  bit previous_record_unmarked;

  // Level-1 requests and readout
  int l1a_todo[$];
  bit l1a_taken;
  djt_request request_queue[$];
  djt_response response_current;
  int ro_beat;
  bit ro_holding;
  logic [63:0] ro_held_data;
  logic ro_held_last;
  djt_response response_queue[$];
  int ro_ready_percent;
  bit ro_hold_low;
  int requests_taken;
  int responses_checked;
  int status_seen[4];
  int status_at_age[int];

  // Commits
  int commit_w_cycle;
  int last_commit_b_cycle;
  bit axi_write_taken_flag;

  // Stream plan
  int plan_base;
  int plan_seq;
  int offset[3];
  int pending_gap;
  int orphan_seqs[$];
  int jump_seqs[$];

  // Coverage of directed cases
  bit seen_energy_one;
  bit seen_median_low;
  bit seen_median_high;
  bit seen_fraction_full;
  bit seen_fire_edge;

  //--------------------------------------------------------------------------
  // Reporting

  function void phase(string text);
    $display("cycle %0d: %s", cyc, text);
  endfunction

  function void mismatch(string text);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cyc, text);
    end
  endfunction

  function void report_faults();
    while (model.faults.size() > 0) begin
      mismatch({"stimulus: ", model.faults.pop_front()});
    end
    while (stim.errors.size() > 0) begin
      mismatch({"plan: ", stim.errors.pop_front()});
    end
  endfunction

  task automatic finish_run();
    report_faults();
    $display("FIGURE worst_latency_cycles %0d", worst_latency);
    $display("FIGURE records_checked %0d", records_checked);
    $display("FIGURE readouts_checked %0d", responses_checked);
    if (stim.pair_rule) begin
      $display("FIGURE pairs_over_16_cycles %0d", stim.far_pairs);
    end
    if (mismatches == 0 && latency_checked == 0 && test_name != "errors") begin
      mismatch("no crossing had its latency checked");
    end
    if (mismatches > 0) begin
      $display("BENCH FAIL: %0d mismatches in test %s", mismatches, test_name);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Clocks: clk from +period_ns, axi_aclk at half its rate, rising edges together

  initial begin
    clk = 0;
    axi_aclk = 0;
    cyc = 0;
    wait (clock_ready);
    forever begin
      #(low_ps * 1ps);
      cyc = cyc + 1;
      clk = 1;
      axi_aclk = ~axi_aclk;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Inputs change on the falling edge of clk, half a cycle before the engine samples them

  initial begin
    drive_north = '0;
    drive_south = '0;
    drive_track = '0;
    l1a_valid = 0;
    l1a_xid = '0;
    ro_ready = 0;
    forever begin
      @(negedge clk);
      drive_streams(cyc + 1);
      drive_level1();
    end
  end

  function void drive_streams(int cycle);
    cone_beat_t north;
    cone_beat_t south;
    track_beat_t track;
    north = '0;
    south = '0;
    track = '0;
    north.xid = drive_north.xid;
    south.xid = drive_south.xid;
    track.xid = drive_track.xid;
    if (stim != null) begin
      if (stim.north.exists(cycle)) begin
        north = stim.north[cycle];
        stim.north.delete(cycle);
      end
      if (stim.south.exists(cycle)) begin
        south = stim.south[cycle];
        stim.south.delete(cycle);
      end
      if (stim.track.exists(cycle)) begin
        track = stim.track[cycle];
        stim.track.delete(cycle);
      end
    end
    if (noisy) begin
      north = scramble_cones(north);
      south = scramble_cones(south);
      track = scramble_tracks(track);
    end
    drive_north = north;
    drive_south = south;
    drive_track = track;
  endfunction

  // Lanes without a word, and the crossing ID of a cycle without a word or marker, carry
  // arbitrary bits, because the streams are valid-only
  function cone_beat_t scramble_cones(cone_beat_t beat);
    logic [31:0] bits;
    for (int lane = 0; lane < EDGE_LANES; lane++) begin
      if (!beat.valid[lane]) begin
        bits = noise_rng.next();
        beat.index[INDEX_W*lane +: INDEX_W] = bits[INDEX_W-1:0];
        for (int w = 0; w < LANE_CELLS_W / 32; w++) begin
          beat.cells[LANE_CELLS_W*lane + 32*w +: 32] = noise_rng.next();
        end
      end
    end
    if (!beat.last && beat.valid == 0) begin
      bits = noise_rng.next();
      beat.xid = bits[XID_W-1:0];
    end
    return beat;
  endfunction

  function track_beat_t scramble_tracks(track_beat_t beat);
    logic [31:0] bits;
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      if (!beat.valid[lane]) begin
        bits = noise_rng.next();
        beat.index[INDEX_W*lane +: INDEX_W] = bits[INDEX_W-1:0];
        beat.count[TRACK_W*lane +: TRACK_W] = bits[31:24];
      end
    end
    if (!beat.last && beat.valid == 0) begin
      bits = noise_rng.next();
      beat.xid = bits[XID_W-1:0];
    end
    return beat;
  endfunction

  function void drive_level1();
    if (l1a_valid && l1a_taken) begin
      l1a_valid = 0;
      void'(l1a_todo.pop_front());
    end
    l1a_taken = 0;
    if (!l1a_valid && l1a_todo.size() > 0) begin
      l1a_valid = 1;
      l1a_xid = l1a_todo[0][XID_W-1:0];
    end
    ro_ready = !ro_hold_low && (ro_ready_percent >= 100 || ready_rng.chance(ro_ready_percent));
  endfunction

  //--------------------------------------------------------------------------
  // Monitor: every rising edge of clk

  initial begin
    forever begin
      @(posedge clk);
      on_edge();
    end
  end

  function void on_edge();
    bit axi_edge;
    axi_edge = (axi_aclk == 1);

    if (rst_n !== 1'b1) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        core_reset_cycle = cyc;
        on_core_reset();
      end
    end else if (in_core_reset) begin
      in_core_reset = 0;
      core_release_cycle = cyc;
      model.release_reset(cyc);
    end

    check_reset_outputs(axi_edge);
    check_unknowns(axi_edge);
    watch_level1();
    if (!in_core_reset) begin
      model.step(cyc, drive_north, drive_south, drive_track);
    end
    if (axi_edge) begin
      watch_axi();
    end
    watch_trigger();
    watch_readout();
    judge_pending();
    report_faults();

    if (cyc > watchdog_limit && !finishing) begin
      finishing = 1;
      mismatch($sformatf("watchdog: test %s still running at cycle %0d", test_name, cyc));
    end
  endfunction

  function void on_core_reset();
    if (model.commit_open) begin
      mismatch("core reset while a commit was being resolved");
    end
    judge_pending();
    if (record_queue.size() > 0 || response_queue.size() > 0) begin
      mismatch("core reset with records or responses not yet judged");
      record_queue.delete();
      response_queue.delete();
    end
    model.core_reset();
    trig_beat = 0;
    ro_beat = 0;
    ro_holding = 0;
    response_current = null;
    request_queue.delete();
    next_record_seq = -1;
    previous_record_unmarked = 0;
  endfunction

  // Every ready and valid output is low from the first edge of its domain's reset
  int axi_reset_edges;

  function void check_reset_outputs(bit axi_edge);
    if (in_core_reset && cyc > core_reset_cycle + 1 && cyc > 2) begin
      if (trig_valid !== 1'b0 || ro_valid !== 1'b0 || l1a_ready !== 1'b0) begin
        mismatch($sformatf("core reset: trig_valid %b ro_valid %b l1a_ready %b, all must be 0",
                           trig_valid, ro_valid, l1a_ready));
      end
      if (axi_edge && (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        mismatch($sformatf("core reset: s_axi_awready %b s_axi_arready %b, both must be 0",
                           s_axi_awready, s_axi_arready));
      end
    end
    // The slave takes the AXI reset from a register, so its outputs fall at the reset's first edge
    if (axi_edge) begin
      axi_reset_edges = (axi_aresetn !== 1'b1) ? axi_reset_edges + 1 : 0;
    end
    if (axi_edge && axi_reset_edges > 1 && cyc > 4) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
          s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        mismatch($sformatf("AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b, all must be 0",
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
    end
  endfunction

  function void check_unknowns(bit axi_edge);
    if (in_core_reset || cyc < core_release_cycle + 64 || core_release_cycle == 0) begin
      return;
    end
    if ($isunknown({trig_valid, ro_valid, l1a_ready})) begin
      mismatch($sformatf("unknown value: trig_valid %b ro_valid %b l1a_ready %b", trig_valid, ro_valid, l1a_ready));
    end
    if (trig_valid === 1'b1 && $isunknown({trig_last, trig_data})) begin
      mismatch("unknown bits in a trigger beat");
    end
    if (ro_valid === 1'b1 && $isunknown({ro_last, ro_data})) begin
      mismatch("unknown bits in a readout beat");
    end
    if (axi_edge && axi_aresetn === 1'b1 &&
        $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      mismatch("unknown value on an AXI handshake output");
    end
  endfunction

  //--------------------------------------------------------------------------
  // AXI address channels across a core reset

  realtime axi_edge_time;
  realtime core_fall_time;
  int reset_edges;
  int release_edges;
  int reset_address_edge;
  int channel_open_cycle;
  int release_address_cycle;

  initial begin
    forever begin
      @(posedge axi_aclk);
      axi_edge_time = $realtime;
      watch_channels();
    end
  end

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
  end

  // The ready outputs are registered on axi_aclk. An AXI reset is left out here.
  always @(s_axi_awready or s_axi_arready) begin
    if (clock_ready && axi_aresetn === 1'b1 && $realtime != axi_edge_time) begin
      mismatch($sformatf("s_axi_awready %b s_axi_arready %b changed %0.3f ns after a rising edge of axi_aclk, rst_n %b",
                         s_axi_awready, s_axi_arready, $realtime - axi_edge_time, rst_n));
    end
  end

  // Sampled at each rising edge of axi_aclk, before the edge acts
  function void watch_channels();
    bit address_taken;
    address_taken = (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) ||
                    (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1);
    if (rst_n !== 1'b1) begin
      release_edges = 0;
      reset_edges++;
      if (reset_edges == 1) begin
        reset_address_edge = 0;
      end
      if (address_taken && reset_address_edge == 0) begin
        reset_address_edge = reset_edges;
      end
      if (reset_edges > AXI_CLOSE_EDGE && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1)) begin
        mismatch($sformatf("core reset: s_axi_awready %b s_axi_arready %b at edge %0d of axi_aclk after rst_n fell, closed after edge %0d",
                           s_axi_awready, s_axi_arready, reset_edges, AXI_CLOSE_EDGE));
      end
      return;
    end
    reset_edges = 0;
    release_edges++;
    if (release_edges == 1) begin
      channel_open_cycle = 0;
      release_address_cycle = 0;
    end
    if (release_edges <= AXI_OPEN_EDGE && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1)) begin
      mismatch($sformatf("core reset: s_axi_awready %b s_axi_arready %b at edge %0d of axi_aclk after rst_n rose, open from edge %0d",
                         s_axi_awready, s_axi_arready, release_edges, AXI_OPEN_EDGE + 1));
    end
    if (release_edges == AXI_OPEN_EDGE + 1) begin
      channel_open_cycle = cyc;
    end
    if (address_taken && release_address_cycle == 0) begin
      release_address_cycle = cyc;
    end
  endfunction

  // A request reaches the register file one clk cycle after its handshake, and the register
  // file is in reset from the second clk edge of a core reset. A handshake at the first edge
  // therefore still reaches it before the reset.
  function bit request_in_reset();
    return rst_n !== 1'b1 && $realtime - core_fall_time > real'(high_ps + low_ps) / 1000.0;
  endfunction

  //--------------------------------------------------------------------------
  // Level-1 requests

  function int newest_record_before(int cycle);
    int result;
    result = -1;
    for (int i = record_done_cycle.size() - 1; i >= 0; i--) begin
      if (record_done_cycle[i] < cycle) begin
        result = record_done_seq[i];
        break;
      end
    end
    return result;
  endfunction

  function void watch_level1();
    if (l1a_valid === 1'b1 && l1a_ready === 1'b1) begin
      djt_request request;
      if (in_core_reset) begin
        mismatch("a Level-1 request was taken during the core reset");
      end
      request = new();
      request.xid = l1a_xid;
      request.taken_cycle = cyc;
      request.lower_seq = newest_record_before(cyc);
      request_queue.push_back(request);
      requests_taken++;
      l1a_taken = 1;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Trigger stream

  function void watch_trigger();
    if (in_core_reset) begin
      return;
    end
    if (trig_valid === 1'b1) begin
      if (trig_beat == 0) begin
        trig_current = new();
        trig_current.header_cycle = cyc;
        trig_current.seq = record_seq(trig_data[11:0]);
      end
      trig_current.beat[trig_beat] = trig_data;
      if (trig_last !== (trig_beat == 4)) begin
        mismatch($sformatf("trigger beat %0d of crossing %0d has trig_last %b", trig_beat,
                           trig_current.beat[0][11:0], trig_last));
      end
      trig_beat++;
      if (trig_beat == 5) begin
        trig_current.end_cycle = cyc;
        record_queue.push_back(trig_current);
        last_record_seq = trig_current.seq;
        record_done_seq.push_back(trig_current.seq);
        record_done_cycle.push_back(cyc);
        if (record_done_seq.size() > 64) begin
          void'(record_done_seq.pop_front());
          void'(record_done_cycle.pop_front());
        end
        trig_beat = 0;
      end
    end else if (trig_beat != 0) begin
      mismatch($sformatf("record of crossing %0d broken off after %0d beats", trig_current.beat[0][11:0], trig_beat));
      trig_beat = 0;
    end
  endfunction

  // Sequence number of a record from its header; the first after a reset fixes F
  function int record_seq(logic [XID_W-1:0] xid);
    int seq;
    if (model.waiting_start) begin
      string message;
      if (!model.resolve_start(xid, message)) begin
        mismatch({"start after reset: ", message});
      end
      next_record_seq = model.first_seq;
    end
    seq = next_record_seq;
    next_record_seq++;
    return seq;
  endfunction

  function void judge_pending();
    while (record_queue.size() > 0 && (model.settled(record_queue[0].seq) || finishing)) begin
      judge_record(record_queue.pop_front());
    end
    if (record_queue.size() > 0 && cyc - record_queue[0].end_cycle > DEFER_LIMIT) begin
      mismatch($sformatf("record of crossing %0d waited too long for a commit to resolve", xid_of(record_queue[0].seq)));
      void'(record_queue.pop_front());
    end
    while (response_queue.size() > 0 && (!model.commit_open || finishing)) begin
      judge_response(response_queue.pop_front());
    end
  endfunction

  function string candidate_text(logic [31:0] word);
    return $sformatf("{E %0d, time %0d, index %0d, mask %b}", word[31:19], signed_time(word[18:11]),
                     word[10:4], word[3:0]);
  endfunction

  function void judge_record(djt_record r);
    djt_crossing x;
    bit good;
    logic [63:0] got;
    logic [63:0] want;
    string where;
    bit behind_unmarked;

    records_checked++;
    where = $sformatf("record of crossing %0d", xid_of(r.seq));
    x = model.done_crossing(r.seq);
    if (x == null) begin
      mismatch($sformatf("%s (header %h): the crossing has not closed in the model", where, r.beat[0]));
      return;
    end
    good = 1;
    got = r.beat[0];
    want = x.record[0];
    if (got[11:0] !== want[11:0]) begin
      mismatch($sformatf("%s: crossing ID got %0d expected %0d", where, got[11:0], want[11:0]));
      good = 0;
    end
    if (got[21:12] !== want[21:12]) begin
      mismatch($sformatf("%s: delayed-jet count got %0d expected %0d", where, got[21:12], want[21:12]));
      good = 0;
    end
    if (got[25:22] !== want[25:22]) begin
      mismatch($sformatf("%s: fire bits got %b expected %b (set counts %0d %0d %0d %0d)", where, got[25:22],
                         want[25:22], x.set_count[0], x.set_count[1], x.set_count[2], x.set_count[3]));
      good = 0;
    end
    if (got[29:26] !== want[29:26]) begin
      mismatch($sformatf("%s: candidate count got %0d expected %0d", where, got[29:26], want[29:26]));
      good = 0;
    end
    if (got[53:30] !== want[53:30] || got[63:54] !== want[63:54]) begin
      for (int s = 0; s < TOP_SLOTS; s++) begin
        if (got[30 + 3*s +: 3] !== want[30 + 3*s +: 3]) begin
          mismatch($sformatf("%s: tile of slot %0d got %0d expected %0d", where, s, got[30 + 3*s +: 3],
                             want[30 + 3*s +: 3]));
        end
      end
      if (got[63:54] !== 0) begin
        mismatch($sformatf("%s: header bits 63:54 got %h expected 0", where, got[63:54]));
      end
      good = 0;
    end
    for (int b = 1; b <= 4; b++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] got_word;
        logic [31:0] want_word;
        got_word = r.beat[b][32*half +: 32];
        want_word = x.record[b][32*half +: 32];
        if (got_word !== want_word) begin
          mismatch($sformatf("%s: slot %0d got %s expected %s", where, 2*b - 2 + half, candidate_text(got_word),
                             candidate_text(want_word)));
          good = 0;
        end
        if (want_word[31:19] == 1) begin
          seen_energy_one = 1;
        end
        if (want_word != 0 && want_word[18:11] == 8'h80) begin
          seen_median_low = 1;
        end
        if (want_word != 0 && want_word[18:11] == 8'h7F) begin
          seen_median_high = 1;
        end
      end
    end
    note_coverage(x);

    // A header that waits behind the record of a crossing closed without a marker is exempt too,
    // and so is one behind a record exempt that way, while the port stays busy
    behind_unmarked = previous_record_unmarked && r.header_cycle == previous_record_end + 1;
    previous_record_end = r.end_cycle;
    previous_record_unmarked = x.latency_exempt || behind_unmarked;
    if (verbose) begin
      phase($sformatf("%s: header at %0d, last word or marker at %0d%s%s", where, r.header_cycle,
                      x.reference_cycle, x.latency_exempt ? ", closed without a marker" : "",
                      behind_unmarked ? ", behind the record of such a crossing" : ""));
    end
    if (!x.latency_exempt && !behind_unmarked) begin
      int latency;
      latency = r.header_cycle - x.reference_cycle;
      latency_checked++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        mismatch($sformatf("%s: header %0d cycles after the crossing's last word or marker, the limit is %0d",
                           where, latency, LATENCY_LIMIT));
        good = 0;
      end
    end
    if (engine_latency_check && !check_engine_latency(r, x, where)) begin
      good = 0;
    end
    if (good) begin
      records_good++;
      cones_good += x.valid_cones;
    end
  endfunction

  // The engine takes 24 cycles, and a header that finds the previous record still on the port
  // follows its last beat. The due cycle chains through the previous record's due cycle rather
  // than its header, so that one late record does not excuse the next. A header over the
  // 28-cycle limit has been reported already.
  function bit check_engine_latency(djt_record r, djt_crossing x, string where);
    int due;
    int latency;
    if (x.latency_exempt) begin
      due_seq = -1;
      return 1;
    end
    due = x.reference_cycle + ENGINE_LATENCY;
    if (due_seq == r.seq - 1 && due_cycle + 5 > due) begin
      due = due_cycle + 5;
    end
    due_seq = r.seq;
    due_cycle = due;
    latency = r.header_cycle - x.reference_cycle;
    $display("FIGURE header_latency_%0d_cycles %0d", xid_of(r.seq), latency);
    if (r.header_cycle <= due) begin
      return 1;
    end
    if (latency <= LATENCY_LIMIT) begin
      mismatch($sformatf("%s: header %0d cycles after the crossing's last word or marker, due by %0d",
                         where, latency, due - x.reference_cycle));
    end
    return 0;
  endfunction

  function void note_coverage(djt_crossing x);
    djt_settings settings;
    settings = model.settings_for(x.seq);
    for (int k = 0; k < SETS; k++) begin
      if (x.set_count[k] > 0 && x.set_count[k] == int'(settings.mult[k][9:0])) begin
        seen_fire_edge = 1;
      end
    end
    if (seen_fraction_full) begin
      return;
    end
    foreach (x.cones[i]) begin
      features_t f;
      if (!x.cones[i].paired) begin
        continue;
      end
      f = cone_features(x.cones[i].cells, settings);
      if (f.sum != 0 && f.fraction == 16 && match_mask(f, x.cones[i].track, settings) != 0) begin
        seen_fraction_full = 1;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Readout port

  function void watch_readout();
    if (in_core_reset) begin
      return;
    end
    if (ro_holding) begin
      if (ro_valid !== 1'b1 || ro_data !== ro_held_data || ro_last !== ro_held_last) begin
        mismatch($sformatf("readout beat %0d changed while ro_ready was low", ro_beat));
      end
    end
    ro_holding = 0;
    if (ro_valid !== 1'b1) begin
      return;
    end
    if (response_current == null) begin
      response_current = new();
      response_current.first_cycle = cyc;
      response_current.done_at_first = model.newest_done;
      if (request_queue.size() == 0) begin
        mismatch("readout response without a request");
        response_current.request = null;
      end else begin
        response_current.request = request_queue.pop_front();
      end
    end
    if (ro_ready !== 1'b1) begin
      ro_holding = 1;
      ro_held_data = ro_data;
      ro_held_last = ro_last;
      return;
    end
    response_current.beat[ro_beat] = ro_data;
    if (ro_last !== (ro_beat == 16)) begin
      mismatch($sformatf("readout beat %0d has ro_last %b", ro_beat, ro_last));
    end
    ro_beat++;
    if (ro_beat == 17) begin
      if (response_current.request != null) begin
        response_queue.push_back(response_current);
      end
      response_current = null;
      ro_beat = 0;
    end
  endfunction

  function void judge_response(djt_response r);
    logic [63:0] header;
    logic [XID_W-1:0] newest_xid;
    int newest_seq;
    int status;
    int want_status;
    logic [63:0] want[16];
    string where;

    responses_checked++;
    header = r.beat[0];
    where = $sformatf("readout of crossing %0d taken at cycle %0d", r.request.xid, r.request.taken_cycle);
    if (header[11:0] !== r.request.xid) begin
      mismatch($sformatf("%s: header crossing got %0d", where, header[11:0]));
      return;
    end
    if (header[15:14] !== 0 || header[63:28] !== 0) begin
      mismatch($sformatf("%s: reserved header bits not 0 (%h)", where, header));
    end
    newest_xid = header[27:16];
    status = int'(header[13:12]);
    if (model.waiting_start || r.done_at_first < model.first_seq) begin
      mismatch($sformatf("%s: answered before any crossing closed after the reset (N %0d)", where, newest_xid));
      return;
    end
    newest_seq = seq_near(newest_xid, r.done_at_first);
    if (newest_seq > r.done_at_first) begin
      mismatch($sformatf("%s: N is %0d, which had not closed in every tile when the header came (newest %0d)",
                         where, newest_xid, xid_of(r.done_at_first)));
      return;
    end
    if (newest_seq < r.request.lower_seq || newest_seq < model.first_seq) begin
      mismatch($sformatf("%s: N is %0d, older than crossing %0d whose record had left before the request",
                         where, newest_xid, xid_of(r.request.lower_seq)));
      return;
    end
    model.readout(r.request.xid, newest_seq, want_status, want);
    status_seen[want_status]++;
    status_at_age[(xid_of(newest_seq) - int'(r.request.xid) + XID_WRAP) % XID_WRAP] = want_status;
    if (status != want_status) begin
      mismatch($sformatf("%s: status got %0d expected %0d with N %0d", where, status, want_status, newest_xid));
      return;
    end
    for (int b = 0; b < 16; b++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] word;
        word = want[b][32*half +: 32];
        seen_energy_one |= (word[31:19] == 1);
        seen_median_low |= (word != 0 && word[18:11] == 8'h80);
        seen_median_high |= (word != 0 && word[18:11] == 8'h7F);
        if (r.beat[b + 1][32*half +: 32] !== want[b][32*half +: 32]) begin
          mismatch($sformatf("%s: tile %0d slot %0d got %s expected %s", where, b / 2, 2 * (b % 2) + half,
                             candidate_text(r.beat[b + 1][32*half +: 32]), candidate_text(want[b][32*half +: 32])));
        end
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // AXI4-Lite responses

  int axi_addresses_taken;
  int axi_data_taken;
  int axi_writes_open;
  int axi_reads_open;
  bit axi_stray_b;
  bit axi_stray_r;

  // Every B and R answers a write or read that the slave took and has not answered yet. An AXI
  // reset drops the transfers under way, so none of them may be answered after it.
  function void watch_axi();
    if (axi_aresetn !== 1'b1) begin
      axi_addresses_taken = 0;
      axi_data_taken = 0;
      axi_writes_open = 0;
      axi_reads_open = 0;
      axi_stray_b = 0;
      axi_stray_r = 0;
      return;
    end

    // Responses
    if (s_axi_bvalid === 1'b1 && axi_writes_open == 0) begin
      if (!axi_stray_b) begin
        mismatch("AXI write response (s_axi_bvalid) with no write taken and unanswered");
      end
      axi_stray_b = 1;
    end else begin
      axi_stray_b = 0;
    end
    if (s_axi_rvalid === 1'b1 && axi_reads_open == 0) begin
      if (!axi_stray_r) begin
        mismatch("AXI read response (s_axi_rvalid) with no read taken and unanswered");
      end
      axi_stray_r = 1;
    end else begin
      axi_stray_r = 0;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && axi_writes_open > 0) begin
      axi_writes_open--;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && axi_reads_open > 0) begin
      axi_reads_open--;
    end

    // Requests
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      axi_addresses_taken++;
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      axi_data_taken++;
    end
    if (axi_addresses_taken > 0 && axi_data_taken > 0) begin
      axi_addresses_taken--;
      axi_data_taken--;
      axi_writes_open++;
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      axi_reads_open++;
    end
  endfunction

  //--------------------------------------------------------------------------
  // AXI4-Lite master. Inputs change three quarters into an axi_aclk cycle, after the
  // clk edge in its middle, and outputs are sampled on the rising edge of axi_aclk.

  bit axi_write_busy;
  bit axi_read_busy;
  bit axi_read_in_reset;
  bit axi_read_at_reset;

  task automatic axi_drive_point();
    @(negedge axi_aclk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output bit completed, input int w_delay = 0, input bit hold_b = 0,
                           input bit now = 0);
    bit aw_done;
    bit w_done;
    bit taken;
    int waited;
    logic [1:0] want;
    while (axi_write_busy) begin
      @(posedge axi_aclk);
    end
    axi_write_busy = 1;
    if (!now) begin
      axi_drive_point();
    end
    s_axi_awvalid = 1;
    s_axi_awaddr = addr;
    s_axi_wvalid = (w_delay == 0);
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_bready = !hold_b;
    aw_done = 0;
    w_done = 0;
    taken = 0;
    completed = 0;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (axi_aresetn !== 1'b1) begin
        break;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1;
      end
      if (s_axi_bvalid === 1'b1 && !taken) begin
        mismatch($sformatf("AXI write to %h: response before the address and data were taken", addr));
      end
      if (taken && s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (s_axi_bresp !== want) begin
          mismatch($sformatf("AXI write to %h: response got %b expected %b", addr, s_axi_bresp, want));
        end
        last_commit_b_cycle = ({addr[11:2], 2'b00} == ADDR_COMMIT) ? cyc : last_commit_b_cycle;
        completed = 1;
      end
      if (aw_done && w_done && !taken) begin
        taken = 1;
        axi_write_taken_flag = 1;
        // A write taken in a core reset is lost. Its request reaches the registers before the
        // reset only from the reset's first clk edge, and then keeps its own response.
        if (rst_n !== 1'b1) begin
          want = (request_in_reset() || model.writable(addr)) ? RESP_OKAY : RESP_SLVERR;
        end else begin
          want = model.register_write(addr, data, strb);
          if ({addr[11:2], 2'b00} == ADDR_COMMIT) begin
            commit_w_cycle = cyc;
            model.commit_taken(cyc);
          end
        end
      end
      waited++;
      if (waited > 400) begin
        mismatch($sformatf("AXI write to %h did not complete", addr));
        break;
      end
      axi_drive_point();
      if (aw_done) begin
        s_axi_awvalid = 0;
      end
      if (w_done) begin
        s_axi_wvalid = 0;
      end
      if (waited >= w_delay && !w_done) begin
        s_axi_wvalid = 1;
      end
      if (completed) begin
        s_axi_bready = 0;
        break;
      end
    end
    if (!completed) begin
      axi_drive_point();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
    end
    axi_write_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit completed, output int ar_cycle, output int r_cycle, input bit hold_r = 0,
                          input bit now = 0);
    bit ar_done;
    int waited;
    while (axi_read_busy) begin
      @(posedge axi_aclk);
    end
    axi_read_busy = 1;
    if (!now) begin
      axi_drive_point();
    end
    s_axi_arvalid = 1;
    s_axi_araddr = addr;
    s_axi_rready = !hold_r;
    ar_done = 0;
    axi_read_in_reset = 0;
    axi_read_at_reset = 0;
    completed = 0;
    waited = 0;
    data = '0;
    resp = '0;
    ar_cycle = 0;
    r_cycle = 0;
    forever begin
      @(posedge axi_aclk);
      if (axi_aresetn !== 1'b1) begin
        break;
      end
      if (s_axi_rvalid === 1'b1 && !ar_done) begin
        mismatch($sformatf("AXI read of %h: data before the address was taken", addr));
      end
      if (ar_done && s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        r_cycle = cyc;
        completed = 1;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1;
        ar_cycle = cyc;
        axi_read_in_reset = request_in_reset();
        axi_read_at_reset = rst_n !== 1'b1;
      end
      waited++;
      if (waited > 400) begin
        mismatch($sformatf("AXI read of %h did not complete", addr));
        break;
      end
      axi_drive_point();
      if (ar_done) begin
        s_axi_arvalid = 0;
      end
      if (completed) begin
        s_axi_rready = 0;
        break;
      end
    end
    if (!completed) begin
      axi_drive_point();
      s_axi_arvalid = 0;
      s_axi_rready = 0;
    end
    axi_read_busy = 0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit completed;
    axi_write(addr, data, strb, completed);
    if (!completed && axi_aresetn === 1'b1) begin
      mismatch($sformatf("AXI write to %h was not answered", addr));
    end
  endtask

  // Read a register and check it against the model
  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value, input bit now = 0);
    logic [1:0] resp;
    logic [31:0] want;
    logic [1:0] want_resp;
    bit completed;
    int ar_cycle;
    int r_cycle;
    axi_read(addr, value, resp, completed, ar_cycle, r_cycle, 0, now);
    if (!completed) begin
      if (axi_aresetn === 1'b1) begin
        mismatch($sformatf("AXI read of %h was not answered", addr));
      end
      return;
    end
    if (axi_read_in_reset) begin
      if (resp !== RESP_OKAY || value !== 32'd0) begin
        mismatch($sformatf("AXI read of %h in the core reset: got %h response %b, expected 0 response 00", addr, value,
                           resp));
      end
    end else if (axi_read_at_reset) begin
      // Taken at the reset's first clk edge, so the value predates the reset that the model has
      // already applied
      void'(model.register_value(addr, want, want_resp));
      if (resp !== want_resp) begin
        mismatch($sformatf("AXI read of %h at the start of the core reset: response %b, expected %b", addr, resp,
                           want_resp));
      end
    end else if ({addr[11:2], 2'b00} == ADDR_STATUS) begin
      check_status(value, resp, r_cycle);
    end else if ({addr[11:2], 2'b00} == ADDR_NEWEST) begin
      check_newest(value, resp, ar_cycle, r_cycle);
    end else if (model.register_value(addr, want, want_resp)) begin
      if (resp !== want_resp || value !== want) begin
        mismatch($sformatf("AXI read of %h: got %h response %b, expected %h response %b", addr, value, resp,
                           want, want_resp));
      end
    end
  endtask

  function void check_status(logic [31:0] value, logic [1:0] resp, int r_cycle);
    if (resp !== RESP_OKAY || value[31:28] !== 0 || value[15:14] !== 0) begin
      mismatch($sformatf("STATUS read %h response %b", value, resp));
    end
    if (model.waiting_start) begin
      if (value[12] === 1'b1) begin
        string message;
        if (!model.resolve_start(value[11:0], message)) begin
          mismatch({"STATUS after reset: ", message});
        end
        next_record_seq = model.first_seq;
      end
      return;
    end
    if (value[12] !== 1'b1 || value[11:0] !== xid_of(model.first_seq)) begin
      mismatch($sformatf("STATUS shows first crossing %0d started %b, expected %0d started 1", value[11:0],
                         value[12], xid_of(model.first_seq)));
    end
    if (!model.commit_open) begin
      int from;
      from = model.applied_from[model.applied_from.size() - 1];
      if (value[27:16] !== ((from < 0) ? 0 : xid_of(from))) begin
        mismatch($sformatf("STATUS shows the last commit applying from %0d, expected %0d", value[27:16],
                           (from < 0) ? 0 : xid_of(from)));
      end
      if (cyc - last_commit_b_cycle > COMMIT_HOLD_LIMIT + 100 && value[13] !== 1'b0) begin
        mismatch("STATUS shows a commit pending long after the last commit");
      end
      check_pending(value, r_cycle);
    end
  endfunction

  function void check_newest(logic [31:0] value, logic [1:0] resp, int ar_cycle, int r_cycle);
    int seq;
    int lower;
    int upper;
    if (resp !== RESP_OKAY || value[31:12] !== 0) begin
      mismatch($sformatf("NEWEST read %h response %b", value, resp));
    end
    upper = model.done_by(r_cycle);
    lower = newest_record_before(ar_cycle);
    if (upper < 0) begin
      return;
    end
    seq = seq_near(value[11:0], upper);
    if (seq > upper || seq < lower) begin
      mismatch($sformatf("NEWEST shows %0d, closed crossings at the read run from %0d to %0d", value[11:0],
                         xid_of(lower), xid_of(upper)));
    end
  endfunction

  // Commit the written settings and learn from STATUS the crossing they apply from
  task automatic commit();
    bit completed;
    int previous;
    logic [31:0] value;
    logic [1:0] resp;
    int ar_cycle;
    int r_cycle;
    string message;
    previous = model.applied_from[model.applied_from.size() - 1];
    previous = (previous < 0) ? 0 : xid_of(previous);
    axi_write(ADDR_COMMIT, 32'h1, 4'hF, completed);
    if (!completed) begin
      mismatch("COMMIT write was not answered");
      return;
    end
    await_commit(previous);
  endtask

  // Poll STATUS until it shows the crossing that the commit taken last applies from, then once
  // more while the commit must still be pending
  task automatic await_commit(int previous);
    logic [31:0] value;
    logic [1:0] resp;
    bit completed;
    int ar_cycle;
    int r_cycle;
    int first_cycle;
    string message;
    value = '0;
    first_cycle = cyc;
    for (int poll = 0; poll < 40 || cyc - first_cycle < 2 * COMMIT_HOLD_LIMIT; poll++) begin
      axi_read(ADDR_STATUS, value, resp, completed, ar_cycle, r_cycle);
      if (completed && int'(value[27:16]) != previous) begin
        break;
      end
    end
    if (!model.commit_resolve(value[27:16], commit_w_cycle, r_cycle, message)) begin
      mismatch(message);
    end
    check_pending(value, r_cycle);
    axi_read(ADDR_STATUS, value, resp, completed, ar_cycle, r_cycle);
    if (completed) begin
      check_pending(value, r_cycle);
    end
  endtask

  // A commit stays pending until every stream has started the crossing it applies from
  function void check_pending(logic [31:0] value, int r_cycle);
    int from;
    from = model.applied_from[model.applied_from.size() - 1];
    if (model.commit_open || from < 0 || value[13] !== 1'b0) begin
      return;
    end
    if (model.all_started_by(r_cycle) < from) begin
      mismatch($sformatf("STATUS read at cycle %0d shows no commit pending, but a stream has not started crossing %0d",
                         r_cycle, xid_of(from)));
    end
  endfunction

  task automatic write_settings(djt_settings s);
    write_reg(ADDR_QUALIFIER, s.qualifier);
    write_reg(ADDR_LATE_TIME, s.late_time);
    for (int k = 0; k < SETS; k++) begin
      write_reg(ADDR_SET0 + 12'(4 * k), s.set_word[k]);
      write_reg(ADDR_MULT0 + 12'(4 * k), s.mult[k]);
    end
  endtask

  task automatic configure(djt_settings s);
    write_settings(s);
    commit();
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    read_reg(ADDR_ID, value);
    read_reg(ADDR_STATUS, value);
    read_reg(ADDR_NEWEST, value);
    read_reg(ADDR_QUALIFIER, value);
    read_reg(ADDR_LATE_TIME, value);
    for (int k = 0; k < SETS; k++) begin
      read_reg(ADDR_SET0 + 12'(4 * k), value);
      read_reg(ADDR_MULT0 + 12'(4 * k), value);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      read_reg(ADDR_COUNTER0 + 12'(4 * i), value);
    end
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      read_reg(ADDR_COUNTER0 + 12'(4 * i), value);
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      write_reg(ADDR_COUNTER0 + 12'(4 * i), 32'hFFFF_FFFF);
    end
  endtask

  task automatic wait_started();
    logic [31:0] value;
    logic [1:0] resp;
    bit completed;
    int ar_cycle;
    int r_cycle;
    for (int poll = 0; poll < 200; poll++) begin
      if (!model.waiting_start) begin
        return;
      end
      axi_read(ADDR_STATUS, value, resp, completed, ar_cycle, r_cycle);
      if (completed) begin
        check_status(value, resp, r_cycle);
      end
      repeat (8) @(posedge clk);
    end
    mismatch("the engine did not report a first crossing");
  endtask

  //--------------------------------------------------------------------------
  // Settings

  function logic [31:0] qualifier_word(int threshold, int low, int high);
    logic [31:0] w;
    w = '0;
    w[9:0] = threshold[9:0];
    w[17:10] = low[7:0];
    w[25:18] = high[7:0];
    return w;
  endfunction

  function logic [31:0] set_word(bit enable, bit no_prompt, int displaced, int fraction, int time_min, int energy);
    logic [31:0] w;
    w = '0;
    w[31] = enable;
    w[30] = no_prompt;
    w[29:26] = displaced[3:0];
    w[25:21] = fraction[4:0];
    w[20:13] = time_min[7:0];
    w[12:0] = energy[12:0];
    return w;
  endfunction

  function djt_settings busy_settings();
    djt_settings s;
    s = new();
    s.qualifier = qualifier_word(8, -100, 100);
    s.late_time = 32'(10) & 32'hFF;
    s.set_word[0] = set_word(1, 0, 0, 0, -128, 20);
    s.set_word[1] = set_word(1, 0, 0, 3, 0, 50);
    s.set_word[2] = set_word(1, 1, 2, 0, -128, 30);
    s.set_word[3] = set_word(1, 0, 0, 0, -128, 1500);
    s.mult[0] = 300;
    s.mult[1] = 100;
    s.mult[2] = 60;
    s.mult[3] = 20;
    return s;
  endfunction

  function djt_settings other_settings();
    djt_settings s;
    s = new();
    s.qualifier = qualifier_word(40, -20, 90);
    s.late_time = 32'hF6;
    s.set_word[0] = set_word(1, 0, 0, 0, -128, 300);
    s.set_word[1] = set_word(1, 0, 0, 8, -10, 100);
    s.set_word[2] = set_word(0, 1, 0, 0, -128, 0);
    s.set_word[3] = set_word(1, 0, 10, 0, -128, 0);
    s.mult[0] = 60;
    s.mult[1] = 10;
    s.mult[2] = 1;
    s.mult[3] = 5;
    return s;
  endfunction

  //--------------------------------------------------------------------------
  // Stream plans

  // Where a check that follows the run's own test lays out its streams
  int plan_origin = 0;
  int plan_floor = -1;

  function void plan_begin(int first_xid);
    plan_base = plan_origin + STREAM_START;
    plan_seq = above_floor(4 * XID_WRAP + first_xid);
    offset = '{0, 0, 0};
    pending_gap = 0;
  endfunction

  // Later offsets need a gap first, because a stream's crossings start at least 34 cycles apart
  function void set_offsets(int north, int south, int track);
    int need;
    need = 0;
    if (offset[NORTH] - north > need) begin
      need = offset[NORTH] - north;
    end
    if (offset[SOUTH] - south > need) begin
      need = offset[SOUTH] - south;
    end
    if (offset[TRACK] - track > need) begin
      need = offset[TRACK] - track;
    end
    pending_gap += need;
    offset = '{north, south, track};
  endfunction

  function djt_plan next_plan(int gap = 0);
    djt_plan p;
    plan_base += gap + pending_gap;
    pending_gap = 0;
    p = new(plan_seq);
    for (int s = 0; s < 3; s++) begin
      p.start[s] = plan_base + offset[s];
    end
    return p;
  endfunction

  function void commit_plan(djt_plan p);
    stim.add(p);
    plan_seq++;
    plan_base += 34;
  endfunction

  function void plan_traffic(int count, int percent, int style);
    for (int i = 0; i < count; i++) begin
      djt_plan p;
      p = next_plan();
      if (percent > 0) begin
        content.fill(p, percent, style);
      end
      commit_plan(p);
    end
  endfunction

  // A full crossing and, right after its last word, a crossing of one cycle. The full crossing
  // loses words only with +adjacent_loss, because a track word left without its cone at its end
  // delays its record by a cycle, and the short crossing's header then comes 29 cycles after its
  // last word, one over the specification's limit.
  function void plan_adjacent_ends(int style);
    djt_plan full;
    djt_plan short_one;
    int last_word;
    int loss;
    full = next_plan();
    loss = content.loss;
    content.loss = adjacent_loss;
    content.fill(full, 100, style);
    content.loss = loss;
    commit_plan(full);
    last_word = 0;
    for (int s = 0; s < 3; s++) begin
      if (full.start[s] + 33 > last_word) begin
        last_word = full.start[s] + 33;
      end
    end
    short_one = new(plan_seq);
    for (int s = 0; s < 3; s++) begin
      short_one.start[s] = last_word + 1;
    end
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      short_one.add_pair(lane, lane % LANES, 0, content.random_cells(style), content.random_count(style));
    end
    stim.add(short_one);
    plan_seq++;
    plan_base = last_word + 1 + 34;
  endfunction

  // Lanes that lose cones in the orphan runs, whose track words still come: lane 0 of tile 0,
  // both lanes of tile 2, lane 1 of tile 5 and lane 0 of tile 7
  function logic [TRACK_LANES-1:0] orphan_lanes();
    logic [TRACK_LANES-1:0] lanes;
    lanes = '0;
    lanes[0] = 1;
    lanes[4] = 1;
    lanes[5] = 1;
    lanes[11] = 1;
    lanes[14] = 1;
    return lanes;
  endfunction

  // A crossing with a word on every lane and cycle, in which the given lanes lose the cones of
  // their first head and last tail slots, or with keep_cones their track words
  function djt_plan plan_orphan_crossing(logic [TRACK_LANES-1:0] lanes, int head, int tail, bit keep_cones = 0);
    djt_plan p;
    p = next_plan();
    for (int rel = 0; rel < 34; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        int index;
        index = 2 * rel + lane % LANES;
        if (lanes[lane] && (rel < head || rel >= 34 - tail) && keep_cones) begin
          p.add_cone(lane, index, rel, content.random_cells(STYLE_WORKLOAD));
        end else if (lanes[lane] && (rel < head || rel >= 34 - tail)) begin
          p.add_track(lane, index, rel, content.random_count(STYLE_WORKLOAD));
        end else begin
          p.add_pair(lane, index, rel, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    return p;
  endfunction

  // A crossing of one cycle on every stream, in the cycle after the last word of the crossing
  // before it. The given lanes send their track word alone, so orphans meet at the boundary.
  // A cone stream that ended early still waits 34 cycles from its previous start.
  function void plan_back_to_back(djt_plan previous, logic [TRACK_LANES-1:0] lanes);
    djt_plan short_one;
    int latest;
    int newest;
    latest = 0;
    foreach (previous.cone_rel[i]) begin
      if (previous.start[previous.cone_edge[i]] + previous.cone_rel[i] > latest) begin
        latest = previous.start[previous.cone_edge[i]] + previous.cone_rel[i];
      end
    end
    foreach (previous.track_rel[i]) begin
      if (previous.start[TRACK] + previous.track_rel[i] > latest) begin
        latest = previous.start[TRACK] + previous.track_rel[i];
      end
    end
    short_one = new(plan_seq);
    newest = 0;
    for (int s = 0; s < 3; s++) begin
      short_one.start[s] = latest + 1;
      if (stim.previous_start[s] + 34 > short_one.start[s]) begin
        short_one.start[s] = stim.previous_start[s] + 34;
      end
      if (short_one.start[s] > newest) begin
        newest = short_one.start[s];
      end
    end
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      if (lanes[lane]) begin
        short_one.add_track(lane, lane % LANES, 0, content.random_count(STYLE_WORKLOAD));
      end else begin
        short_one.add_pair(lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD),
                           content.random_count(STYLE_WORKLOAD));
      end
    end
    stim.add(short_one);
    plan_seq++;
    plan_base = newest + 34;
  endfunction

  // One orphan crossing and its back-to-back follower. With every lane losing its tail, each
  // cone stream ends before the track stream, so the crossing's last words are orphans.
  // A crossing that lost its north marker closes only on the next crossing's first word, and its
  // record then cannot leave in time for a one-cycle crossing, so an ordinary crossing follows it.
  function void plan_orphan_pair(int head, int tail, bit every_lane, bit lose_north_marker,
                                 bit follower_orphans);
    djt_plan p;
    p = plan_orphan_crossing(every_lane ? '1 : orphan_lanes(), head, tail);
    p.drop_marker[NORTH] = lose_north_marker;
    if (verbose) begin
      $display("orphans: crossing %0d head %0d tail %0d every lane %0d north marker lost %0d, follower %0d orphans %0d",
               xid_of(p.seq), head, tail, every_lane, lose_north_marker, xid_of(p.seq + 1), follower_orphans);
    end
    commit_plan(p);
    orphan_seqs.push_back(p.seq);
    if (lose_north_marker) begin
      plan_traffic(1, 40, STYLE_WORKLOAD);
    end else begin
      plan_back_to_back(p, follower_orphans ? orphan_lanes() : '0);
    end
  endfunction

  // A crossing in which one stream has no word, so that its marker comes alone, as late as the
  // rules allow: no later than the other streams' last word and within 16 cycles of their starts
  function void plan_lone_marker(int stream, int percent);
    djt_plan p;
    djt_plan full;
    int latest;
    int marker_at;
    full = next_plan();
    content.fill(full, percent, STYLE_WORKLOAD);
    p = new(full.seq);
    p.start = full.start;
    foreach (full.cone_rel[i]) begin
      if (full.cone_edge[i] != stream && stream != TRACK) begin
        p.add_pair(full.cone_edge[i] * EDGE_LANES + full.cone_lane[i], full.cone_index[i], full.cone_rel[i],
                   full.cone_cells[i], full.track_count[i]);
      end
      if (stream == TRACK) begin
        p.add_cone(full.cone_edge[i] * EDGE_LANES + full.cone_lane[i], full.cone_index[i], full.cone_rel[i],
                   full.cone_cells[i]);
      end
    end
    p.align_starts();
    latest = 1 << 30;
    for (int o = 0; o < 3; o++) begin
      if (o != stream && p.start[o] + 16 < latest) begin
        latest = p.start[o] + 16;
      end
    end
    marker_at = 0;
    foreach (p.cone_rel[i]) begin
      if (p.start[p.cone_edge[i]] + p.cone_rel[i] > marker_at) begin
        marker_at = p.start[p.cone_edge[i]] + p.cone_rel[i];
      end
    end
    foreach (p.track_rel[i]) begin
      if (p.start[TRACK] + p.track_rel[i] > marker_at) begin
        marker_at = p.start[TRACK] + p.track_rel[i];
      end
    end
    if (marker_at > latest) begin
      marker_at = latest;
    end
    if (marker_at < p.start[stream]) begin
      marker_at = p.start[stream];
    end
    p.lone_rel[stream] = marker_at - p.start[stream];
    commit_plan(p);
    pending_gap += p.lone_rel[stream];
  endfunction

  task automatic wait_cycle(int cycle);
    while (cyc < cycle) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_record(int seq);
    while (last_record_seq < seq || record_queue.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // Wait for the record of the last planned crossing and for every response
  task automatic wait_end();
    wait_record(stim.last_seq);
    while (l1a_todo.size() > 0 || request_queue.size() > 0 || response_current != null ||
           response_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic request(int seq);
    l1a_todo.push_back(xid_of(seq));
  endtask

  task automatic wait_requests_done();
    while (l1a_todo.size() > 0 || request_queue.size() > 0 || response_current != null) begin
      @(posedge clk);
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs

  function int crossings(int normal);
    return (crossings_option > 0) ? crossings_option : normal;
  endfunction

  // Full or partial load, with readouts under back-pressure
  task automatic test_load(int percent, bit quiet);
    int count;
    count = crossings(quiet ? 40 : 36);
    plan_begin(1000);
    plan_traffic(2 + count, percent, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;
    $display("FIGURE load_start_ns %0d", (STREAM_START + 34 * 4) * (high_ps + low_ps) / 1000);
    $display("FIGURE load_end_ns %0d", stim.last_cycle * (high_ps + low_ps) / 1000);
    if (!quiet) begin
      wait_started();
      configure(busy_settings());
      ro_ready_percent = 70;
      while (last_record_seq < stim.last_seq - 4) begin
        repeat (102) @(posedge clk);
        if (last_record_seq > model.first_seq + 4) begin
          request(last_record_seq - rng.range(0, 6));
        end
      end
    end
    wait_end();
    read_all_registers();
    if (percent == 100) begin
      $display("FIGURE cones_per_crossing %0d", (records_good > 0) ? int'(cones_good / records_good) : 0);
      $display("FIGURE cycles %0d", cyc);
    end
  endtask

  task automatic test_offsets();
    plan_begin(3554);
    content.loss = 10;
    set_offsets(16, 0, 0);
    plan_traffic(6, 40, STYLE_WORKLOAD);
    plan_adjacent_ends(STYLE_WORKLOAD);
    plan_traffic(1, 40, STYLE_WORKLOAD);
    set_offsets(0, 0, 0);
    plan_late_first_cones();
    set_offsets(0, 16, 16);
    plan_traffic(5, 40, STYLE_WORKLOAD);
    plan_adjacent_ends(STYLE_WORKLOAD);
    set_offsets(0, 16, 0);
    plan_traffic(4, 40, STYLE_WORKLOAD);
    set_offsets(16, 0, 16);
    plan_traffic(4, 40, STYLE_WORKLOAD);
    plan_adjacent_ends(STYLE_WORKLOAD);
    set_offsets(16, 16, 0);
    plan_traffic(4, 40, STYLE_WORKLOAD);
    plan_lone_marker(NORTH, 40);
    plan_traffic(1, 40, STYLE_WORKLOAD);
    set_offsets(0, 0, 16);
    plan_traffic(4, 40, STYLE_WORKLOAD);
    plan_lone_marker(SOUTH, 40);
    plan_traffic(1, 40, STYLE_WORKLOAD);
    plan_lone_marker(TRACK, 40);
    plan_traffic(1, 40, STYLE_WORKLOAD);
    plan_adjacent_ends(STYLE_WORKLOAD);
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    // Read out across the wrap of the crossing ID
    wait_record(4 * XID_WRAP + XID_WRAP + 4);
    for (int x = 3554; x < 3564; x++) begin
      request(4 * XID_WRAP + x);
    end
    for (int x = 0; x < 5; x++) begin
      request(5 * XID_WRAP + x);
    end
    request(5 * XID_WRAP + 40);
    wait_requests_done();
    wait_end();
    read_counters();
    if (status_seen[0] == 0 || status_seen[2] == 0 || status_seen[3] == 0) begin
      mismatch("offsets: readout across the wrap did not give statuses 0, 2 and 3");
    end
  endtask

  // Orphan runs at both ends of crossings, back to back, in both sorter banks and at several
  // stream offsets, then a readout of every orphan crossing
  task automatic test_orphans();
    int offsets[4][3];
    int count;
    offsets = '{'{0, 0, 0}, '{16, 16, 0}, '{0, 0, 16}, '{16, 0, 8}};
    count = orphan_burst;
    if (count < 1 || count > 16) begin
      mismatch($sformatf("orphans: +orphan_burst=%0d, it must be 1 to 16", count));
      count = 8;
    end
    plan_begin(2000);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    for (int o = 0; o < 4; o++) begin
      set_offsets(offsets[o][NORTH], offsets[o][SOUTH], offsets[o][TRACK]);
      for (int parity = 0; parity < 2; parity++) begin
        plan_parity(parity);

        // Both ends, end, start, every lane's end, lost north marker, follower alone
        plan_orphan_pair(count, count, 0, 0, 1);
        plan_orphan_pair(0, count, 0, 0, 0);
        plan_orphan_pair(count, 0, 0, 0, 0);
        plan_orphan_pair(0, count, 1, 0, 0);
        plan_orphan_pair(0, count, 0, 1, 0);
        plan_orphan_pair(0, 0, 0, 0, 1);
      end
    end
    set_offsets(0, 0, 0);
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    wait_record(stim.last_seq);
    foreach (orphan_seqs[i]) begin
      request(orphan_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // A full crossing, then every stream jumps ahead by the given number of crossings, as the
  // framing allows after lost markers. The crossing jumped to has a word on every lane and cycle,
  // its track words right after the last words of the full one and its cones 16 cycles later.
  // The crossings in between close without a word or marker on any stream.
  function void plan_jump(int jump, bit track_late);
    djt_plan p;
    set_offsets(0, 0, track_late ? 16 : 0);
    p = next_plan();
    content.fill(p, 100, STYLE_WORKLOAD);
    commit_plan(p);
    jump_seqs.push_back(p.seq);
    for (int k = 1; k < jump; k++) begin
      djt_plan skipped;
      skipped = new(plan_seq);
      skipped.skip = '{1, 1, 1};
      skipped.relaxed = 1;
      stim.add(skipped);
      plan_seq++;
    end
    set_offsets(16, 16, 0);
    p = next_plan();
    content.fill(p, 100, STYLE_WORKLOAD);
    if (verbose) begin
      $display("jump: crossing %0d, then %0d", xid_of(p.seq - jump), xid_of(p.seq));
    end
    commit_plan(p);
    jump_seqs.push_back(p.seq);
    set_offsets(0, 0, 0);
    plan_traffic(1, 40, STYLE_WORKLOAD);
  endfunction

  // Jumps of 4, 5 and 8 (4 and 8 alias modulo 4), from both sorter banks, with the full
  // crossing's track words on time or 16 cycles late
  task automatic test_jump();
    int jumps[3];
    jumps = '{4, 5, 8};
    plan_begin(2400);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (jumps[j]) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int late = 0; late < 2; late++) begin
          plan_parity(parity);
          plan_jump(jumps[j], late);
        end
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    wait_record(stim.last_seq);
    foreach (jump_seqs[i]) begin
      request(jump_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // A crossing of length cycles with a pair on every lane and cycle, which follows a full
  // crossing on each stream in the next cycle
  function void plan_follower(int length);
    djt_plan p;
    p = next_plan();
    for (int rel = 0; rel < length; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
    end
    commit_plan(p);
  endfunction

  // Orphan runs at a crossing's end, of lost cones or of lost track words, with the words of a
  // two-cycle or a full follower stored behind them
  task automatic test_orphan_ends();
    int offsets[4][3];
    int tails[2];
    int lengths[2];
    offsets = '{'{0, 0, 0}, '{16, 16, 0}, '{0, 0, 16}, '{16, 0, 8}};
    tails = '{8, 16};
    lengths = '{2, 34};
    plan_begin(2800);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    for (int o = 0; o < 4; o++) begin
      set_offsets(offsets[o][NORTH], offsets[o][SOUTH], offsets[o][TRACK]);
      for (int parity = 0; parity < 2; parity++) begin
        plan_parity(parity);
        for (int keep_cones = 0; keep_cones < 2; keep_cones++) begin
          foreach (lengths[l]) begin
            foreach (tails[t]) begin
              djt_plan p;
              p = plan_orphan_crossing(orphan_lanes(), 0, tails[t], keep_cones);
              if (verbose) begin
                $display("orphan ends: crossing %0d loses %0d %s, follower of %0d cycles", xid_of(p.seq), tails[t],
                         keep_cones ? "track words" : "cones", lengths[l]);
              end
              commit_plan(p);
              orphan_seqs.push_back(p.seq);
              plan_follower(lengths[l]);
            end
          end
        end

        // Every lane loses its last 16 cones, so the cone streams end early
        begin
          djt_plan p;
          p = plan_orphan_crossing('1, 0, 16);
          commit_plan(p);
          orphan_seqs.push_back(p.seq);
          plan_follower(34);
        end
      end
    end
    set_offsets(0, 0, 0);
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    wait_record(stim.last_seq);
    foreach (orphan_seqs[i]) begin
      request(orphan_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // A crossing with a pair on every lane and cycle, but in each tile one lane loses a run of 9
  // to 16 track words, or with lose_cones their cones, and at least eight pairs follow on that
  // lane. The round picks the lane, the run length and where the run starts.
  function void plan_lost_run(int round, bit lose_cones);
    djt_plan p;
    p = next_plan();
    for (int rel = 0; rel < 34; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        int tile;
        int run;
        int first;
        int index;
        tile = lane / LANES;
        run = 9 + (tile + round) % 8;
        first = (5 * tile + 3 * round) % (34 - run - 8);
        index = 2 * rel + lane % LANES;
        if (lane % LANES == (tile + round) % LANES && rel >= first && rel < first + run) begin
          if (lose_cones) begin
            p.add_track(lane, index, rel, content.random_count(STYLE_WORKLOAD));
          end else begin
            p.add_cone(lane, index, rel, content.random_cells(STYLE_WORKLOAD));
          end
        end else begin
          p.add_pair(lane, index, rel, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    commit_plan(p);
    orphan_seqs.push_back(p.seq);
  endfunction

  // Two crossings for lane 1 of tile 0. In the first, thirty track words without cones come
  // ahead of a pair whose track word is 8 cycles behind its cone (tile 1's pairs start the north
  // stream within 16 cycles of the track stream). The join drops at most 16 of them while the
  // cone is on its way down the lane, so the cone reaches the head of its FIFO with orphans still
  // in front of its partner, and the second merge step must drop an orphan and keep the cone.
  // In the second, a lone cone of even index comes 8 cycles after its track word, which must
  // wait at the head while the look-ahead shows that cone.
  function void plan_join_lane1();
    djt_plan p;
    set_offsets(0, 0, 8);
    p = next_plan();
    for (int index = 0; index < 30; index++) begin
      p.add_track(1, index, index, content.random_count(STYLE_WORKLOAD));
    end
    p.add_pair(1, 40, 30, cone_of_sum(400, 0), 8'hF0);
    for (int rel = 14; rel < 30; rel += 4) begin
      p.add_pair(LANES, rel, rel, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
    end
    commit_plan(p);

    set_offsets(8, 8, 0);
    p = next_plan();
    p.add_pair(1, 10, 0, cone_of_sum(300, 0), 8'hF0);
    commit_plan(p);
  endfunction

  // Lost track words while the track stream is 16 cycles late, so that their cones wait in the
  // join ahead of cones that have partners, then the same with the roles of the streams swapped
  task automatic test_lost_runs();
    plan_begin(3200);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    set_offsets(0, 0, 16);
    for (int round = 0; round < 8; round++) begin
      plan_lost_run(round, 0);
    end
    plan_traffic(2, 100, STYLE_WORKLOAD);
    set_offsets(16, 16, 0);
    for (int round = 0; round < 8; round++) begin
      plan_lost_run(round, 1);
    end
    plan_traffic(2, 100, STYLE_WORKLOAD);
    plan_join_lane1();
    set_offsets(0, 0, 0);
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    wait_record(stim.last_seq);
    foreach (orphan_seqs[i]) begin
      request(orphan_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // A full crossing in which one lane carries no cone and its track lane carries words only in
  // the cycles set in places
  function djt_plan plan_bare_lane(int bare, logic [33:0] places);
    djt_plan p;
    p = next_plan();
    for (int rel = 0; rel < 34; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        int index;
        index = 2 * rel + lane % LANES;
        if (lane != bare) begin
          p.add_pair(lane, index, rel, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
        end else if (places[rel]) begin
          p.add_track(lane, index, rel, content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    return p;
  endfunction

  function logic [TRACK_LANES-1:0] lane_bit(int lane);
    logic [TRACK_LANES-1:0] lanes;
    lanes = '0;
    lanes[lane] = 1;
    return lanes;
  endfunction

  // Common part of the runs on words without a partner: start, settings, every record and the
  // counters against the model, and every header by the engine's own latency. The counters are
  // also read after the record of each crossing in pauses, while the streams rest.
  task automatic run_planned(int requests[$], int pauses[$]);
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;
    engine_latency_check = 1;

    wait_started();
    configure(busy_settings());

    foreach (pauses[i]) begin
      wait_record(pauses[i]);
      read_counters();
    end
    wait_record(stim.last_seq);
    foreach (requests[i]) begin
      request(requests[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // Track words without cones at the end of a full crossing, each followed in the next cycle by
  // a crossing of one cycle: three on one lane whose cones stop early, then three and six on a
  // lane with no cone at all, in both sorter banks and on both edges
  task automatic test_orphan_tail();
    int tail_lanes[2];
    int bare_lanes[2];
    int requests[$];
    tail_lanes = '{0, 13};
    bare_lanes = '{5, 10};
    stim.pair_rule = 1;
    plan_begin(100);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    for (int parity = 0; parity < 2; parity++) begin
      djt_plan p;
      plan_parity(parity);
      p = plan_orphan_crossing(lane_bit(tail_lanes[parity]), 0, 3);
      commit_plan(p);
      requests.push_back(p.seq);
      plan_back_to_back(p, '0);
      plan_traffic(1, 40, STYLE_WORKLOAD);

      plan_parity(parity);
      p = plan_bare_lane(bare_lanes[parity], 34'(1) | 34'(1) << 11 | 34'(1) << 22);
      commit_plan(p);
      requests.push_back(p.seq);
      plan_back_to_back(p, '0);
      plan_traffic(1, 40, STYLE_WORKLOAD);

      plan_parity(parity);
      p = plan_bare_lane(bare_lanes[parity], 34'(1) | 34'(1) << 5 | 34'(1) << 11 | 34'(1) << 16 |
                                             34'(1) << 22 | 34'(1) << 27);
      commit_plan(p);
      requests.push_back(p.seq);
      plan_back_to_back(p, '0);
      plan_traffic(1, 40, STYLE_WORKLOAD);
    end
    run_planned(requests, '{});
  endtask

  // Full load, crossings back to back every 34 cycles: one crossing loses the last 4 to 20
  // cones of a lane, or the last 16 to 34 track words, and six full crossings follow before the
  // streams rest for 150 cycles. Last, a track lane is down for 20 crossings.
  task automatic test_orphan_load();
    int cone_tails[5];
    int track_tails[3];
    int lanes[8];
    int requests[$];
    cone_tails = '{4, 8, 12, 16, 20};
    track_tails = '{16, 20, 34};
    lanes = '{0, 9, 3, 14, 6, 11, 4, 15};
    stim.pair_rule = 1;
    plan_begin(400);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    for (int i = 0; i < 8; i++) begin
      djt_plan p;
      bit keep_cones;
      int tail;
      keep_cones = (i >= 5);
      tail = keep_cones ? track_tails[i - 5] : cone_tails[i];
      plan_traffic(2, 100, STYLE_WORKLOAD);
      p = plan_orphan_crossing(lane_bit(lanes[i]), 0, tail, keep_cones);
      if (verbose) begin
        $display("orphan load: crossing %0d loses the last %0d %s of lane %0d", xid_of(p.seq), tail,
                 keep_cones ? "track words" : "cones", lanes[i]);
      end
      commit_plan(p);
      plan_traffic(6, 100, STYLE_WORKLOAD);
      pending_gap += 150;
    end
    plan_traffic(2, 100, STYLE_WORKLOAD);
    for (int k = 0; k < 20; k++) begin
      commit_plan(plan_orphan_crossing(lane_bit(7), 0, 34, 1));
    end
    plan_traffic(6, 100, STYLE_WORKLOAD);
    run_planned(requests, '{});
  endtask

  // Full load with one cone lane empty for a single crossing while its track words come, then
  // another lane empty for 20 crossings. Each is followed by full crossings, whose pairs must
  // all be kept, and the counters are read once the streams rest.
  task automatic test_cone_lane_down();
    int requests[$];
    int pauses[$];
    stim.pair_rule = 1;
    plan_begin(700);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    plan_traffic(2, 100, STYLE_WORKLOAD);
    commit_plan(plan_orphan_crossing(lane_bit(12), 0, 34));
    requests.push_back(plan_seq);
    plan_traffic(4, 100, STYLE_WORKLOAD);
    pauses.push_back(plan_seq - 1);
    pending_gap += 150;
    plan_traffic(2, 100, STYLE_WORKLOAD);
    for (int k = 0; k < 20; k++) begin
      commit_plan(plan_orphan_crossing(lane_bit(2), 0, 34));
    end
    requests.push_back(plan_seq);
    plan_traffic(4, 100, STYLE_WORKLOAD);
    pauses.push_back(plan_seq - 1);
    pending_gap += 150;
    run_planned(requests, pauses);
  endtask

  // Pairs on every lane of the given edges, rel cycles 0 to length - 1, index 2 rel + lane mod 2
  function void add_pairs(djt_plan p, int length, bit north_lanes, bit south_lanes);
    for (int rel = 0; rel < length; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        if ((lane < EDGE_LANES) ? north_lanes : south_lanes) begin
          p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                     content.random_count(STYLE_WORKLOAD));
        end
      end
    end
  endfunction

  // UNMATCHED_CONES and UNMATCHED_TRACKS against the model, by name
  task automatic check_unmatched(string where);
    int which[2];
    string names[2];
    which = '{COUNTER_UNMATCHED_CONES, COUNTER_UNMATCHED_TRACKS};
    names = '{"UNMATCHED_CONES", "UNMATCHED_TRACKS"};
    foreach (which[i]) begin
      logic [31:0] value;
      logic [1:0] resp;
      bit completed;
      int ar_cycle;
      int r_cycle;
      axi_read(ADDR_COUNTER0 + 12'(4 * which[i]), value, resp, completed, ar_cycle, r_cycle);
      if (completed && value !== model.counter[which[i]][31:0]) begin
        mismatch($sformatf("%s: %s got %0d expected %0d", where, names[i], value, model.counter[which[i]]));
      end
    end
  endtask

  // Crossing X - 1 has a cone on every lane and cycle and its track word 8 cycles later. In X the
  // other edge's lanes carry one pair each, and the given lane, alone on its edge, two pairs of
  // index 2 and 4 (or 3 and 5) eight cycles apart. Every track word of X is ahead cycles before
  // its cone, and X starts later cycles after X - 1's last track word. The second cone brings
  // its edge's marker, so it closes X on that edge in the cycles in which the first one pairs.
  function void plan_join_close(int lane, int ahead, int later);
    djt_plan p;
    int base;
    int edge_of_lane;
    edge_of_lane = lane / EDGE_LANES;
    p = next_plan();
    base = p.start[NORTH];
    p.start[SOUTH] = base;
    p.start[TRACK] = base + 8;
    add_pairs(p, 34, 1, 1);
    stim.add(p);
    plan_seq++;

    p = new(plan_seq);
    p.start[TRACK] = base + 42 + later;
    p.start[NORTH] = base + 42 + later + ahead;
    p.start[SOUTH] = base + 42 + later + ahead;
    for (int other = 0; other < EDGE_LANES; other++) begin
      p.add_pair((1 - edge_of_lane) * EDGE_LANES + other, other % LANES, 0, content.random_cells(STYLE_WORKLOAD),
                 content.random_count(STYLE_WORKLOAD));
    end
    p.add_pair(lane, 2 + lane % LANES, 0, cone_of_sum(400, 0), 8'hF0);
    p.add_pair(lane, 4 + lane % LANES, 8, cone_of_sum(500, 0), 8'hF0);
    if (verbose) begin
      $display("join close: crossing %0d, lane %0d, track words %0d cycles ahead, X at cycle %0d", xid_of(p.seq),
               lane, ahead, p.start[TRACK] - base);
    end
    stim.add(p);
    plan_seq++;
    plan_base = p.start[NORTH] + 34;
  endfunction

  // A lane's last cone closes the crossing on its edge while the cone before it pairs, in both
  // sorter banks, with the track words 1 to 3 cycles ahead of their cones, on south and north
  // lanes. Both pairs must be kept.
  task automatic test_join_close();
    int lanes[5];
    int ahead[5];
    int later[5];
    int closing[$];
    lanes = '{14, 14, 9, 3, 14};
    ahead = '{3, 2, 3, 3, 1};
    later = '{0, 1, 0, 0, 2};
    stim.pair_rule = 1;
    plan_begin(500);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    for (int parity = 0; parity < 2; parity++) begin
      foreach (lanes[i]) begin
        plan_parity(1 - parity);
        plan_join_close(lanes[i], ahead[i], later[i]);
        closing.push_back(plan_seq - 1);
        plan_traffic(1, 40, STYLE_WORKLOAD);
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    foreach (closing[i]) begin
      wait_record(closing[i]);
      check_unmatched($sformatf("after crossing %0d", xid_of(closing[i])));
    end
    wait_record(stim.last_seq);
    foreach (closing[i]) begin
      request(closing[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // Crossing X has its track words in cycles 0 to 33 and its cones behind cycles later, a pair
  // at every place of every lane but two of one tile. Of those, the even lane is empty and the
  // odd one carries even indices only: cones 4 to 66 from relative cycle 2, track words 4 to 64
  // from cycle 0, then 65 without a cone, 66, and 67 without a cone. X + 1 has one pair a lane,
  // its track words in the cycle after X's last and its cones as far behind.
  function void plan_orphan_last_cone(int behind, int tile);
    djt_plan p;
    int base;
    int odd;
    odd = tile * LANES + 1;
    p = next_plan();
    base = p.start[TRACK];
    p.start[NORTH] = base + behind;
    p.start[SOUTH] = base + behind;
    for (int rel = 0; rel < 34; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        if (lane / LANES != tile) begin
          p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                     content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    for (int k = 0; k < 32; k++) begin
      p.add_cone(odd, 4 + 2 * k, 2 + k, content.random_cells(STYLE_WORKLOAD));
    end
    for (int k = 0; k < 31; k++) begin
      p.add_track(odd, 4 + 2 * k, k, content.random_count(STYLE_WORKLOAD));
    end
    p.add_track(odd, 65, 31, content.random_count(STYLE_WORKLOAD));
    p.add_track(odd, 66, 32, content.random_count(STYLE_WORKLOAD));
    p.add_track(odd, 67, 33, content.random_count(STYLE_WORKLOAD));
    if (verbose) begin
      $display("orphan last cone: crossing %0d, lane %0d, cones %0d cycles behind", xid_of(p.seq), odd, behind);
    end
    stim.add(p);
    plan_seq++;

    p = new(plan_seq);
    p.start[TRACK] = base + 34;
    p.start[NORTH] = base + 34 + behind;
    p.start[SOUTH] = base + 34 + behind;
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      p.add_pair(lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
    end
    stim.add(p);
    plan_seq++;
    plan_base = base + 34 + behind + 34;
  endfunction

  // Track words without a cone next to a lane's last cone, with the cone streams 1 to 14
  // cycles behind, after a rest. Every header is held to the engine's 24 cycles.
  task automatic test_orphan_last_cone();
    int behind[6];
    int tiles[6];
    int requests[$];
    behind = '{8, 1, 4, 11, 14, 8};
    tiles = '{6, 6, 6, 6, 6, 2};
    stim.pair_rule = 1;
    plan_begin(600);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (behind[i]) begin
      pending_gap += 60;
      plan_orphan_last_cone(behind[i], tiles[i]);
      requests.push_back(plan_seq - 2);
    end
    pending_gap += 60;
    run_planned(requests, '{});
  endtask

  // A full crossing, then gap cycles after its last word a crossing of length cycles with a
  // pair on every lane and cycle, but the given lanes carry track words only
  function void plan_track_only_lanes(int length, int gap, logic [TRACK_LANES-1:0] lanes);
    djt_plan p;
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    commit_plan(p);
    p = next_plan(gap);
    for (int rel = 0; rel < length; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        if (lanes[lane]) begin
          p.add_track(lane, 2 * rel + lane % LANES, rel, content.random_count(STYLE_WORKLOAD));
        end else begin
          p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                     content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    if (verbose) begin
      $display("track only lanes: crossing %0d of %0d cycles, %0d cycles after the one before, lanes %b",
               xid_of(p.seq), length, gap, lanes);
    end
    commit_plan(p);
  endfunction

  // Lanes with track words only in a crossing that follows a full one, of several lengths and
  // gaps, with one or two such lanes in a tile, after a rest. Every header is held to the
  // engine's 24 cycles.
  task automatic test_orphan_track_lane();
    int lengths[8];
    int gaps[8];
    int first_lane[8];
    int second_lane[8];
    int requests[$];
    lengths = '{10, 2, 16, 6, 10, 4, 13, 8};
    gaps = '{0, 0, 0, 2, 4, 1, 3, 0};
    first_lane = '{7, 7, 7, 7, 6, 12, 9, 6};
    second_lane = '{-1, -1, -1, -1, -1, 13, -1, 7};
    stim.pair_rule = 1;
    plan_begin(900);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (lengths[i]) begin
      logic [TRACK_LANES-1:0] lanes;
      lanes = lane_bit(first_lane[i]);
      if (second_lane[i] >= 0) begin
        lanes |= lane_bit(second_lane[i]);
      end
      pending_gap += 60;
      plan_track_only_lanes(lengths[i], gaps[i], lanes);
      requests.push_back(plan_seq - 1);
    end
    pending_gap += 60;
    run_planned(requests, '{});
  endtask

  // Crossing X has a track word on every lane but the partner of the given lane in each of its
  // length cycles, index 2 rel + lane mod 2, each with its cone. The given lane's last orphans
  // track words have no cone, and its cones come lag cycles after their track words, the other
  // lanes' lag - orphans cycles after theirs, so that both cone streams end with the lane's last
  // pair. The partner lane is empty. X + 1 has one pair a lane, as soon after X's last word as
  // each stream allows.
  function void plan_orphans_behind_pair(int lane, int orphans, int lag, int length);
    djt_plan p;
    p = next_plan();
    p.start[NORTH] = p.start[TRACK] + lag - orphans;
    p.start[SOUTH] = p.start[NORTH];
    for (int rel = 0; rel < length; rel++) begin
      for (int other = 0; other < TRACK_LANES; other++) begin
        int index;
        index = 2 * rel + other % LANES;
        if (other == lane) begin
          p.add_track(other, index, rel, content.random_count(STYLE_WORKLOAD));
          if (rel < length - orphans) begin
            p.add_cone(other, index, rel + orphans, content.random_cells(STYLE_WORKLOAD));
          end
        end else if (other != (lane ^ 1)) begin
          p.add_pair(other, index, rel, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    if (verbose) begin
      $display("orphans behind pair: crossing %0d of %0d cycles, lane %0d, %0d track words without a cone, lag %0d",
               xid_of(p.seq), length, lane, orphans, lag);
    end
    commit_plan(p);
    plan_back_to_back(p, '0);
  endfunction

  // Two or three track words without a cone right behind a lane's last pair, whose cone is the
  // crossing's last word, over cone lags from 2 to 16 and crossings of 4 to 34 cycles, on south
  // and north lanes, in both sorter banks, each after a rest. One such word is there as well.
  // Every header is held to the engine's 24 cycles, and the follower to 28.
  task automatic test_orphan_last_pair();
    int lanes[12];
    int orphans[12];
    int lags[12];
    int lengths[12];
    int requests[$];
    lanes = '{12, 12, 12, 12, 12, 12, 12, 12, 12, 3, 6, 12};
    orphans = '{2, 2, 2, 2, 2, 2, 3, 3, 3, 2, 3, 1};
    lags = '{9, 2, 16, 5, 12, 7, 9, 4, 16, 9, 13, 8};
    lengths = '{34, 34, 34, 4, 17, 10, 34, 34, 10, 34, 25, 34};
    stim.pair_rule = 1;
    plan_begin(2100);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (lanes[i]) begin
      pending_gap += 60;
      plan_parity(i % 2);
      pending_gap += 60;
      plan_orphans_behind_pair(lanes[i], orphans[i], lags[i], lengths[i]);
      requests.push_back(plan_seq - 2);
    end
    pending_gap += 60;
    run_planned(requests, '{});
  endtask

  // One cone edge skips two crossings. In crossing X that edge has only cones without track
  // words, each tile's in its own five cycles from cycle 13 to 35, and no marker, so each of its
  // tiles closes X by the time-out at its own time. X + 1 and X + 2 come on the other edge and the
  // track stream only, and X + 3 on all three, the skipping edge's tiles two cycles apart. Cycles
  // count from X's first word on the other edge.
  function void plan_edge_skip(int skipping);
    djt_plan p;
    int other;
    int base;
    other = 1 - skipping;

    p = next_plan();
    base = p.start[other];
    p.start[skipping] = base + 13;
    p.start[TRACK] = base + 8;
    add_pairs(p, 23, other == NORTH, other == SOUTH);
    for (int lane = 0; lane < EDGE_LANES; lane++) begin
      for (int k = 0; k < 5; k++) begin
        int rel;
        rel = 6 * (lane / LANES) + k;
        if (rel <= 22) begin
          p.add_cone(skipping * EDGE_LANES + lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD));
        end
      end
    end
    p.drop_marker[skipping] = 1;
    stim.add(p);
    jump_seqs.push_back(plan_seq);
    plan_seq++;

    p = new(plan_seq);
    p.start[other] = base + 55;
    p.start[TRACK] = base + 62;
    add_pairs(p, 18, other == NORTH, other == SOUTH);
    p.skip[skipping] = 1;
    p.relaxed = 1;
    stim.add(p);
    jump_seqs.push_back(plan_seq);
    plan_seq++;

    p = new(plan_seq);
    p.start[other] = base + 107;
    p.start[TRACK] = base + 96;
    add_pairs(p, 18, other == NORTH, other == SOUTH);
    p.skip[skipping] = 1;
    p.relaxed = 1;
    stim.add(p);
    jump_seqs.push_back(plan_seq);
    plan_seq++;

    p = new(plan_seq);
    p.start[other] = base + 141;
    p.start[skipping] = base + 156;
    p.start[TRACK] = base + 143;
    add_pairs(p, 8, other == NORTH, other == SOUTH);
    for (int lane = 0; lane < EDGE_LANES; lane++) begin
      for (int k = 0; k < 2; k++) begin
        int rel;
        rel = 2 * (lane / LANES) + k;
        p.add_pair(skipping * EDGE_LANES + lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
    end
    if (verbose) begin
      $display("edge skip: stream %0d skips crossings %0d and %0d, X at cycle %0d", skipping,
               xid_of(plan_seq - 2), xid_of(plan_seq - 1), base);
    end
    stim.add(p);
    jump_seqs.push_back(plan_seq);
    plan_seq++;
    plan_base = base + 156 + 34;
  endfunction

  // Each cone edge skips two crossings, from both sorter banks
  task automatic test_edge_skip();
    plan_begin(2600);
    plan_traffic(6, 40, STYLE_WORKLOAD);
    for (int skipping = SOUTH; skipping >= NORTH; skipping--) begin
      for (int parity = 0; parity < 2; parity++) begin
        plan_parity(parity);
        plan_edge_skip(skipping);
        plan_traffic(2, 40, STYLE_WORKLOAD);
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    wait_record(stim.last_seq);
    foreach (jump_seqs[i]) begin
      request(jump_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // Every stream ends a full crossing X in the same cycle and shows nothing of the next
  // jump - 1 crossings. X + jump then has its words and markers on the north edge 11 to 16
  // cycles later, on the south edge 15 to 20 and on the track stream 21 to 26.
  function void plan_all_skip(int jump);
    djt_plan p;
    int end_cycle;
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    end_cycle = p.start[NORTH] + 33;
    commit_plan(p);
    jump_seqs.push_back(p.seq);
    for (int k = 1; k < jump; k++) begin
      djt_plan skipped;
      skipped = new(plan_seq);
      skipped.skip = '{1, 1, 1};
      skipped.relaxed = 1;
      stim.add(skipped);
      plan_seq++;
    end
    p = new(plan_seq);
    p.start[NORTH] = end_cycle + 11;
    p.start[SOUTH] = end_cycle + 15;
    p.start[TRACK] = end_cycle + 21;
    add_pairs(p, 6, 1, 1);
    if (verbose) begin
      $display("skip: crossing %0d ends at cycle %0d, then %0d", xid_of(p.seq - jump), end_cycle, xid_of(p.seq));
    end
    stim.add(p);
    jump_seqs.push_back(p.seq - 1);
    jump_seqs.push_back(p.seq);
    plan_seq++;
    plan_base = end_cycle + 21 + 34;
  endfunction

  // Every stream shows nothing of jump - 1 crossings and then frames an empty one, with a pause
  // for their records
  function void plan_leap(int jump);
    for (int k = 1; k < jump; k++) begin
      djt_plan skipped;
      skipped = new(plan_seq);
      skipped.skip = '{1, 1, 1};
      skipped.relaxed = 1;
      stim.add(skipped);
      plan_seq++;
    end
    commit_plan(next_plan());
    pending_gap += 5 * jump;
  endfunction

  // The streams go once round the orbit in leaps of at most 100 crossings, back to A, the odd
  // one of F and F + 1. A tile takes its bank copy of the threshold sets for A at the start, so
  // the copy for A in the next orbit must be loaded again. The commit while A - 2 is the newest
  // crossing applies from A and changes every set. Its apply reaches the tiles while A - 2 is
  // still open, so before A becomes a tile's next crossing. A - 2 and A are full crossings.
  // Returns the cycle at which to write the commit.
  function int plan_orbit(int first_seq);
    djt_plan p;
    int again;
    int aim;
    again = first_seq + 1 - first_seq % 2 + XID_WRAP;
    while (plan_seq < again - 4) begin
      plan_leap((again - 4 - plan_seq > 100) ? 100 : again - 4 - plan_seq);
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    aim = p.start[NORTH] + 10;
    commit_plan(p);
    plan_traffic(1, 40, STYLE_WORKLOAD);
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    if (verbose) begin
      $display("orbit: back to crossing %0d at cycle %0d, commit at cycle %0d", xid_of(p.seq), p.start[NORTH], aim);
    end
    commit_plan(p);
    plan_traffic(2, 40, STYLE_WORKLOAD);
    return aim;
  endfunction

  // Jumps of every stream by 3, 4, 5, 8 and 40 crossings, from both sorter banks. The empty
  // records of a long jump keep the trigger port busy for five cycles each, so a pause follows.
  // Then the orbit and its commit.
  task automatic test_all_skip();
    int jumps[5];
    int first_seq;
    int jumps_last;
    int orbit_aim;
    jumps = '{3, 4, 5, 8, 40};
    plan_begin(2700);
    first_seq = plan_seq + 2;
    plan_traffic(6, 40, STYLE_WORKLOAD);
    foreach (jumps[j]) begin
      for (int parity = 0; parity < 2; parity++) begin
        plan_parity(parity);
        plan_all_skip(jumps[j]);
        pending_gap += 5 * jumps[j];
        plan_traffic(2, 40, STYLE_WORKLOAD);
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    jumps_last = stim.last_seq;
    // The readouts of the jumps end before the first leap
    pending_gap += 1000;
    orbit_aim = plan_orbit(first_seq);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    if (model.first_seq != first_seq) begin
      mismatch($sformatf("all_skip: F is %0d, the orbit was planned for F = %0d", xid_of(model.first_seq),
                         xid_of(first_seq)));
    end
    configure(busy_settings());

    wait_record(jumps_last);
    foreach (jump_seqs[i]) begin
      request(jump_seqs[i]);
    end
    wait_requests_done();
    write_settings(other_settings());
    commit_at(orbit_aim, orbit_aim - 7, orbit_aim + 10, "all_skip orbit");
    wait_end();
    read_counters();
  endtask

  // Every stream shows nothing of the next jump - 1 crossings
  function void plan_skipped(int jump);
    for (int k = 1; k < jump; k++) begin
      djt_plan skipped;
      skipped = new(plan_seq);
      skipped.skip = '{1, 1, 1};
      skipped.relaxed = 1;
      stim.add(skipped);
      plan_seq++;
    end
  endfunction

  // Every stream ends a full crossing X in cycle E and jumps to X + jump. Its south cones come
  // from E + 16, the cones of north lanes 0, 2, 3, 6 and 7 from E + 23, and the track words of
  // these lanes from E + 26, each lane with a pair in 33 cycles. Tile 2 sees the new crossing
  // only at the north marker, about 40 cycles after tiles 4 to 7 see it.
  function void plan_jump_bare_tile(int jump);
    djt_plan p;
    int end_cycle;
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    end_cycle = p.start[NORTH] + 33;
    commit_plan(p);
    plan_skipped(jump);
    p = new(plan_seq);
    p.start[SOUTH] = end_cycle + 16;
    p.start[NORTH] = end_cycle + 23;
    p.start[TRACK] = end_cycle + 26;
    for (int rel = 0; rel < 33; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        if (!(lane inside {1, 4, 5})) begin
          p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                     content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    if (verbose) begin
      $display("jump, tile 2 bare: crossing %0d ends at cycle %0d, then %0d", xid_of(p.seq - jump), end_cycle,
               xid_of(p.seq));
    end
    stim.add(p);
    plan_seq++;
    plan_base = end_cycle + 26 + 34;
  endfunction

  // Jumps of 4, 5 and 8 to a crossing that one tile sees only at its marker, from both sorter
  // banks, with a pause for the empty records. Every record must come, in order.
  task automatic test_jump_records();
    int jumps[3];
    jumps = '{5, 4, 8};
    plan_begin(1100);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (jumps[j]) begin
      for (int parity = 0; parity < 2; parity++) begin
        plan_parity(parity);
        plan_jump_bare_tile(jumps[j]);
        jump_seqs.push_back(plan_seq - 1);
        pending_gap += 5 * jumps[j] + 60;
        plan_traffic(2, 40, STYLE_WORKLOAD);
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    wait_record(stim.last_seq);
    foreach (jump_seqs[i]) begin
      request(jump_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // Every stream ends a full crossing X in cycle E and jumps to X + jump, which starts at E + 9
  // on all three streams with a pair on every lane and cycle for length cycles. Returns X + jump.
  function int plan_jump_full(int jump, int length);
    djt_plan p;
    int end_cycle;
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    end_cycle = p.start[NORTH] + 33;
    commit_plan(p);
    plan_skipped(jump);
    p = new(plan_seq);
    for (int s = 0; s < 3; s++) begin
      p.start[s] = end_cycle + 9;
    end
    add_pairs(p, length, 1, 1);
    if (verbose) begin
      $display("jump: crossing %0d ends at cycle %0d, then %0d of %0d cycles", xid_of(p.seq - jump), end_cycle,
               xid_of(p.seq), length);
    end
    stim.add(p);
    plan_seq++;
    plan_base = end_cycle + 9 + 34;
    return p.seq;
  endfunction

  // Jumps of 13, 12 and 10 to a crossing of 20 cycles of pairs on every lane, from both sorter
  // banks, with a pause for the empty records. Every pair must be kept.
  task automatic test_jump_pairs();
    int jumps[3];
    jumps = '{13, 12, 10};
    plan_begin(1200);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (jumps[j]) begin
      for (int parity = 0; parity < 2; parity++) begin
        plan_parity(parity);
        jump_seqs.push_back(plan_jump_full(jumps[j], 20));
        pending_gap += 5 * jumps[j] + 60;
        plan_traffic(2, 40, STYLE_WORKLOAD);
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    wait_record(stim.last_seq);
    foreach (jump_seqs[i]) begin
      request(jump_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // Jumps of 9, 7 and 5 to a full crossing, followed in the next cycle by an ordinary crossing
  // with all its markers, full or at 40%, from both sorter banks. Both headers are held to the
  // 28-cycle limit.
  task automatic test_jump_follower();
    int jumps[4];
    int percent[4];
    jumps = '{9, 9, 5, 7};
    percent = '{100, 40, 100, 100};
    plan_begin(1400);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (jumps[j]) begin
      for (int parity = 0; parity < 2; parity++) begin
        plan_parity(parity);
        jump_seqs.push_back(plan_jump_full(jumps[j], 34));
        plan_traffic(1, percent[j], STYLE_WORKLOAD);
        pending_gap += 5 * jumps[j] + 60;
        plan_traffic(1, 40, STYLE_WORKLOAD);
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    wait_record(stim.last_seq);
    foreach (jump_seqs[i]) begin
      request(jump_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // Jumps of 13, 12, 11 and 10 to a full crossing, followed in the next cycle by an ordinary
  // full crossing with all its markers, from both sorter banks. Both headers are held to the
  // 28-cycle limit.
  task automatic test_jump_follower_long();
    int jumps[4];
    jumps = '{13, 12, 11, 10};
    plan_begin(1500);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (jumps[j]) begin
      for (int parity = 0; parity < 2; parity++) begin
        plan_parity(parity);
        jump_seqs.push_back(plan_jump_full(jumps[j], 34));
        plan_traffic(1, 100, STYLE_WORKLOAD);
        pending_gap += 5 * jumps[j] + 60;
        plan_traffic(1, 40, STYLE_WORKLOAD);
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    wait_record(stim.last_seq);
    foreach (jump_seqs[i]) begin
      request(jump_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // Crossing X has its cone markers alone and the track stream skips it, so a tile closes it with
  // an empty bank and its cone marker. X + 4, which shares its marker slot, then loses its north
  // marker.
  function void plan_cone_markers_only();
    djt_plan p;
    p = next_plan();
    p.skip[TRACK] = 1;
    p.relaxed = 1;
    commit_plan(p);
    plan_traffic(3, 40, STYLE_WORKLOAD);
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    p.drop_marker[NORTH] = 1;
    commit_plan(p);
    plan_traffic(2, 40, STYLE_WORKLOAD);
  endfunction

  // A crossing framed by its cone markers alone, from both sorter banks, each followed four
  // crossings later by one without its north marker. Both must count in MISSING_LAST_NORTH.
  task automatic test_marker_slot();
    plan_begin(1700);
    plan_traffic(6, 40, STYLE_WORKLOAD);
    for (int parity = 0; parity < 2; parity++) begin
      plan_parity(parity);
      plan_cone_markers_only();
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_end();
    read_counters();
  endtask

  // Crossing X has a pair on every lane in each of 20 cycles and loses the given stream's marker.
  // Every stream then jumps to X + jump, 40 cycles after X, with a pair on every lane but those
  // of tiles 0 and 4 in each of 10 cycles and all its markers, so that tiles 0 and 4 close X on
  // that stream only at the marker of X + jump.
  function void plan_marker_jump(int stream, int jump);
    djt_plan p;
    int at;
    p = next_plan();
    add_pairs(p, 20, 1, 1);
    p.drop_marker[stream] = 1;
    at = p.start[TRACK] + 40;
    commit_plan(p);
    plan_skipped(jump);

    p = new(plan_seq);
    p.start = '{at, at, at};
    for (int rel = 0; rel < 10; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        if (lane / LANES != 0 && lane / LANES != TILES / 2) begin
          p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                     content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    if (verbose) begin
      $display("marker jump: crossing %0d without marker %0d, then %0d at cycle %0d", xid_of(p.seq - jump), stream,
               xid_of(p.seq), at);
    end
    stim.add(p);
    plan_seq++;
    plan_base = at + 34;
  endfunction

  task automatic read_counter(int which, output logic [31:0] value);
    logic [1:0] resp;
    bit completed;
    int ar_cycle;
    int r_cycle;
    axi_read(ADDR_COUNTER0 + 12'(4 * which), value, resp, completed, ar_cycle, r_cycle);
    if (!completed || resp !== RESP_OKAY) begin
      mismatch($sformatf("read of counter %0d not answered with OKAY", which));
    end
  endtask

  // A lost marker on each stream in turn, then a jump of 4, 8, 12, 5 or 9. While the streams
  // rest after each case, each missing-marker counter must have grown by the jump on the stream
  // that lost its marker and by one less on the others. The counters are read without the
  // model's check there, so that one miscount does not show again in every later read.
  task automatic test_marker_jump();
    int sizes[5];
    int streams[15];
    int jumps[15];
    int ends[$];
    int which[3];
    string names[3];
    string stream_names[3];
    logic [31:0] previous[3];
    sizes = '{4, 8, 12, 5, 9};
    which = '{COUNTER_MISSING_NORTH, COUNTER_MISSING_SOUTH, COUNTER_MISSING_TRACK};
    names = '{"MISSING_LAST_NORTH", "MISSING_LAST_SOUTH", "MISSING_LAST_TRACK"};
    stream_names = '{"north", "south", "track"};
    foreach (streams[i]) begin
      streams[i] = i % 3;
      jumps[i] = sizes[i / 3];
    end
    plan_begin(2300);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    pending_gap += 150;
    foreach (streams[i]) begin
      plan_marker_jump(streams[i], jumps[i]);
      ends.push_back(plan_seq - 1);
      pending_gap += 5 * jumps[i] + 150;
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_record(ends[0] - jumps[0] - 1);
    foreach (which[k]) begin
      read_counter(which[k], previous[k]);
    end

    foreach (ends[i]) begin
      wait_record(ends[i]);
      foreach (which[k]) begin
        logic [31:0] value;
        int due;
        read_counter(which[k], value);
        due = (k == streams[i]) ? jumps[i] : jumps[i] - 1;
        if (value - previous[k] != 32'(due)) begin
          mismatch($sformatf("%s grew by %0d where %0d are due: crossing %0d lost its %s marker and the streams jumped %0d",
                             names[k], value - previous[k], due, xid_of(ends[i] - jumps[i]),
                             stream_names[streams[i]], jumps[i]));
        end
        previous[k] = value;
      end
    end
    wait_end();
    read_counters();
  endtask

  // The north edge leaps from X to X + leap in cycle E, with a lone marker. The south edge leaps
  // to X + short_leap eight cycles before, and the track stream eight cycles after. The north
  // tiles step through the whole leap, while the south tiles wait after X + short_leap, so the
  // records stop soon after it until every stream shows X + leap + 1 in cycle E + pause. The
  // south edge comes first because the north edge's leap closes every crossing up to X + leap - 2
  // in a south tile that has shown none of them. Returns E.
  function int plan_split_leap(int leap, int short_leap, int pause);
    djt_plan p;
    int edge_cycle;
    p = next_plan();
    edge_cycle = p.start[NORTH];
    for (int k = 1; k <= leap + 1; k++) begin
      p = new(plan_seq);
      p.skip = '{1, 1, 1};
      p.relaxed = (k != leap + 1);
      if (k == short_leap) begin
        p.skip[SOUTH] = 0;
        p.skip[TRACK] = 0;
        p.start[SOUTH] = edge_cycle - 8;
        p.start[TRACK] = edge_cycle + 8;
      end
      if (k == leap) begin
        p.skip[NORTH] = 0;
        p.start[NORTH] = edge_cycle;
      end
      if (k == leap + 1) begin
        p.skip = '{0, 0, 0};
        p.start = '{edge_cycle + pause, edge_cycle + pause, edge_cycle + pause};
      end
      stim.add(p);
      plan_seq++;
    end
    plan_base = edge_cycle + pause + 34;
    return edge_cycle;
  endfunction

  // The missing-marker counters, read while no record can be formed, against the markers that
  // tiles 0 and 4 missed in the records from first_seq to the last one out
  task automatic check_missing_counts(int first_seq, int resume_cycle, string where);
    int which[3];
    int tile[3];
    int side[3];
    string names[3];
    which = '{COUNTER_MISSING_NORTH, COUNTER_MISSING_SOUTH, COUNTER_MISSING_TRACK};
    tile = '{0, TILES / 2, 0};
    side = '{CONE_SIDE, CONE_SIDE, TRACK_SIDE};
    names = '{"MISSING_LAST_NORTH", "MISSING_LAST_SOUTH", "MISSING_LAST_TRACK"};
    foreach (which[i]) begin
      logic [31:0] value;
      logic [1:0] resp;
      bit completed;
      int ar_cycle;
      int r_cycle;
      int last_seq;
      int want;
      last_seq = last_record_seq;
      axi_read(ADDR_COUNTER0 + 12'(4 * which[i]), value, resp, completed, ar_cycle, r_cycle);
      if (!completed || last_record_seq != last_seq || trig_beat != 0 || r_cycle >= resume_cycle) begin
        mismatch($sformatf("%s: %s was not read while the records were stopped (read at cycle %0d)", where,
                           names[i], r_cycle));
        continue;
      end
      want = 0;
      for (int seq = first_seq; seq <= last_seq; seq++) begin
        djt_crossing x;
        x = model.done_crossing(seq);
        if (x == null) begin
          mismatch($sformatf("%s: crossing %0d has a record but has not closed in the model", where, xid_of(seq)));
        end else if (x.missing[tile[i]][side[i]]) begin
          want++;
        end
      end
      if (resp !== RESP_OKAY || value !== 32'(want)) begin
        mismatch($sformatf("%s: %s got %0d expected %0d after the record of crossing %0d", where, names[i], value,
                           want, xid_of(last_seq)));
      end
    end
  endtask

  // The north tiles step through a leap of 600 crossings, while the south tiles wait after 100,
  // so the records stop until every stream shows X + 601, pause cycles after the leap. The merger
  // takes the south tiles' empty results of a few crossings after X + 100 ahead of them, so the
  // records stop a little after X + 100. Every marker missing in the records so far has been
  // counted by then, and no later one can be, so the counters are read in that pause.
  // split_leap waits 700 cycles and split_leap_long 1,000.
  task automatic test_split_leap(int pause);
    int leap;
    int short_leap;
    int edge_cycle;
    int before_seq;
    int cleared_seq;
    leap = 600;
    short_leap = 100;
    plan_begin(1800);
    plan_traffic(6, 40, STYLE_WORKLOAD);
    before_seq = plan_seq - 1;
    pending_gap += 800;
    edge_cycle = plan_split_leap(leap, short_leap, pause);
    pending_gap += 5 * leap + 300;
    plan_traffic(3, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_record(before_seq);
    clear_counters();
    cleared_seq = last_record_seq;
    if (cyc > edge_cycle - 20) begin
      mismatch($sformatf("split_leap: counters cleared at cycle %0d, the leap starts at %0d", cyc, edge_cycle));
    end
    wait_record(before_seq + short_leap);
    while (cyc - record_done_cycle[record_done_cycle.size() - 1] < 20) begin
      @(posedge clk);
    end
    check_missing_counts(cleared_seq + 1, edge_cycle + pause, "split_leap");
    wait_end();
    read_counters();
  endtask

  // Every stream jumps from X to X + jump, and then goes once round the orbit without another
  // jump: the cone edges show every fourth crossing by its marker alone and the track stream the
  // crossing two after it, 17 cycles later, so each tile's newest crossing steps by two. The
  // streams frame every crossing again from X - 4 or X - 3 of the next orbit. Returns X.
  function int plan_orbit_steps(int jump, int aim_seq, output int aim);
    int x;
    int at;
    int turn;
    x = plan_seq;
    aim = -1;
    plan_all_skip(jump);
    pending_gap += 5 * jump;
    plan_traffic(2, 40, STYLE_WORKLOAD);
    at = plan_base + pending_gap;
    pending_gap = 0;
    turn = 0;
    while (plan_seq < x + XID_WRAP - 4) begin
      djt_plan p;
      p = new(plan_seq);
      p.relaxed = 1;
      if (turn % 2 == 0) begin
        p.skip[TRACK] = 1;
        p.start[NORTH] = at;
        p.start[SOUTH] = at;
      end else begin
        p.skip[NORTH] = 1;
        p.skip[SOUTH] = 1;
        p.start[TRACK] = at;
      end
      if (p.seq <= aim_seq) begin
        aim = at + 10;
      end
      stim.add(p);
      plan_seq++;
      plan_skipped(2);
      at += 17;
      turn++;
    end
    plan_base = at + 17;
    return x;
  endfunction

  // A jump of 8, once round the orbit in steps of two, and traffic in the crossings that the jump
  // passed over, which are ordinary crossings this time. Tile 0 loads its bank copy of the
  // threshold sets for A, the odd one of F and F + 1, at the start, so the copy for A in the next
  // orbit must be loaded again. A commit in A - 14 or A - 15 of that orbit, a stepped crossing,
  // changes every set from A or A - 1 on, and A then carries pairs.
  task automatic test_orbit_steps();
    int x;
    int again;
    int first_seq;
    int orbit_again;
    int aim;
    plan_begin(1900);
    first_seq = plan_seq + 2;
    orbit_again = first_seq + 1 - first_seq % 2 + XID_WRAP;
    plan_traffic(6, 40, STYLE_WORKLOAD);
    x = plan_orbit_steps(8, orbit_again - 14, aim);
    again = plan_seq;
    pending_gap += 100;
    plan_traffic(x + XID_WRAP + 12 - plan_seq, 40, STYLE_WORKLOAD);
    if (verbose) begin
      $display("orbit steps: jump from crossing %0d, traffic again from %0d at cycle %0d", xid_of(x),
               xid_of(again), plan_base - 34 * (plan_seq - again));
    end
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    if (model.first_seq != first_seq) begin
      mismatch($sformatf("orbit_steps: F is %0d, the orbit was planned for F = %0d", xid_of(model.first_seq),
                         xid_of(first_seq)));
    end
    configure(busy_settings());
    write_settings(other_settings());
    commit_at(aim, aim - 7, aim + 9, "orbit_steps");
    wait_end();
    read_counters();
  endtask

  // Settings that pass far fewer cells than busy_settings, and fire set 2 on every crossing
  function djt_settings strict_settings();
    djt_settings s;
    s = busy_settings();
    s.qualifier = qualifier_word(300, -100, 100);
    s.mult[2] = 0;
    return s;
  endfunction

  task automatic write_changed(djt_settings s);
    write_reg(ADDR_QUALIFIER, s.qualifier);
    write_reg(ADDR_MULT0 + 12'(4 * 2), s.mult[2]);
  endtask

  // A COMMIT written at cycle aim, checked to be taken between the given cycles
  task automatic commit_at(int aim, int earliest, int latest, string where);
    wait_cycle(aim - 3);
    commit();
    if (commit_w_cycle < earliest || commit_w_cycle > latest) begin
      mismatch($sformatf("%s: COMMIT taken at cycle %0d, outside cycles %0d to %0d", where, commit_w_cycle,
                         earliest, latest));
    end
  endtask

  // The first commit after a core reset, while F settles: F - 1 has started 14 cycles before,
  // so the commit applies from F + 1. The track stream shows nothing of F and starts F + 1 58
  // cycles after the commit, the cone streams by 64 cycles. F has cones on both edges without
  // track words.
  task automatic test_commit_settling();
    djt_plan p;
    int before_first;
    plan_begin(1300);
    pending_gap += 200;
    plan_traffic(1, 40, STYLE_WORKLOAD);
    p = next_plan(40);
    content.fill(p, 40, STYLE_WORKLOAD);
    before_first = p.start[NORTH];
    commit_plan(p);

    p = new(plan_seq);
    p.start[SOUTH] = before_first + 34;
    p.start[NORTH] = before_first + 40;
    for (int lane = 0; lane < EDGE_LANES; lane++) begin
      p.add_cone(lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD));
      p.add_cone(EDGE_LANES + lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD));
      p.add_cone(EDGE_LANES + lane, 2 + lane % LANES, 1, content.random_cells(STYLE_WORKLOAD));
    end
    p.skip[TRACK] = 1;
    p.relaxed = 1;
    stim.add(p);
    plan_seq++;

    p = new(plan_seq);
    p.start[TRACK] = before_first + 72;
    p.start[SOUTH] = before_first + 74;
    p.start[NORTH] = before_first + 78;
    add_pairs(p, 34, 1, 1);
    commit_plan(p);
    plan_base = before_first + 78 + 34;
    plan_traffic(4, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    write_settings(busy_settings());
    wait_started();
    if (cyc > before_first) begin
      mismatch($sformatf("commit_settling: the engine started only at cycle %0d", cyc));
    end
    commit_at(before_first + 14, before_first + 3, before_first + 31, "commit_settling");
    wait_end();
    read_counters();
  endtask

  // A commit while X is the newest crossing started applies from C = X + 14. Every stream then
  // jumps 13 crossings, from X to C - 1 or from X + 1 to C, and the crossing after the jump
  // starts 37 cycles after the one before, in both sorter banks. A jump past C would be longer
  // than the interface allows. After the jump to C - 1 the track stream is 16 cycles behind the
  // cones, so the cone streams close the skipped crossings first. The settings go from busy to
  // strict and back.
  task automatic test_commit_jump();
    int aims[$];
    plan_begin(1700);
    plan_traffic(22, 40, STYLE_WORKLOAD);
    for (int c = 0; c < 4; c++) begin
      djt_plan p;
      int start;
      int jump;
      jump = 13;
      plan_parity(c % 2);
      p = next_plan();
      add_pairs(p, 34, 1, 1);
      start = p.start[NORTH];
      aims.push_back(start + 14);
      commit_plan(p);
      if (c >= 2) begin
        p = next_plan();
        add_pairs(p, 34, 1, 1);
        start = p.start[NORTH];
        commit_plan(p);
      end
      jump_seqs.push_back(p.seq);
      for (int k = 1; k < jump; k++) begin
        djt_plan skipped;
        skipped = new(plan_seq);
        skipped.skip = '{1, 1, 1};
        skipped.relaxed = 1;
        stim.add(skipped);
        plan_seq++;
      end
      p = new(plan_seq);
      p.start[NORTH] = start + 37;
      p.start[SOUTH] = start + 37;
      p.start[TRACK] = start + 37 + ((c < 2) ? 16 : 0);
      add_pairs(p, 34, 1, 1);
      if (verbose) begin
        $display("commit jump: crossing %0d, then %0d", xid_of(p.seq - jump), xid_of(p.seq));
      end
      stim.add(p);
      jump_seqs.push_back(p.seq);
      plan_seq++;
      plan_base = p.start[TRACK] + 34;
      plan_traffic(6, 40, STYLE_WORKLOAD);
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    foreach (aims[i]) begin
      write_changed((i % 2 == 0) ? strict_settings() : busy_settings());
      commit_at(aims[i], aims[i] - 11, aims[i] + 20, "commit_jump");
    end

    wait_record(stim.last_seq);
    foreach (jump_seqs[i]) begin
      request(jump_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // A commit while X is the newest crossing started applies from C = X + 14. With a jump, every
  // stream goes from X + 2 to X + 15, which has 20 cycles of pairs on every lane, all streams
  // together. X + 2 is the first crossing from which a jump of 13 reaches C + 1. Without a jump,
  // C - 1 and C lose their north markers, tile 2's lanes carry nothing of C, and C + 1 comes on
  // all streams together. Returns the cycle at which to commit.
  function int plan_settings_past_c(bit jump);
    djt_plan p;
    int start;
    int aim;
    int first;
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    start = p.start[NORTH];
    aim = start + 14;
    first = p.seq;
    commit_plan(p);
    if (jump) begin
      for (int k = 0; k < 2; k++) begin
        p = next_plan();
        add_pairs(p, 34, 1, 1);
        start = p.start[NORTH];
        commit_plan(p);
      end
      plan_skipped(13);
      p = new(plan_seq);
      for (int s = 0; s < 3; s++) begin
        p.start[s] = start + 37;
      end
      add_pairs(p, 20, 1, 1);
      stim.add(p);
      plan_seq++;
      plan_base = start + 37 + 34;
    end else begin
      plan_traffic(12, 40, STYLE_WORKLOAD);
      p = next_plan();
      add_pairs(p, 34, 1, 1);
      p.drop_marker[NORTH] = 1;
      commit_plan(p);
      p = next_plan();
      for (int rel = 0; rel < 34; rel++) begin
        for (int lane = 0; lane < TRACK_LANES; lane++) begin
          if (lane / LANES != 2) begin
            p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                       content.random_count(STYLE_WORKLOAD));
          end
        end
      end
      p.drop_marker[NORTH] = 1;
      commit_plan(p);
      p = next_plan();
      add_pairs(p, 20, 1, 1);
      commit_plan(p);
    end
    if (verbose) begin
      string route;
      route = jump ? "jump" : "lost north markers";
      $display("settings past C: commit in crossing %0d, %s to %0d", xid_of(first), route, xid_of(plan_seq - 1));
    end
    jump_seqs.push_back(plan_seq - 1);
    return aim;
  endfunction

  // Commits that raise and lower the qualifier's threshold, each reaching C + 1 by a jump or
  // over lost markers, from both sorter banks. Every cone of C + 1 must use the new settings.
  task automatic test_settings_past_c();
    int aims[$];
    plan_begin(1900);
    plan_traffic(22, 40, STYLE_WORKLOAD);
    for (int jump = 1; jump >= 0; jump--) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int change = 0; change < 2; change++) begin
          plan_parity(parity);
          aims.push_back(plan_settings_past_c(jump));
          plan_traffic(6, 40, STYLE_WORKLOAD);
        end
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    foreach (aims[i]) begin
      write_changed((i % 2 == 0) ? strict_settings() : busy_settings());
      commit_at(aims[i], aims[i] - 11, aims[i] + 20, "settings_past_c");
    end

    wait_record(stim.last_seq);
    foreach (jump_seqs[i]) begin
      request(jump_seqs[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  // A commit while X is the newest crossing applies from C = X + 14, and a second COMMIT written
  // as soon as STATUS shows C is held until every stream has started C. C - 1 has no south
  // marker and tile 5's lanes carry nothing of C before its cycle 24, so tile 5 still has C - 1
  // open when the second commit reaches it. Returns the cycle at which to commit.
  function int plan_tile_behind();
    djt_plan p;
    int aim;
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    aim = p.start[NORTH] + 10;
    commit_plan(p);
    plan_traffic(12, 40, STYLE_WORKLOAD);

    p = next_plan();
    add_pairs(p, 34, 1, 1);
    p.drop_marker[SOUTH] = 1;
    commit_plan(p);

    p = next_plan();
    for (int rel = 0; rel < 34; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        if (lane / LANES != 5 || rel >= 24) begin
          p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                     content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    if (verbose) begin
      $display("tile behind: commit in crossing %0d, tile 5 starts %0d at cycle %0d", xid_of(p.seq - 14),
               xid_of(p.seq), p.start[SOUTH] + 24);
    end
    commit_plan(p);
    return aim;
  endfunction

  // Commits that raise and lower the qualifier's threshold, each followed at once by a held
  // second commit that reaches tile 5 before it has closed the crossing before C. Every cone of
  // C must use the first commit's settings. The second commit applies 14 crossings after C, so
  // the next pair waits 17 crossings.
  task automatic test_commit_tile_behind();
    int aims[$];
    plan_begin(1500);
    plan_traffic(22, 40, STYLE_WORKLOAD);
    for (int parity = 0; parity < 2; parity++) begin
      for (int change = 0; change < 2; change++) begin
        plan_parity(parity);
        aims.push_back(plan_tile_behind());
        plan_traffic(17, 40, STYLE_WORKLOAD);
      end
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    foreach (aims[i]) begin
      write_changed((i % 2 == 0) ? strict_settings() : busy_settings());
      commit_at(aims[i], aims[i] - 11, aims[i] + 20, "commit_tile_behind");
      commit();
    end
    wait_end();
    read_counters();
  endtask

  // Every stream ends X, which has no north marker, and jumps to X + jump. The south lanes and
  // their track words carry pairs from eight cycles after X, and the north lanes of tiles 0, 1
  // and 3 two pairs 16 and 26 cycles later. Tile 2 carries nothing, so it closes X only at the
  // track marker of X + jump. Tile 4 meanwhile steps through most of the skipped crossings, whose
  // empty results share one entry of its merger queue behind X. X + jump + 1 follows at once,
  // without its north marker, so that its header may wait behind the empty records, and a
  // pause lets them leave.
  function void plan_queue_run(int jump);
    djt_plan p;
    int at;
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    p.drop_marker[NORTH] = 1;
    at = p.start[NORTH] + 42;
    commit_plan(p);
    plan_skipped(jump);

    p = new(plan_seq);
    p.start[SOUTH] = at;
    p.start[TRACK] = at;
    p.start[NORTH] = at + 16;
    for (int rel = 0; rel < 4; rel++) begin
      for (int lane = EDGE_LANES; lane < TRACK_LANES; lane++) begin
        p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
    end
    for (int rel = 0; rel <= 10; rel += 10) begin
      for (int lane = 0; lane < EDGE_LANES; lane++) begin
        if (lane / LANES != 2) begin
          p.add_cone(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD));
          p.add_track(lane, 2 * rel + lane % LANES, rel + 16, content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    if (verbose) begin
      $display("queue run: crossing %0d without its north marker, then %0d from cycle %0d", xid_of(p.seq - jump),
               xid_of(p.seq), at);
    end
    stim.add(p);
    plan_seq++;

    p = new(plan_seq);
    p.start[SOUTH] = at + 34;
    p.start[TRACK] = at + 34;
    p.start[NORTH] = at + 50;
    for (int lane = EDGE_LANES; lane < TRACK_LANES; lane++) begin
      p.add_pair(lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
    end
    p.add_cone(0, 0, 0, content.random_cells(STYLE_WORKLOAD));
    p.add_track(0, 0, 0, content.random_count(STYLE_WORKLOAD));
    p.drop_marker[NORTH] = 1;
    stim.add(p);
    plan_seq++;
    plan_base = at + 50 + 34;
    pending_gap += 5 * jump + 60;
  endfunction

  // Two jumps while the slowest tile still holds the crossing before them. Every record must
  // come, in order and with its own candidates, and every counter must match the model.
  // queue_runs jumps 23 and 21. queue_runs_aligned jumps 24 and 20, so that the crossing before
  // each jump and the crossing after it share their low two bits.
  task automatic test_queue_runs(int first, int second);
    int jumps[2];
    jumps = '{first, second};
    plan_begin(1300);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (jumps[j]) begin
      plan_queue_run(jumps[j]);
      plan_traffic(2, 40, STYLE_WORKLOAD);
    end
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_end();
    read_counters();
  endtask

  // The edges split after a full crossing X. Of the next jump - 1 crossings the other edge shows
  // none, and the fast edge and the track stream only those whose bit is set in shown (bit k for
  // X + k). X + jump then comes on every stream. A shown crossing has a cone on each of lanes 0
  // to 5 of the fast edge and a track word on each of these lanes but lane 3, so that lane 3's
  // cone has no partner, and one on every lane of the other edge, whose tiles see only these
  // words and the track marker. With hidden they see nothing of it, because the track marker is
  // lost and the track words stay on the fast edge. In X + jump, lag_tile has pairs only in the
  // last six cycles of each stream, so it is the last tile to learn that the skipped crossings
  // are over.
  // Cycles count from X's first cone on the fast edge. X has a pair on every lane in each cycle,
  // with the fast edge's cones from 0 to 19, the track words from 4 to 23 and the other edge's
  // cones from 9 to 28. Shown crossing i has its track words in cycle 40 + 36 i and its cones
  // four cycles later. X + jump starts on the fast edge 46 cycles after the last shown cones,
  // two cycles later on the track stream and five on the other edge, and lasts length cycles.
  function void plan_split_edges(int fast, int lag_tile, int shown, int jump, int length, bit hidden);
    djt_plan p;
    int slow;
    int base;
    int fast_at;
    int count;
    slow = 1 - fast;

    p = next_plan();
    base = p.start[fast];
    p.start[TRACK] = base + 4;
    p.start[slow] = base + 9;
    add_pairs(p, 20, 1, 1);
    commit_plan(p);

    fast_at = base;
    count = 0;
    for (int k = 1; k < jump; k++) begin
      p = new(plan_seq);
      p.skip = '{1, 1, 1};
      p.relaxed = 1;
      if (shown[k]) begin
        p.skip[fast] = 0;
        p.skip[TRACK] = 0;
        p.start[TRACK] = base + 40 + 36 * count;
        p.start[fast] = p.start[TRACK] + 4;
        fast_at = p.start[fast];
        for (int lane = 0; lane < EDGE_LANES; lane++) begin
          if (lane < 6) begin
            p.add_cone(fast * EDGE_LANES + lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD));
          end
          if (lane < 6 && lane != 3) begin
            p.add_track(fast * EDGE_LANES + lane, lane % LANES, 0, content.random_count(STYLE_WORKLOAD));
          end
          if (!hidden) begin
            p.add_track(slow * EDGE_LANES + lane, lane % LANES, 0, content.random_count(STYLE_WORKLOAD));
          end
        end
        p.drop_marker[TRACK] = hidden;
        count++;
      end
      stim.add(p);
      plan_seq++;
    end

    p = new(plan_seq);
    p.start[fast] = fast_at + 46;
    p.start[TRACK] = fast_at + 48;
    p.start[slow] = fast_at + 51;
    for (int rel = 0; rel < length; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        if (lane / LANES != lag_tile || rel >= length - 6) begin
          p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                     content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    if (verbose) begin
      $display("split edges: crossing %0d from cycle %0d, then %0d from cycle %0d, tile %0d behind",
               xid_of(p.seq - jump), base, xid_of(p.seq), p.start[fast], lag_tile);
    end
    stim.add(p);
    plan_seq++;
    plan_base = fast_at + 51 + 34;
    pending_gap += 5 * jump + 60;
  endfunction

  // Splits of the edges, each followed by ordinary traffic. The first is the case as found: the
  // south edge shows X + 2 and tile 1 lags in X + 4. The others move the lagging tile and the
  // fast edge, split the skipped crossings into up to four runs, hide the shown crossings from
  // the other edge and jump up to 13. Every record must come, in order and with its own
  // candidates, and every counter must match the model.
  task automatic test_split_edges();
    int fast[8];
    int lag_tile[8];
    int shown[8];
    int jumps[8];
    int lengths[8];
    bit hidden[8];
    fast = '{SOUTH, SOUTH, NORTH, SOUTH, NORTH, SOUTH, NORTH, SOUTH};
    lag_tile = '{1, 3, 6, 0, 7, 2, 4, 1};
    shown = '{'b100, 'b10100, 'b100, 'b1000, 'b10100, 'b10001000100, 'b1000100100, 'b1100};
    jumps = '{4, 6, 4, 5, 8, 12, 13, 5};
    lengths = '{17, 17, 20, 12, 8, 12, 17, 34};
    hidden = '{0, 0, 0, 0, 0, 0, 1, 1};
    plan_begin(3000);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (jumps[v]) begin
      plan_split_edges(fast[v], lag_tile[v], shown[v], jumps[v], lengths[v], hidden[v]);
      plan_traffic(2, 40, STYLE_WORKLOAD);
    end
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_end();
    read_counters();
    if (records_checked != stim.last_seq - model.first_seq + 1) begin
      mismatch($sformatf("split_edges: %0d records judged, %0d crossings from F", records_checked,
                         stim.last_seq - model.first_seq + 1));
    end
  endtask

  // Tile 4 queues X, X + 1 and then the empty results of a jump of 13 while X waits for tile 2.
  // The south edge runs 16 cycles ahead of the other streams. X has lost its north marker, and
  // X + 1 has a pair on every lane but tile 2's and no north marker, so tile 2 sees X + 1 only at
  // its track marker and closes X 68 cycles after it first saw it, when X + 14 reaches its
  // streams. Tile 4 sees X + 14 on the south edge 16 cycles earlier and steps through the
  // skipped crossings. With follow, X + 15 comes right after X + 14, else after a pause that
  // lets the records of the jump leave.
  function void plan_queue_held(bit follow);
    djt_plan p;
    set_offsets(16, 0, 16);
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    p.drop_marker[NORTH] = 1;
    commit_plan(p);

    p = next_plan();
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      if (lane / LANES != 2) begin
        p.add_pair(lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
    end
    p.drop_marker[NORTH] = 1;
    commit_plan(p);
    plan_skipped(13);
    plan_traffic(1, 40, STYLE_WORKLOAD);
    if (!follow) begin
      pending_gap += 5 * 13 + 60;
    end
    plan_traffic(1, 40, STYLE_WORKLOAD);
    set_offsets(0, 0, 0);
    plan_traffic(2, 40, STYLE_WORKLOAD);
  endfunction

  // The held crossing from both sorter banks. Every record must come with its own candidates.
  // In queue_held_follow the header of X + 15 comes 30 cycles after its last word.
  task automatic test_queue_held(bit follow);
    plan_begin(1600);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    for (int parity = 0; parity < 2; parity++) begin
      plan_parity(parity);
      plan_queue_held(follow);
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_end();
    read_counters();
  endtask

  // Every stream has a full crossing X, then the north edge and the track stream skip X + 1 to
  // X + blind, which the south edge frames with three cones each on lanes of tiles 4 to 7 and its
  // markers. X + blind + 1 follows on every stream with a pair on every lane in each of 20 cycles.
  // It starts 70 cycles after X + blind on the south edge, so that every south tile has closed
  // all the skipped crossings before a north tile learns that they are over.
  function int plan_blind_edge(int blind);
    djt_plan p;
    int base;
    int at;
    p = next_plan();
    base = p.start[SOUTH];
    add_pairs(p, 20, 1, 1);
    commit_plan(p);

    for (int k = 1; k <= blind; k++) begin
      int lanes[3];
      lanes = '{EDGE_LANES + k % EDGE_LANES, EDGE_LANES + (k + 3) % EDGE_LANES, EDGE_LANES + (k + 6) % EDGE_LANES};
      p = new(plan_seq);
      p.skip[NORTH] = 1;
      p.skip[TRACK] = 1;
      p.relaxed = 1;
      p.start[SOUTH] = base + 34 * k;
      foreach (lanes[i]) begin
        for (int rel = 0; rel < 3; rel++) begin
          p.add_cone(lanes[i], 2 * rel + lanes[i] % LANES, 4 * i + rel, content.random_cells(STYLE_WORKLOAD));
        end
      end
      stim.add(p);
      plan_seq++;
    end

    at = base + 34 * blind + 70;
    p = new(plan_seq);
    p.start = '{at, at, at};
    add_pairs(p, 20, 1, 1);
    if (verbose) begin
      $display("blind edge: crossing %0d from cycle %0d, %0d on the south edge alone, then %0d from cycle %0d",
               xid_of(p.seq - blind - 1), base, blind, xid_of(p.seq), at);
    end
    stim.add(p);
    plan_seq++;
    plan_base = at + 34;
    return p.seq - blind - 1;
  endfunction

  // Runs of 4, 8 and 12 crossings that only the south edge shows, each after a rest. Every
  // record and every tile's readout of X to X + blind + 1 must match the model, and so must the
  // counters.
  task automatic test_blind_edge();
    int blinds[3];
    int firsts[3];
    blinds = '{4, 8, 12};
    plan_begin(3100);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (blinds[i]) begin
      pending_gap += 200;
      firsts[i] = plan_blind_edge(blinds[i]);
      plan_traffic(2, 40, STYLE_WORKLOAD);
    end
    pending_gap += 100;
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_record(stim.last_seq);
    foreach (blinds[i]) begin
      for (int seq = firsts[i]; seq <= firsts[i] + blinds[i] + 1; seq++) begin
        request(seq);
      end
    end
    wait_requests_done();
    wait_end();
    read_counters();
    if (records_checked != stim.last_seq - model.first_seq + 1) begin
      mismatch($sformatf("blind_edge: %0d records judged, %0d crossings from F", records_checked,
                         stim.last_seq - model.first_seq + 1));
    end
  endtask

  // Every stream has a full crossing X, then X + 1 to X + blind carry four cycles of pairs on the
  // lanes of tiles 4 to 7 alone and lose their north and track markers. Tiles 0 to 3 see nothing
  // of them until X + blind + 1, a full crossing 70 cycles after X + blind on the south edge. The
  // track stream runs track_offset cycles behind the south edge throughout.
  function int plan_blind_lanes(int blind, int track_offset);
    djt_plan p;
    int base[3];
    int at;
    set_offsets(0, 0, track_offset);
    p = next_plan();
    base = p.start;
    add_pairs(p, 20, 1, 1);
    commit_plan(p);

    for (int k = 1; k <= blind; k++) begin
      p = new(plan_seq);
      for (int s = 0; s < 3; s++) begin
        p.start[s] = base[s] + 34 * k;
      end
      p.drop_marker[NORTH] = 1;
      p.drop_marker[TRACK] = 1;
      p.relaxed = 1;
      add_pairs(p, 4, 0, 1);
      stim.add(p);
      plan_seq++;
    end

    at = base[SOUTH] + 34 * blind + 70;
    p = new(plan_seq);
    p.start = '{at, at, at + track_offset};
    add_pairs(p, 20, 1, 1);
    if (verbose) begin
      $display("blind lanes: crossing %0d from cycle %0d, %0d on tiles 4 to 7 alone, then %0d from cycle %0d",
               xid_of(p.seq - blind - 1), base[SOUTH], blind, xid_of(p.seq), at);
    end
    stim.add(p);
    plan_seq++;
    plan_base = at + 34;
    set_offsets(0, 0, 0);
    return p.seq - blind - 1;
  endfunction

  // Runs of 4, 6 and 8 crossings that only tiles 4 to 7 see, with the track stream level with the
  // south edge, 8 cycles ahead and 16 behind. The settings must be in force before the first run
  // and every crossing of a run must have candidates. Every record, every tile's readout of X to
  // X + blind + 1 and the counters must match the model.
  task automatic test_blind_lanes();
    int blinds[3];
    int track_offsets[3];
    int firsts[3];
    blinds = '{4, 6, 8};
    track_offsets = '{0, -8, 16};
    plan_begin(2200);
    plan_traffic(20, 40, STYLE_WORKLOAD);
    foreach (blinds[i]) begin
      pending_gap += 200;
      firsts[i] = plan_blind_lanes(blinds[i], track_offsets[i]);
      plan_traffic(2, 40, STYLE_WORKLOAD);
    end
    pending_gap += 100;
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    if (model.applied_from[model.applied_from.size() - 1] > firsts[0]) begin
      mismatch($sformatf("blind_lanes: the settings apply from %0d, after the first run at %0d",
                         xid_of(model.applied_from[model.applied_from.size() - 1]), xid_of(firsts[0])));
    end
    wait_record(stim.last_seq);
    foreach (blinds[i]) begin
      int with_candidates;
      with_candidates = 0;
      for (int seq = firsts[i]; seq <= firsts[i] + blinds[i] + 1; seq++) begin
        djt_crossing x;
        request(seq);
        x = model.done_crossing(seq);
        if (x != null && seq > firsts[i] && seq <= firsts[i] + blinds[i] && x.candidate_count > 0) begin
          with_candidates++;
        end
      end
      if (with_candidates < blinds[i]) begin
        mismatch($sformatf("blind_lanes: %0d of the %0d crossings after %0d have candidates", with_candidates,
                           blinds[i], xid_of(firsts[i])));
      end
    end
    wait_requests_done();
    wait_end();
    read_counters();
    if (records_checked != stim.last_seq - model.first_seq + 1) begin
      mismatch($sformatf("blind_lanes: %0d records judged, %0d crossings from F", records_checked,
                         stim.last_seq - model.first_seq + 1));
    end
  endtask

  // Every stream has a full crossing X, then X + 1 to X + blind carry four cycles of pairs on
  // every lane but the given tile's and lose the markers of its cone edge and of the track
  // stream. That tile alone sees nothing of them, while its edge's crossing ID shows each of them,
  // until X + blind + 1, a full crossing 70 cycles after X + blind.
  function int plan_blind_tile(int tile, int blind);
    djt_plan p;
    int base;
    int at;
    p = next_plan();
    base = p.start[NORTH];
    add_pairs(p, 20, 1, 1);
    commit_plan(p);

    for (int k = 1; k <= blind; k++) begin
      p = new(plan_seq);
      p.start = '{base + 34 * k, base + 34 * k, base + 34 * k};
      p.drop_marker[tile / (TILES / 2)] = 1;
      p.drop_marker[TRACK] = 1;
      p.relaxed = 1;
      for (int rel = 0; rel < 4; rel++) begin
        for (int lane = 0; lane < TRACK_LANES; lane++) begin
          if (lane / LANES != tile) begin
            p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                       content.random_count(STYLE_WORKLOAD));
          end
        end
      end
      stim.add(p);
      plan_seq++;
    end

    at = base + 34 * blind + 70;
    p = new(plan_seq);
    p.start = '{at, at, at};
    add_pairs(p, 20, 1, 1);
    if (verbose) begin
      $display("blind tile: crossing %0d from cycle %0d, %0d without tile %0d, then %0d from cycle %0d",
               xid_of(p.seq - blind - 1), base, blind, tile, xid_of(p.seq), at);
    end
    stim.add(p);
    plan_seq++;
    plan_base = at + 34;
    return p.seq - blind - 1;
  endfunction

  // A run of 6 crossings that every tile but tile 2 sees, with the settings in force. Every record
  // must match the model.
  task automatic test_blind_tile();
    int first;
    int records_before;
    records_before = records_checked;
    plan_begin(2700);
    plan_traffic(15, 40, STYLE_WORKLOAD);
    first = plan_blind_tile(2, 6);
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    write_settings(busy_settings());
    wait_started();
    commit();
    if (model.applied_from[model.applied_from.size() - 1] > first) begin
      mismatch($sformatf("blind_tile: the settings apply from %0d, after the run at %0d",
                         xid_of(model.applied_from[model.applied_from.size() - 1]), xid_of(first)));
    end
    wait_end();
    if (records_checked - records_before != stim.last_seq - model.first_seq + 1) begin
      mismatch($sformatf("blind_tile: %0d records judged, %0d crossings from F", records_checked - records_before,
                         stim.last_seq - model.first_seq + 1));
    end
  endtask

  // A commit taken in crossing W applies from C = W + 14, past crossing 1,782, so that the half
  // orbit of crossings that count as C or later runs over the end of the orbit. Every stream
  // then rests for 100 cycles after C - 1, which closes on its markers, so the merger passes
  // C - 1 long before any stream starts C. STATUS is read through the rest, and the commit must
  // stay pending until every stream has started C.
  task automatic test_commit_rest();
    djt_plan p;
    int aim;
    int rest_end;
    logic [31:0] value;
    logic [1:0] resp;
    bit completed;
    int ar_cycle;
    int r_cycle;
    plan_begin(2400);
    plan_traffic(4, 40, STYLE_WORKLOAD);
    p = next_plan();
    content.fill(p, 40, STYLE_WORKLOAD);
    aim = p.start[NORTH] + 10;
    commit_plan(p);
    plan_traffic(13, 40, STYLE_WORKLOAD);
    pending_gap += 100;
    p = next_plan();
    content.fill(p, 40, STYLE_WORKLOAD);
    rest_end = p.start[NORTH];
    commit_plan(p);
    plan_traffic(1, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    commit_at(aim, aim - 7, aim + 20, "commit_rest");
    while (cyc < rest_end) begin
      axi_read(ADDR_STATUS, value, resp, completed, ar_cycle, r_cycle);
      if (completed) begin
        check_status(value, resp, r_cycle);
      end
    end
    wait_end();
  endtask

  // Every stream ends X and jumps to T = X + jump, even, which has 12 pairs on each lane of tile
  // 0 and nothing elsewhere. T + 1 is skipped, and T + 2 starts on every stream offset cycles
  // after T with four pairs on every lane but tile 0's. T and T + 2 have no markers, so that a
  // tile without words of them takes each as an empty crossing and no merger queue needs a
  // fourth entry. A commit written 10 cycles into T applies from C, and a second COMMIT follows
  // at once. After a jump of 12, the pairs of T come from its cycle offset - 34, the latest that
  // keeps T + 2 34 cycles behind, so no stream has started T at the commit and C is T + 2. Tile
  // 0 steps through the skipped crossings at one a cycle once it sees T and has taken T about
  // 35 cycles before the second commit reaches it. After a jump of 28, the pairs of T come from
  // its first cycle and C is T + 14. Tile 0 steps through the skipped crossings at the merger's
  // rate and takes T as its next crossing about 66 cycles after T starts. Returns the cycle at
  // which to commit.
  function int plan_jump_commit(int jump, int offset);
    djt_plan p;
    int at;
    int aim;
    int first_rel;
    plan_parity(jump % 2);
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    at = p.start[NORTH] + 42;
    commit_plan(p);
    plan_skipped(jump);

    p = new(plan_seq);
    for (int s = 0; s < 3; s++) begin
      p.start[s] = at;
      p.drop_marker[s] = 1;
    end
    first_rel = (jump < COMMIT_AHEAD) ? offset - 34 : 0;
    for (int rel = 0; rel < 12; rel++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        p.add_pair(lane, 2 * rel + lane, first_rel + rel, content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
    end
    p.relaxed = 1;
    aim = at + 10;
    if (verbose) begin
      $display("jump commit: crossing %0d, then %0d at cycle %0d and %0d at cycle %0d", xid_of(p.seq - jump),
               xid_of(p.seq), at, xid_of(p.seq + 2), at + offset);
    end
    stim.add(p);
    plan_seq++;
    plan_skipped(2);

    p = new(plan_seq);
    for (int s = 0; s < 3; s++) begin
      p.start[s] = at + offset;
      p.drop_marker[s] = 1;
    end
    for (int rel = 0; rel < 4; rel++) begin
      for (int lane = LANES; lane < TRACK_LANES; lane++) begin
        p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
    end
    stim.add(p);
    plan_seq++;
    plan_base = at + offset + 34;
    pending_gap += 100;
    return aim;
  endfunction

  // The threshold sets change from busy to other and back, each time with a held second commit,
  // which reaches tile 0 about 16 cycles after every stream has started C. The pairs of T must
  // use the sets from before the first commit. In jump_commit, a jump of 12 with T + 2 starting
  // 54 cycles after T, the second commit comes while tile 0 is in T. A jump within the
  // interface cannot put it closer to the moment tile 0 takes T. jump_commit_behind keeps the
  // jump of 28, which the interface does not allow, with T + 2 44 cycles after T. C is then T +
  // 14, so the second commit comes long after tile 0 has stepped through the skipped crossings.
  task automatic test_jump_commit(int jump, int offset);
    int aims[$];
    plan_begin(1400);
    plan_traffic(22, 40, STYLE_WORKLOAD);
    for (int change = 0; change < 2; change++) begin
      aims.push_back(plan_jump_commit(jump, offset));
      plan_traffic(30, 40, STYLE_WORKLOAD);
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    foreach (aims[i]) begin
      write_settings((i % 2 == 0) ? other_settings() : busy_settings());
      commit_at(aims[i], aims[i] - 11, aims[i] + 20, "jump_commit");
      commit();
    end
    wait_end();
    read_counters();
  endtask

  // Every stream has X with eight pairs on each lane, spread over cycles 0 to 19, shows nothing
  // of the next jump - 1 crossings, and has X + jump with a pair on every lane in each of cycles
  // 40 to 59, cycles counting from X's first word. X starts on the cycle parity that lets a
  // COMMIT be taken offset cycles after it, since the slave takes writes on every other cycle.
  // Returns the cycle at which the COMMIT is to be taken.
  function int plan_commit_into_jump(int jump, int offset);
    djt_plan p;
    int rels[8];
    int start;
    rels = '{0, 3, 5, 8, 11, 13, 16, 19};
    if ((plan_base + pending_gap + offset) % 2 == 0) begin
      pending_gap += 1;
    end
    p = next_plan();
    start = p.start[NORTH];
    foreach (rels[k]) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        p.add_pair(lane, 2 * k + lane % LANES, rels[k], content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
    end
    commit_plan(p);
    plan_skipped(jump);

    p = new(plan_seq);
    for (int s = 0; s < 3; s++) begin
      p.start[s] = start + 40;
    end
    add_pairs(p, 20, 1, 1);
    if (verbose) begin
      $display("commit into jump: crossing %0d from cycle %0d, then %0d, COMMIT at cycle %0d", xid_of(p.seq - jump),
               start, xid_of(p.seq), start + offset);
    end
    stim.add(p);
    plan_seq++;
    plan_base = start + 40 + 34;
    return start + offset;
  endfunction

  // Commits that raise and lower the qualifier's threshold, taken in each cycle from 28 to 44
  // after the start of a crossing that every stream follows with a jump of two, and in a few of
  // them with jumps of three and eight. C comes from STATUS, and every record must match the
  // model with the settings of its own side of that C. The jump lands short of C, which is at
  // least 14 crossings ahead, and 16 crossings follow it so that the next commit is not held.
  task automatic test_commit_into_jump();
    int jumps[$];
    int offsets[$];
    int aims[$];
    for (int offset = 28; offset <= 44; offset++) begin
      jumps.push_back(2);
      offsets.push_back(offset);
    end
    jumps = {jumps, 3, 3, 3, 3, 8, 8, 8, 8};
    offsets = {offsets, 31, 35, 39, 42, 30, 34, 38, 41};
    plan_begin(2300);
    plan_traffic(22, 40, STYLE_WORKLOAD);
    foreach (jumps[i]) begin
      aims.push_back(plan_commit_into_jump(jumps[i], offsets[i]));
      plan_traffic(16, 40, STYLE_WORKLOAD);
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    // commit_at's write is taken two cycles after the cycle it aims at
    foreach (aims[i]) begin
      write_changed((i % 2 == 0) ? strict_settings() : busy_settings());
      commit_at(aims[i] - 2, aims[i], aims[i], $sformatf("commit_into_jump, jump %0d, offset %0d", jumps[i],
                                                         offsets[i]));
    end
    wait_end();
    read_counters();
  endtask

  // Every stream jumps 13 crossings several times in a row, one crossing with a few pairs
  // between jumps, so each tile steps through the skipped crossings at the merger's rate and
  // falls behind the streams. A commit written in C - 14, the crossing before the last jump,
  // applies from C, and a held second commit reaches the tiles while they still step towards
  // C - 1, which carries 12 pairs on each of tile 0's lanes. Those pairs wait in the join until
  // C - 1 is the tile's next crossing and are matched around the close of C - 2, so their sets
  // must be the ones from before the first commit, whichever side of that close they meet.
  // Returns the cycle at which to commit.
  function int plan_lagging_commit(int jumps, int gap);
    djt_plan p;
    int aim;
    int last_start;
    plan_parity(jumps % 2);
    for (int j = 0; j <= jumps; j++) begin
      p = next_plan();
      for (int lane = 0; lane < TRACK_LANES; lane += LANES) begin
        p.add_pair(lane + 1, 1, 0, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
      end
      aim = p.start[NORTH] + 10;
      commit_plan(p);
      plan_skipped(13);
    end

    p = next_plan();
    for (int rel = 0; rel < 12; rel++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        p.add_pair(lane, 2 * rel + lane, rel, content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
    end
    last_start = p.start[NORTH];
    commit_plan(p);

    plan_base = last_start + gap;
    p = next_plan();
    for (int lane = LANES; lane < TRACK_LANES; lane += LANES) begin
      p.add_pair(lane, 0, 0, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
    end
    if (verbose) begin
      $display("lagging commit: COMMIT at cycle %0d in crossing %0d, C - 1 at cycle %0d, C at cycle %0d", aim,
               xid_of(p.seq - 14), last_start, p.start[NORTH]);
    end
    commit_plan(p);
    pending_gap += 100;
    return aim;
  endfunction

  // Four crossings, from one whose low four bits are 0, have pairs on every lane but tile 5's and
  // lose their track marker, so that tile 5 sees each by its south marker alone. The next four
  // have no marker on any stream and a pair on lane 0 of tiles 1 and 5 alone, so that the other
  // tiles wait for a later crossing to step through them. Tile 5's pairs have no energy, so it
  // closes each with an empty result. Tile 1's second and third pairs are candidates, so its
  // merger queue holds a count of one empty result, a result, another result and a count.
  function void plan_two_tiles_alone();
    djt_plan p;
    while (xid_of(plan_seq) % 16 != 0) begin
      plan_traffic(1, 40, STYLE_WORKLOAD);
    end
    for (int k = 0; k < 4; k++) begin
      p = next_plan();
      for (int rel = 0; rel < 4; rel++) begin
        for (int lane = 0; lane < TRACK_LANES; lane++) begin
          if (lane / LANES != 5) begin
            p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                       content.random_count(STYLE_WORKLOAD));
          end
        end
      end
      p.drop_marker[TRACK] = 1;
      commit_plan(p);
    end
    for (int k = 0; k < 4; k++) begin
      p = next_plan();
      p.add_pair(LANES, 0, 0, (k == 1 || k == 2) ? content.random_cells(STYLE_WORKLOAD) : '0,
                 content.random_count(STYLE_WORKLOAD));
      p.add_pair(5 * LANES, 0, 0, '0, content.random_count(STYLE_WORKLOAD));
      p.drop_marker = '{1, 1, 1};
      p.relaxed = 1;
      commit_plan(p);
    end
    if (verbose) begin
      $display("tiles 1 and 5 alone: crossings %0d to %0d", xid_of(plan_seq - 4), xid_of(plan_seq - 1));
    end
  endfunction

  // The threshold sets change from busy to other and back, each time with a held second commit.
  // The second commit must reach tile 0 in the one or two cycles in which C - 2 is its current
  // crossing, which three jumps with C 56 cycles after C - 1 and two jumps with C right after it
  // each hit. lagging_commit then ends with the crossings that tiles 1 and 5 alone see.
  // lagging_commit_behind has C 50 cycles after C - 1, so that the second commit comes while
  // tile 0 still steps towards C - 2 and loads the sets of C - 1 after it.
  task automatic test_lagging_commit(bit behind);
    int jumps[$];
    int gaps[$];
    int aims[$];
    if (behind) begin
      jumps = '{3};
      gaps = '{50};
    end else begin
      jumps = '{3, 2};
      gaps = '{56, 34};
    end
    plan_begin(1600);
    plan_traffic(8, 40, STYLE_WORKLOAD);
    foreach (jumps[i]) begin
      aims.push_back(plan_lagging_commit(jumps[i], gaps[i]));
      plan_traffic(17, 40, STYLE_WORKLOAD);
    end
    if (!behind) begin
      plan_two_tiles_alone();
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    foreach (aims[i]) begin
      write_settings((i % 2 == 0) ? other_settings() : busy_settings());
      commit_at(aims[i], aims[i] - 11, aims[i] + 20, "lagging_commit");
      commit();
    end
    wait_end();
    read_counters();
  endtask

  // A commit in X applies from C = X + 14. Tile 5 sees C - 2 last and then nothing until C + 3:
  // its lanes are empty and the south and track markers are lost from C - 1 to C + 2, while the
  // other tiles' pairs keep every stream framed. The merger takes tile 5's empty result of C - 1
  // once C + 1 starts, so the held second commit reaches tile 5 while the first one is still
  // pending there, with C - 1 its current crossing. Returns the cycle at which to commit.
  function int plan_blind_commit();
    djt_plan p;
    int aim;
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    aim = p.start[NORTH] + 10;
    commit_plan(p);
    plan_traffic(11, 40, STYLE_WORKLOAD);

    p = next_plan();
    add_pairs(p, 34, 1, 1);
    commit_plan(p);

    for (int k = 0; k < 4; k++) begin
      p = next_plan();
      for (int rel = 0; rel < 8; rel++) begin
        for (int lane = 0; lane < TRACK_LANES; lane++) begin
          if (lane / LANES != 5) begin
            p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                       content.random_count(STYLE_WORKLOAD));
          end
        end
      end
      p.drop_marker[SOUTH] = 1;
      p.drop_marker[TRACK] = 1;
      commit_plan(p);
    end

    p = next_plan();
    add_pairs(p, 34, 1, 1);
    if (verbose) begin
      $display("blind commit: COMMIT at cycle %0d in crossing %0d, tile 5 blind from %0d, pairs again in %0d at cycle %0d",
               aim, xid_of(p.seq - 17), xid_of(p.seq - 4), xid_of(p.seq), p.start[SOUTH]);
    end
    commit_plan(p);
    return aim;
  endfunction

  // Two commits back to back from each sorter bank, the first changing every setting. The second
  // is held until the merger has passed C - 1 and then meets the first still pending in tile 5,
  // whose pairs of C + 3 must be judged by the first commit's settings.
  task automatic test_blind_commit();
    int aims[$];
    plan_begin(2400);
    plan_traffic(20, 40, STYLE_WORKLOAD);
    for (int parity = 0; parity < 2; parity++) begin
      plan_parity(parity);
      aims.push_back(plan_blind_commit());
      plan_traffic(16, 40, STYLE_WORKLOAD);
    end
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    foreach (aims[i]) begin
      write_settings((i % 2 == 0) ? other_settings() : busy_settings());
      commit_at(aims[i], aims[i] - 7, aims[i] + 20, "blind_commit");
      commit();
    end
    wait_end();
    read_counters();
  endtask

  // Directed cones of the boundary run
  function logic [LANE_CELLS_W-1:0] cone_of_sum(int sum, int t);
    int energy[CONE_CELLS];
    int cell_time[CONE_CELLS];
    for (int j = 0; j < CONE_CELLS; j++) begin
      energy[j] = 0;
      cell_time[j] = 0;
    end
    for (int j = 0; j < CONE_CELLS && sum > 0; j++) begin
      energy[j] = (sum > 1023) ? 1023 : sum;
      cell_time[j] = t;
      sum -= energy[j];
    end
    return content.cells_of(energy, cell_time);
  endfunction

  function logic [LANE_CELLS_W-1:0] cone_two_cells(int e0, int t0, int e1, int t1);
    int energy[CONE_CELLS];
    int cell_time[CONE_CELLS];
    for (int j = 0; j < CONE_CELLS; j++) begin
      energy[j] = 0;
      cell_time[j] = 0;
    end
    energy[0] = e0;
    cell_time[0] = t0;
    energy[1] = e1;
    cell_time[1] = t1;
    return content.cells_of(energy, cell_time);
  endfunction

  function logic [LANE_CELLS_W-1:0] cone_flat(int e, int t);
    int energy[CONE_CELLS];
    int cell_time[CONE_CELLS];
    for (int j = 0; j < CONE_CELLS; j++) begin
      energy[j] = e;
      cell_time[j] = t;
    end
    return content.cells_of(energy, cell_time);
  endfunction

  // Tile t's cone of a given index goes on the tile's lane index mod 2, at relative cycle index / 2
  function void add_tile_cone(djt_plan p, int tile, int index, logic [LANE_CELLS_W-1:0] cells,
                              logic [TRACK_W-1:0] count);
    p.add_pair(tile * LANES + index % LANES, index, index / LANES, cells, count);
  endfunction

  function void plan_directed(djt_plan p);
    logic [TRACK_W-1:0] displaced;
    displaced = 8'hF0;
    // Sorter: three cones of 400, then sums 199 and 200 that round to the same energy
    add_tile_cone(p, 0, 0, cone_of_sum(400, 0), displaced);
    add_tile_cone(p, 0, 1, cone_of_sum(400, 1), displaced);
    add_tile_cone(p, 0, 2, cone_of_sum(400, 2), displaced);
    add_tile_cone(p, 0, 3, cone_of_sum(199, 3), displaced);
    add_tile_cone(p, 0, 5, cone_of_sum(200, 3), displaced);
    // Merger: sums 201 and 202 in tiles 1 and 2, equal sums in tiles 3 and 5
    add_tile_cone(p, 1, 0, cone_of_sum(201, 0), displaced);
    add_tile_cone(p, 2, 0, cone_of_sum(202, 0), displaced);
    add_tile_cone(p, 3, 2, cone_of_sum(300, 1), displaced);
    add_tile_cone(p, 3, 7, cone_of_sum(300, 1), displaced);
    add_tile_cone(p, 5, 1, cone_of_sum(300, 1), displaced);
    add_tile_cone(p, 5, 3, cone_flat(1023, 0), 8'h0F);
    // Smallest sums and a cone with no energy
    add_tile_cone(p, 4, 0, cone_flat(0, 0), displaced);
    add_tile_cone(p, 4, 4, cone_of_sum(1, 0), displaced);
    add_tile_cone(p, 4, 6, cone_of_sum(2, 0), 8'h01);
    // Median: mixed signs, equal times, the ends of the time range
    add_tile_cone(p, 6, 0, cone_two_cells(10, -4, 10, 4), displaced);
    add_tile_cone(p, 6, 1, cone_flat(5, 5), displaced);
    add_tile_cone(p, 6, 2, cone_two_cells(10, -128, 30, 127), displaced);
    add_tile_cone(p, 6, 3, cone_two_cells(30, -128, 10, 127), displaced);
    add_tile_cone(p, 6, 4, cone_two_cells(512, -5, 511, 5), displaced);
    add_tile_cone(p, 6, 5, cone_two_cells(512, 6, 1023, -6), displaced);
    // Fraction: all late, just under 16, just over 0
    add_tile_cone(p, 7, 0, cone_of_sum(50, 20), displaced);
    add_tile_cone(p, 7, 1, cone_two_cells(16, 1, 1, -1), displaced);
    add_tile_cone(p, 7, 2, cone_two_cells(1, 1, 16, -1), displaced);
    add_tile_cone(p, 7, 3, cone_two_cells(16, 4, 1, 5), 8'hE0);
  endfunction

  // Set counts of a planned crossing under some settings, for multiplicities at their edge
  function automatic void planned_counts(djt_plan p, djt_settings s, ref int counts[SETS]);
    for (int k = 0; k < SETS; k++) begin
      counts[k] = 0;
    end
    foreach (p.cone_rel[i]) begin
      features_t f;
      logic [SETS-1:0] mask;
      f = cone_features(p.cone_cells[i], s);
      mask = match_mask(f, p.track_count[i], s);
      for (int k = 0; k < SETS; k++) begin
        counts[k] += int'(mask[k]);
      end
    end
  endfunction

  // One cone a tile, each with a single cell that is just after late_time or not, so that the
  // fraction is 16 or 0. Every 32 crossings each tile's cone steps through both lanes and all
  // cells, late in the first 32 and not late in the next. With at most eight candidates every
  // one of them is in the record.
  function void plan_late_cells(int late_time, int count);
    for (int n = 0; n < count; n++) begin
      djt_plan p;
      p = next_plan();
      for (int tile = 0; tile < TILES; tile++) begin
        int energy[CONE_CELLS];
        int cell_time[CONE_CELLS];
        int chosen;
        int lane;
        int moment;
        for (int j = 0; j < CONE_CELLS; j++) begin
          energy[j] = 0;
          cell_time[j] = rng.range(-128, 127);
        end
        chosen = (n + 3 * tile) % CONE_CELLS;
        lane = (n / CONE_CELLS) % LANES;
        moment = (n < 2 * CONE_CELLS) ? late_time + rng.range(1, 64) : late_time - rng.range(0, 63);
        energy[chosen] = rng.range(1, 1023);
        cell_time[chosen] = (moment > 127) ? 127 : (moment < -128) ? -128 : moment;
        add_tile_cone(p, tile, 2 * rng.range(0, 33) + lane, content.cells_of(energy, cell_time),
                      content.random_count(STYLE_EDGE));
      end
      p.align_starts();
      commit_plan(p);
    end
  endfunction

  // Candidates of one pair of tiles with sums close together, so that every place of the
  // pair's merge reaches the record. The first crossings put the third of one tile just below
  // the fourth of the other, for each pair and in both directions.
  function void plan_ranking(int count);
    for (int n = 0; n < count; n++) begin
      djt_plan p;
      int sums[2][$];
      int base;
      p = next_plan();
      sums[0].delete();
      sums[1].delete();
      if (n < 8) begin
        sums[(n / 4) % 2] = '{1000, 900, 500};
        sums[1 - (n / 4) % 2] = '{1004, 1003, 1002, 501};
      end else begin
        base = rng.range(40, 3000);
        for (int side = 0; side < 2; side++) begin
          for (int k = 0; k < TILE_SLOTS; k++) begin
            sums[side].push_back(base + rng.range(0, 7));
          end
        end
      end
      for (int side = 0; side < 2; side++) begin
        foreach (sums[side][k]) begin
          add_tile_cone(p, 2 * (n % 4) + side, 16 * k + rng.range(0, 15),
                        cone_of_sum(sums[side][k], rng.range(-100, 100)), content.random_count(STYLE_EDGE));
        end
      end
      p.align_starts();
      commit_plan(p);
    end
  endfunction

  task automatic test_boundary();
    djt_settings config_list[4];
    int batch_start[4];
    int directed_seq[$];
    plan_begin(200);

    config_list[0] = new();
    config_list[0].qualifier = qualifier_word(0, -128, 127);
    config_list[0].late_time = 0;
    config_list[0].set_word[0] = set_word(1, 0, 0, 0, -128, 0);
    config_list[0].set_word[1] = set_word(1, 0, 0, 0, 0, 100);
    config_list[0].set_word[2] = set_word(1, 0, 0, 16, -128, 0);
    config_list[0].set_word[3] = set_word(1, 1, 15, 0, -128, 0);

    config_list[1] = new();
    config_list[1].qualifier = qualifier_word(512, -5, 5);
    config_list[1].late_time = 4;
    config_list[1].set_word[0] = set_word(1, 0, 0, 0, -128, 8184);
    config_list[1].set_word[1] = set_word(1, 0, 0, 0, 5, 1);
    config_list[1].set_word[2] = set_word(1, 0, 0, 17, -128, 0);
    config_list[1].set_word[3] = set_word(1, 1, 14, 15, -5, 256);

    config_list[2] = new();
    config_list[2].qualifier = qualifier_word(1023, -128, -128);
    config_list[2].late_time = 32'h80;
    config_list[2].set_word[0] = set_word(1, 0, 0, 0, -128, 0);
    config_list[2].set_word[1] = set_word(1, 0, 0, 0, 127, 0);
    config_list[2].set_word[2] = set_word(1, 0, 0, 1, -128, 0);
    config_list[2].set_word[3] = set_word(1, 0, 15, 0, -128, 0);

    config_list[3] = new();
    config_list[3].qualifier = qualifier_word(1, 127, 127);
    config_list[3].late_time = 126;
    config_list[3].set_word[0] = set_word(1, 0, 0, 16, 127, 1);
    config_list[3].set_word[1] = set_word(1, 0, 0, 16, -128, 8184);
    config_list[3].set_word[2] = set_word(0, 0, 0, 0, -128, 0);
    config_list[3].set_word[3] = set_word(1, 1, 0, 0, 127, 0);

    // Each batch: its commit at the first crossing, three crossings of lead-in, then the directed ones
    plan_traffic(2, 30, STYLE_EDGE);
    for (int b = 0; b < 4; b++) begin
      int counts[SETS];
      djt_plan first;
      first = next_plan();
      content.fill(first, 30, STYLE_EDGE);
      batch_start[b] = first.start[NORTH];
      commit_plan(first);
      plan_traffic(3, 30, STYLE_EDGE);
      for (int d = 0; d < 3; d++) begin
        djt_plan p;
        p = next_plan();
        plan_directed(p);
        if (d > 0) begin
          for (int lane = 0; lane < TRACK_LANES; lane += 3) begin
            p.add_pair(lane, 60 + lane % LANES, 30, content.random_cells(STYLE_EDGE),
                       content.random_count(STYLE_EDGE));
          end
        end
        if (d == 0) begin
          planned_counts(p, config_list[b], counts);
          config_list[b].mult[0] = counts[0];
          config_list[b].mult[1] = counts[1] + 1;
          config_list[b].mult[2] = 0;
          config_list[b].mult[3] = (counts[3] > 0) ? counts[3] - 1 : 1023;
        end
        directed_seq.push_back(p.seq);
        commit_plan(p);
      end
      if (b == 0) begin
        plan_late_cells(int'(signed_time(config_list[0].late_time[7:0])), 64);
        plan_ranking(12);
      end
      plan_traffic(2, 30, STYLE_EDGE);
    end
    plan_traffic(2, 30, STYLE_EDGE);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    fork
      begin
        foreach (directed_seq[i]) begin
          wait_record(directed_seq[i]);
          request(directed_seq[i]);
        end
      end
    join_none
    for (int b = 0; b < 4; b++) begin
      write_settings(config_list[b]);
      wait_cycle(batch_start[b]);
      commit();
    end
    wait_end();
    read_counters();
    if (!seen_energy_one || !seen_median_low || !seen_median_high || !seen_fraction_full || !seen_fire_edge) begin
      mismatch($sformatf("boundary: a directed case was not reached (energy 1 %b, median -128 %b, 127 %b, fraction 16 %b, fire at multiplicity %b)",
                         seen_energy_one, seen_median_low, seen_median_high, seen_fraction_full, seen_fire_edge));
    end
  endtask

  function automatic int north_crossing_at(ref int north_start[$], input int cycle);
    int k;
    k = -1;
    foreach (north_start[i]) begin
      if (north_start[i] <= cycle) begin
        k = i;
      end
    end
    return k;
  endfunction

  function int latest_start(djt_plan p);
    int latest;
    latest = p.start[0];
    for (int s = 1; s < 3; s++) begin
      latest = (p.start[s] > latest) ? p.start[s] : latest;
    end
    return latest;
  endfunction

  // First cycle at which a commit is no longer held behind the last one, from the planned
  // crossings and the last cycle by which every stream has started each
  function automatic int commit_ready(ref int shown_seq[$], ref int shown_by[$]);
    int from;
    from = model.applied_from[model.applied_from.size() - 1];
    foreach (shown_seq[i]) begin
      if (shown_seq[i] >= from) begin
        return shown_by[i] + 14;
      end
    end
    return 1 << 30;
  endfunction

  task automatic test_config();
    bit offset_hit[34];
    int hits;
    int lag;
    logic [31:0] value;
    bit completed;
    djt_settings choice[2];
    int north_start[$];
    int shown_seq[$];
    int shown_by[$];
    int groups;
    int sweep_end;
    int hold_start;
    int ready;

    for (int o = 0; o < 34; o++) begin
      offset_hit[o] = 0;
    end
    plan_begin(2000);
    set_offsets(0, 16, 8);
    // Each commit of the sweep goes into the first crossing of a group of three, A, A + 13 and
    // A + 14, so that it has applied by the next group. The jump to A + 13 starts 24 cycles
    // late, so that no tile sees it just after a word of A on the stream that lags.
    groups = crossings(120) / 3;
    for (int g = 0; g < groups; g++) begin
      // The second half has the south stream 16 cycles ahead of the others, so that commits
      // also meet a crossing that only one stream has started
      if (g == groups / 2) begin
        set_offsets(16, 0, 16);
      end
      // Groups start 127 cycles apart, so that commits on axi_aclk reach both parities
      for (int k = 0; k < 3; k++) begin
        djt_plan p;
        p = next_plan((k == 0) ? 1 : ((k == 1) ? 24 : 0));
        content.fill(p, 50, STYLE_WORKLOAD);
        if (k == 0) begin
          north_start.push_back(p.start[NORTH]);
        end
        shown_seq.push_back(p.seq);
        shown_by.push_back(latest_start(p));
        commit_plan(p);
        if (k == 0) begin
          plan_skipped(13);
        end
      end
    end
    sweep_end = plan_base;

    // Crossings at the normal rate for a held commit and the register checks. The counters are
    // read only here, since they count a jump's skipped crossings over the following cycles.
    for (int i = 0; i < 36; i++) begin
      djt_plan p;
      p = next_plan();
      content.fill(p, 50, STYLE_WORKLOAD);
      shown_seq.push_back(p.seq);
      shown_by.push_back(latest_start(p));
      commit_plan(p);
    end
    hold_start = sweep_end + 2 * 34;
    watchdog_limit = stim.last_cycle + 4000;
    choice[0] = busy_settings();
    choice[1] = other_settings();

    wait_started();
    configure(choice[0]);

    // Commits at every cycle of a crossing on the north stream
    hits = 0;
    lag = 0;
    for (int attempt = 0; attempt < 70 && hits < 34; attempt++) begin
      int target;
      int goal;
      int k;
      int reached;
      target = 0;
      while (offset_hit[target]) begin
        target++;
      end
      write_reg(ADDR_SET0, choice[attempt % 2].set_word[0]);
      write_reg(ADDR_QUALIFIER, choice[attempt % 2].qualifier);
      write_reg(ADDR_MULT0, choice[attempt % 2].mult[0]);
      ready = commit_ready(shown_seq, shown_by);
      goal = -1;
      foreach (north_start[i]) begin
        int at;
        at = north_start[i] + target - lag;
        if (goal < 0 && at > cyc + 12 && north_start[i] + target > ready && (at % 2) == 1) begin
          goal = at;
        end
      end
      if (goal < 0 || goal > sweep_end - 40) begin
        break;
      end
      wait_cycle(goal - 3);
      commit();
      lag = commit_w_cycle - goal;
      phase($sformatf("commit aimed at cycle %0d of a crossing, taken %0d cycles late", target, lag));
      k = north_crossing_at(north_start, commit_w_cycle);
      reached = commit_w_cycle - north_start[k];
      if (reached >= 0 && reached < 34 && !offset_hit[reached]) begin
        offset_hit[reached] = 1;
        hits++;
      end
    end
    if (hits < 34) begin
      string missed;
      missed = "";
      for (int o = 0; o < 34; o++) begin
        if (!offset_hit[o]) begin
          missed = {missed, $sformatf(" %0d", o)};
        end
      end
      mismatch($sformatf("config: commits reached %0d of the 34 cycles of a crossing, not%s", hits, missed));
    end

    // A second commit waits until the first has applied
    ready = commit_ready(shown_seq, shown_by);
    wait_cycle((ready > hold_start) ? ready : hold_start);
    write_reg(ADDR_LATE_TIME, 32'h20);
    commit();
    write_reg(ADDR_LATE_TIME, 32'h05);
    commit();
    phase($sformatf("second commit answered %0d cycles after it was taken", last_commit_b_cycle - commit_w_cycle));
    if (last_commit_b_cycle - commit_w_cycle > COMMIT_HOLD_LIMIT) begin
      mismatch($sformatf("second commit answered %0d cycles after it was taken", last_commit_b_cycle - commit_w_cycle));
    end

    // Registers: read-back, strobes, unmapped addresses, read-only writes, write and read together
    read_all_registers();
    write_reg(ADDR_SET0 + 8, 32'hA5A5_5A5A, 4'b0101);
    write_reg(ADDR_SET0 + 12, 32'h1234_5678, 4'b1010);
    write_reg(ADDR_QUALIFIER + 3, 32'hFFFF_FFFF, 4'b0011);
    read_reg(ADDR_SET0 + 8, value);
    read_reg(ADDR_SET0 + 12, value);
    read_reg(ADDR_QUALIFIER + 2, value);
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'h0);
    write_reg(ADDR_NEWEST, 32'h0);
    write_reg(12'h018, 32'h1);
    write_reg(12'h044, 32'h1);
    write_reg(12'hFFC, 32'h1);
    read_reg(12'h018, value);
    read_reg(12'h01C, value);
    read_reg(12'h040, value);
    read_reg(12'h07C, value);
    read_reg(12'h098, value);
    read_reg(12'hFFC, value);
    fork
      write_reg(ADDR_LATE_TIME, 32'h0000_0077);
      read_reg(ADDR_LATE_TIME, value);
    join
    if (value !== 32'h77) begin
      mismatch($sformatf("a read offered with a write of LATE_TIME returned %h, not the new value", value));
    end
    read_all_registers();
    commit();
    wait_end();
    read_all_registers();
  endtask

  // One clean crossing when needed, so that the next planned crossing has the given parity
  function void plan_parity(int parity);
    if (xid_of(plan_seq) % 2 != parity) begin
      plan_traffic(1, 40, STYLE_WORKLOAD);
    end
  endfunction

  // Lane 0 of every tile gets three track words before their cones: 20 and 21 have none, and
  // 24 waits behind them. The join drops 20 and 21 in one cycle, the second in its second step,
  // late enough that the crossing is already the tile's current one.
  function void plan_track_orphans();
    djt_plan p;
    p = next_plan();
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      if (lane % LANES == 0) begin
        p.add_track(lane, 20, 5, content.random_count(STYLE_WORKLOAD));
        p.add_track(lane, 21, 6, content.random_count(STYLE_WORKLOAD));
        p.add_track(lane, 24, 7, content.random_count(STYLE_WORKLOAD));
        p.add_cone(lane, 24, 14, content.random_cells(STYLE_WORKLOAD));
        p.add_pair(lane, 30, 15, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
      end else begin
        for (int rel = 0; rel < 16; rel += 3) begin
          p.add_pair(lane, 2 * rel + 1, rel, content.random_cells(STYLE_WORKLOAD),
                     content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    commit_plan(p);
  endfunction

  // The track stream skips crossing X and starts X + 1 at cycle 22 of X on the north stream.
  // Tiles 3 and 7 carry the early cones of X. The other tiles see their first cone of X one,
  // two or three cycles after the start of X + 1 at the ports (two in tiles 0 and 4), because
  // the cone and track paths to a tile differ in depth, so some tiles see both crossings start
  // together.
  function void plan_late_first_cones();
    djt_plan skipped;
    djt_plan after;
    int track_start;
    skipped = next_plan();
    track_start = skipped.start[NORTH] + 22;
    for (int side = 0; side < 2; side++) begin
      for (int tile = 0; tile < TILES / 2; tile++) begin
        for (int j = 0; j < LANES; j++) begin
          int lane;
          int first;
          lane = side * EDGE_LANES + tile * LANES + j;
          if (tile == TILES / 2 - 1) begin
            for (int rel = 0; rel < 10; rel++) begin
              skipped.add_cone(lane, 2 * rel + j, rel, content.random_cells(STYLE_WORKLOAD));
            end
          end else begin
            first = track_start + (tile + 1) % 3 + 1 - skipped.start[side];
            for (int k = 0; k < 6; k++) begin
              skipped.add_cone(lane, 2 * k + j, first + k, content.random_cells(STYLE_WORKLOAD));
            end
          end
        end
      end
    end
    skipped.skip[TRACK] = 1;
    skipped.relaxed = 1;
    commit_plan(skipped);

    after = next_plan();
    after.start[TRACK] = track_start;
    for (int rel = 0; rel < 6; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        after.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                       content.random_count(STYLE_WORKLOAD));
      end
    end
    commit_plan(after);
  endfunction

  // A crossing without its track marker, which closes by the time-out. Every tile then gets a
  // track word of it well after the time-out and before the next crossing, which is stale.
  function void plan_timeout(int gap);
    djt_plan p;
    int first;
    int late;
    p = next_plan(gap);
    for (int rel = 0; rel < 20; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        if (rel == 0 || rng.chance(40)) begin
          p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                     content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    p.drop_marker[TRACK] = 1;
    p.relaxed = 1;
    commit_plan(p);
    first = p.start[NORTH];
    for (int s = 0; s < 3; s++) begin
      first = (p.start[s] < first) ? p.start[s] : first;
    end
    late = first + TIMEOUT_CYCLES + 12;
    for (int tile = 0; tile < TILES; tile++) begin
      logic [TRACK_W-1:0] count;
      count = content.random_count(STYLE_WORKLOAD);
      if (tile == 0) begin
        stim.add_stale_track(late, xid_of(p.seq), tile * LANES + tile % LANES, 66, count);
      end else begin
        stim.put_track(late, xid_of(p.seq), tile * LANES + tile % LANES, 66, count, 0, 1);
      end
    end
  endfunction

  task automatic test_errors();
    djt_plan p;
    djt_plan early_close;
    int unmatched_seq;
    int marker_seq;
    logic [XID_W-1:0] stale_xid;

    // The first crossing is 0, right after the wrap
    plan_begin(3562);
    set_offsets(0, 4, 8);
    plan_traffic(5, 40, STYLE_WORKLOAD);

    // Missing track words
    p = next_plan();
    content.fill(p, 40, STYLE_WORKLOAD);
    for (int i = 0; i < 3; i++) begin
      int at;
      at = p.track_lane.size() - 1 - 5 * i;
      p.track_lane.delete(at);
      p.track_index.delete(at);
      p.track_rel.delete(at);
      p.track_count.delete(at);
    end
    commit_plan(p);

    // Extra track words on a lane with no cones
    p = next_plan();
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      if (lane != 5) begin
        p.add_pair(lane, 2 + lane % LANES, 1, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
        p.add_pair(lane, 8 + lane % LANES, 4, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
      end
    end
    p.add_track(5, 1, 0, 8'h30);
    p.add_track(5, 3, 2, 8'h40);
    p.align_starts();
    commit_plan(p);

    // Orphans at the head of a join: a track word on lane 0, a cone on lane 1
    p = next_plan();
    p.add_track(0, 2, 0, 8'h50);
    p.add_pair(0, 4, 1, content.random_cells(STYLE_WORKLOAD), 8'h20);
    p.add_pair(0, 6, 2, content.random_cells(STYLE_WORKLOAD), 8'h20);
    p.add_cone(1, 1, 0, content.random_cells(STYLE_WORKLOAD));
    p.add_pair(1, 3, 1, content.random_cells(STYLE_WORKLOAD), 8'h20);
    p.add_pair(1, 5, 2, content.random_cells(STYLE_WORKLOAD), 8'h20);
    for (int lane = 2; lane < TRACK_LANES; lane++) begin
      p.add_pair(lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
      p.add_pair(lane, 4 + lane % LANES, 2, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
    end
    commit_plan(p);

    // Four track words without cones ahead of a pair, on every lane. The join drops two of them
    // when cone 5 is announced and the other two in the next cycle, the last in its second step
    // against cone 5, which must stay for its own track word. The cone stream starts seven cycles
    // into the crossing, so the next crossing waits seven cycles more. Fixed content keeps the
    // later draws as they were.
    p = next_plan();
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      for (int index = 1; index <= 4; index++) begin
        p.add_track(lane, index, index - 1, 8'h31);
      end
      p.add_track(lane, 5, 4, 8'h20);
      p.add_cone(lane, 5, 7, cone_of_sum(120, -3));
    end
    commit_plan(p);
    pending_gap += 7;

    // Orphans in the join's second step, in an even crossing, then a pause for the counter reads
    plan_parity(0);
    plan_track_orphans();
    unmatched_seq = plan_seq - 1;
    pending_gap += 400;
    plan_traffic(6, 40, STYLE_WORKLOAD);

    // North marker lost, closed by the next crossing
    p = next_plan();
    content.fill(p, 40, STYLE_WORKLOAD);
    p.drop_marker[NORTH] = 1;
    p.relaxed = 1;
    commit_plan(p);
    plan_traffic(1, 40, STYLE_WORKLOAD);

    // Track markers lost in two crossings in a row, each closed by the time-out because the
    // next crossing comes late
    plan_timeout(0);
    plan_timeout(60);

    // South skips a crossing entirely
    p = next_plan(60);
    for (int lane = 0; lane < EDGE_LANES; lane++) begin
      p.add_pair(lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
    end
    p.skip[SOUTH] = 1;
    p.relaxed = 1;
    commit_plan(p);
    plan_traffic(2, 40, STYLE_WORKLOAD);

    // Track stream skips an odd crossing whose first cones some tiles see late
    plan_parity(1);
    plan_late_first_cones();
    plan_traffic(1, 40, STYLE_WORKLOAD);
    marker_seq = plan_seq - 1;
    plan_traffic(5, 40, STYLE_WORKLOAD);

    // Stale words: a crossing with words only at its start, then old words in its free cycles
    p = next_plan();
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      p.add_pair(lane, lane % LANES, 0, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
    end
    commit_plan(p);
    stale_xid = xid_of(p.seq - 3);
    stim.add_stale_cone(NORTH, p.start[NORTH] + 20, stale_xid, 0, 10, content.random_cells(STYLE_WORKLOAD));
    stim.add_stale_cone(SOUTH, p.start[SOUTH] + 22, stale_xid, 5, 10, content.random_cells(STYLE_WORKLOAD));
    stim.put_cone(SOUTH, p.start[SOUTH] + 22, stale_xid, 6, 11, content.random_cells(STYLE_WORKLOAD), 0, 1);
    stim.add_stale_track(p.start[TRACK] + 24, stale_xid, 9, 10, 8'h11);

    // Several stale words that reach one tile in one cycle: both cone lanes of tile 0 with both
    // of its track lanes, sent two cycles earlier because the track path to a tile is two stages
    // longer, and both track lanes of tile 1
    stim.add_stale_cone(NORTH, p.start[NORTH] + 26, stale_xid, 0, 12, content.random_cells(STYLE_WORKLOAD));
    stim.put_cone(NORTH, p.start[NORTH] + 26, stale_xid, 1, 13, content.random_cells(STYLE_WORKLOAD), 0, 1);
    stim.add_stale_track(p.start[NORTH] + 24, stale_xid, 0, 12, 8'h21);
    stim.put_track(p.start[NORTH] + 24, stale_xid, 1, 13, 8'h22, 0, 1);
    stim.add_stale_track(p.start[TRACK] + 28, stale_xid, 2, 14, 8'h31);
    stim.put_track(p.start[TRACK] + 28, stale_xid, 3, 15, 8'h32, 0, 1);

    // Traffic that stops early in a crossing, then empty crossings
    p = next_plan();
    for (int rel = 0; rel < 5; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane += 2) begin
        p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
    end
    commit_plan(p);
    plan_traffic(3, 0, STYLE_WORKLOAD);
    plan_traffic(3, 40, STYLE_WORKLOAD);

    // A commit that applies from N + 2 while the tiles still hold N + 1 open. N has its words at
    // its start, so the tiles close it before the commit is taken. N + 1 ends 33 cycles in on
    // both edges and the track stream, and lane 0 of tile 0 holds six of its cones without track
    // words, which drain only after the track stream has closed N + 1. Meanwhile lane 1 of
    // tile 0 matches the first pairs of N + 2, which is odd, against the new settings.
    plan_parity(1);
    early_close = next_plan();
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      early_close.add_pair(lane, lane % LANES, 0, cone_of_sum(200, 0), 8'h20);
    end
    commit_plan(early_close);
    p = next_plan();
    p.add_pair(EDGE_LANES - 1, 1, 0, cone_of_sum(200, 0), 8'h20);
    p.add_pair(EDGE_LANES - 1, 3, 33, cone_of_sum(200, 0), 8'h20);
    p.add_pair(TRACK_LANES - 1, 1, 0, cone_of_sum(200, 0), 8'h20);
    p.add_pair(TRACK_LANES - 1, 3, 33, cone_of_sum(200, 0), 8'h20);
    for (int rel = 1; rel <= 6; rel++) begin
      p.add_cone(0, 2 * rel, rel, cone_of_sum(200, 0));
    end
    commit_plan(p);
    p = next_plan();
    for (int rel = 0; rel < 4; rel++) begin
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        p.add_pair(lane, 2 * rel + lane % LANES, rel, cone_of_sum(200, 0), 8'h20);
      end
    end
    commit_plan(p);
    plan_traffic(2, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());

    // Counters after the unmatched words, cleared, then after the markers, then the stale words
    wait_record(unmatched_seq);
    repeat (40) @(posedge clk);
    read_counters();
    clear_counters();
    read_counters();
    wait_record(marker_seq);
    repeat (40) @(posedge clk);
    read_counters();
    clear_counters();
    write_settings(other_settings());
    if (cyc > early_close.start[NORTH] + 17) begin
      mismatch("errors: the commit for crossing N + 2 comes too late");
    end
    wait_cycle(early_close.start[NORTH] + 17);
    commit();
    wait_end();
    read_counters();
    if (model.counter[COUNTER_STALE] == 0 || model.counter[COUNTER_MISSING_NORTH] != 0) begin
      mismatch("errors: the stale words were not counted apart from the missing markers");
    end
    clear_counters();
    read_counters();
  endtask

  task automatic test_readout();
    int count;
    int full_taken;
    bit saw_full;
    count = crossings(560);
    plan_begin(100);
    plan_traffic(2 + count, 3, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_record(model.first_seq + 6);

    // Statuses: before F, not yet closed, and the newest crossing when it is the first of a pair
    phase("readout: statuses");
    request(model.first_seq - 2);
    request(model.first_seq - 60);
    request(last_record_seq + 30);
    wait_requests_done();
    for (int tries = 0; tries < 8 && status_seen[1] == 0; tries++) begin
      int target;
      target = last_record_seq + 1 + ((last_record_seq + 1 - model.first_seq) % 2);
      wait_record(target);
      request(target);
      wait_requests_done();
      judge_pending();
    end
    if (status_seen[1] == 0) begin
      mismatch("readout: no request for the newest crossing found it unwritten");
    end

    // Bursts under back-pressure
    phase("readout: bursts");
    ro_ready_percent = 40;
    for (int burst = 0; burst < 3; burst++) begin
      for (int i = 0; i < 8; i++) begin
        request(last_record_seq - rng.range(0, 5));
      end
      wait_requests_done();
    end
    ro_ready_percent = 100;

    // A full queue
    phase("readout: full queue");
    ro_hold_low = 1;
    full_taken = requests_taken;
    for (int i = 0; i < 12; i++) begin
      request(last_record_seq - i);
    end
    repeat (60) @(posedge clk);
    full_taken = requests_taken - full_taken;
    saw_full = (l1a_ready === 1'b0);
    if (full_taken < 8 || full_taken > 9 || !saw_full) begin
      mismatch($sformatf("readout: with ro_ready low the queue took %0d requests (l1a_ready %b)", full_taken, l1a_ready));
    end
    ro_hold_low = 0;
    wait_requests_done();

    // Requests that meet a buffer write, timed from the close of a pair's second crossing
    phase("readout: requests against buffer writes");
    for (int delay = 0; delay < 16; delay++) begin
      while (model.newest_done < 0 || ((model.newest_done - model.first_seq) % 2) == 0 ||
             cyc - model.crossings[model.newest_done].done_cycle > 1) begin
        @(posedge clk);
      end
      repeat (delay) @(posedge clk);
      request(model.newest_done - 2);
      wait_requests_done();
    end

    // Ages 508 to 512, with ro_ready held low across the writes that overwrite them
    phase("readout: ages 508 to 512");
    wait_record(model.first_seq + 514);
    for (int age = 508; age <= 512; age++) begin
      int newest;
      newest = last_record_seq;
      wait_record(newest + 1);
      ro_hold_low = 1;
      request(last_record_seq - age);
      repeat (150) @(posedge clk);
      ro_hold_low = 0;
      wait_requests_done();
    end
    wait_end();
    if (!status_at_age.exists(509) || status_at_age[509] != 0 || !status_at_age.exists(510) ||
        status_at_age[510] != 2) begin
      mismatch("readout: the ages 509 and 510 were not both decided");
    end
    for (int s = 0; s < 4; s++) begin
      if (status_seen[s] == 0) begin
        mismatch($sformatf("readout: no response had status %0d", s));
      end
    end
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // AXI transfers across a core reset, with the streams quiet

  // Delay into an axi_aclk cycle, in 48ths of the cycle
  function int axi_phase_ps(int share);
    return 2 * (high_ps + low_ps) * share / 48;
  endfunction

  // Called just after a rising edge of axi_aclk
  task automatic core_reset_at(int fall_share, int rise_share);
    #(axi_phase_ps(fall_share) * 1ps);
    rst_n = 0;
    repeat (5) @(posedge axi_aclk);
    #(axi_phase_ps(rise_share) * 1ps);
    rst_n = 1;
  endtask

  // A transfer whose address the slave was ready for when rst_n fell
  function void check_reset_address(string what);
    int expected;
    expected = (AXI_CLOSE_EDGE > 0) ? 1 : 0;
    if (reset_address_edge != expected && reset_address_edge == 0) begin
      mismatch($sformatf("reset_core: %s did not have its address taken in the reset, expected at edge %0d of axi_aclk",
                         what, expected));
    end else if (reset_address_edge != expected) begin
      mismatch($sformatf("reset_core: %s had its address taken at edge %0d of axi_aclk in the reset, expected %0d",
                         what, reset_address_edge, expected));
    end
  endfunction

  // Needs a transfer offered before the channels open
  function void check_reopen(string what);
    if (release_address_cycle != channel_open_cycle) begin
      mismatch($sformatf("reset_core: %s: the first address after the reset was taken in cycle %0d, the channels open in cycle %0d",
                         what, release_address_cycle, channel_open_cycle));
    end
  endfunction

  task automatic axi_across_core_resets();
    int shares[6] = '{2, 12, 23, 25, 36, 46};
    bit completed;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;

    // A write whose address and data the slave is ready for when rst_n falls, from just after
    // an edge of axi_aclk to just before the next. It is answered, and a read offered after the
    // release is taken when the channels open.
    for (int round = 0; round < 6; round++) begin
      string what;
      what = $sformatf("the write in flight when rst_n fell %0d ps after an edge of axi_aclk",
                       axi_phase_ps(shares[round]));
      fork
        axi_write(ADDR_QUALIFIER, qualifier_word(round + 1, -64 + round, 64 - round), 4'hF, completed);
        begin
          axi_drive_point();
          @(posedge axi_aclk);
          core_reset_at(shares[round], shares[5 - round]);
        end
      join
      if (!completed) begin
        mismatch($sformatf("reset_core: %s was not answered", what));
      end
      check_reset_address(what);
      read_reg(ADDR_QUALIFIER, value);
      check_reopen(what);
    end

    // The address of a write is taken, rst_n falls just after that edge, and the data comes four
    // axi_aclk cycles later. The unmapped read before it was answered SLVERR.
    read_reg(12'hFFC, value);
    fork
      axi_write(ADDR_QUALIFIER, qualifier_word(9, -40, 40), 4'hF, completed, 5);
      begin
        do begin
          @(posedge axi_aclk);
        end while (!(s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
        #(axi_phase_ps(2) * 1ps);
        rst_n = 0;
        repeat (8) begin
          @(posedge axi_aclk);
          if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
            break;
          end
        end
        repeat (10) @(posedge clk);
        #(axi_phase_ps(7) * 1ps);
        rst_n = 1;
      end
    join
    if (!completed) begin
      mismatch("reset_core: the write whose data came in the reset was not answered");
    end
    read_reg(ADDR_QUALIFIER, value);
    read_reg(ADDR_ID, value);

    // A read whose request reaches the registers in the reset, after a write to ID has left the
    // ID value and an error in the register file's reply
    write_reg(ADDR_ID, 32'h0);
    fork
      read_reg(ADDR_QUALIFIER, value);
      begin
        axi_drive_point();
        @(posedge axi_aclk);
        core_reset_at(2, 30);
      end
    join
    check_reset_address("the read in flight when rst_n fell");
    if (AXI_CLOSE_EDGE > 0 && !axi_read_in_reset) begin
      mismatch("reset_core: the read in flight when rst_n fell did not reach the registers in the reset");
    end
    read_reg(ADDR_QUALIFIER, value);

    // In a reset the slave chooses as when free, and the chosen transfer is taken when the
    // channels open. A read offered a cycle before a write goes first.
    old_value = model.written.qualifier;
    fork
      begin
        axi_drive_point();
        @(posedge axi_aclk);
        core_reset_at(20, 40);
      end
      begin
        repeat (2) axi_drive_point();
        fork
          read_reg(ADDR_QUALIFIER, value);
          begin
            axi_drive_point();
            write_reg(ADDR_QUALIFIER, qualifier_word(5, -20, 20));
          end
        join
      end
    join
    if (value !== old_value) begin
      mismatch($sformatf("reset_core: a read offered in the reset before a write returned %h, not %h", value, old_value));
    end
    check_reopen("a read offered in the reset before a write");

    // A read and a write offered together in the reset: the write goes first
    new_value = qualifier_word(6, -30, 30);
    fork
      begin
        axi_drive_point();
        @(posedge axi_aclk);
        core_reset_at(30, 10);
      end
      begin
        repeat (2) axi_drive_point();
        fork
          read_reg(ADDR_QUALIFIER, value);
          write_reg(ADDR_QUALIFIER, new_value);
        join
      end
    join
    if (value !== new_value) begin
      mismatch($sformatf("reset_core: a read offered with a write in the reset returned %h, not the new value %h",
                         value, new_value));
    end
    check_reopen("a read and a write offered together in the reset");

    // A free slave takes the read offered a cycle before a write first
    old_value = model.written.qualifier;
    fork
      read_reg(ADDR_QUALIFIER, value);
      begin
        axi_drive_point();
        write_reg(ADDR_QUALIFIER, qualifier_word(7, -10, 10));
      end
    join
    if (value !== old_value) begin
      mismatch($sformatf("reset_core: a read offered before a write returned %h, not %h", value, old_value));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    plan_begin(1500);
    set_offsets(16, 0, 0);
    plan_traffic(22, 40, STYLE_WORKLOAD);
    set_offsets(0, 16, 16);
    plan_traffic(24, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    for (int round = 0; round < 2; round++) begin
      bit completed;
      int prior_seq;
      wait_started();
      configure(round == 0 ? busy_settings() : other_settings());
      wait_record(model.first_seq + 4);
      request(last_record_seq - 1);
      request(last_record_seq - 2);
      wait_requests_done();
      wait_record(last_record_seq + 2 + round);
      prior_seq = last_record_seq;
      repeat (rng.range(0, 33)) @(posedge clk);

      // A readout under way, then a request and a write offered on the reset edge
      ro_hold_low = 1;
      request(prior_seq - 1);
      repeat (12) @(posedge clk);
      fork
        axi_write(ADDR_QUALIFIER, qualifier_word(3, -70, 70), 4'hF, completed);
        begin
          axi_drive_point();
          rst_n = 0;
          l1a_todo.push_back(xid_of(prior_seq));
          l1a_valid = 1;
          l1a_xid = xid_of(prior_seq);
          repeat (8) @(negedge clk);
          rst_n = 1;
          l1a_valid = 0;
          l1a_todo.delete();
          ro_hold_low = 0;
          // An access in the first cycle after the reset
          read_reg(ADDR_ID, value, 1);
        end
      join
      wait_started();
      wait_record(model.first_seq + 1);
      read_all_registers();
      request(prior_seq);
      request(model.first_seq);
      wait_requests_done();
    end
    configure(busy_settings());
    wait_end();
    read_counters();
    if (status_seen[3] == 0 || status_seen[0] == 0) begin
      mismatch("reset_core: readouts after the reset did not give statuses 0 and 3");
    end
    axi_across_core_resets();
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    logic [1:0] resp;
    bit completed;
    int ar_cycle;
    int r_cycle;
    int previous;
    int held_seq;
    int quiet_seq;
    int offered;
    bit read_done;
    int first_from;
    // The first crossing is 3,563, the last before the wrap
    plan_begin(3561);
    set_offsets(0, 8, 4);
    plan_traffic(36, 40, STYLE_WORKLOAD);
    // A commit after held_seq is pending for 14 crossings, so that a second one is held. Every
    // stream then jumps 13 crossings, 12 cycles late so that no tile sees the jump just after a
    // word of the stream that lags, and the held commit has applied by quiet_seq.
    held_seq = plan_seq - 1;
    plan_traffic(17, 40, STYLE_WORKLOAD);
    plan_skipped(13);
    pending_gap += 12;
    plan_traffic(2, 40, STYLE_WORKLOAD);
    quiet_seq = plan_seq - 1;
    plan_traffic(24, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_record(model.first_seq + 4);

    // A write whose data was taken, then the reset before its response
    axi_write_taken_flag = 0;
    fork
      axi_write(ADDR_SET0 + 4, set_word(1, 0, 1, 2, -3, 77), 4'hF, completed, 0, 1);
      begin
        while (!axi_write_taken_flag) begin
          @(posedge axi_aclk);
        end
        axi_drive_point();
        axi_aresetn = 0;
        request(last_record_seq - 1);
        repeat (6) axi_drive_point();
        axi_aresetn = 1;
        read_reg(ADDR_ID, value, 1);
      end
    join
    read_all_registers();

    // A write whose data was not taken, and a read under way
    fork
      axi_write(ADDR_SET0 + 8, set_word(1, 1, 1, 1, 1, 1), 4'hF, completed, 50);
      axi_read(ADDR_QUALIFIER, value, resp, completed, ar_cycle, r_cycle, 1);
      begin
        repeat (6) axi_drive_point();
        axi_aresetn = 0;
        repeat (5) axi_drive_point();
        axi_aresetn = 1;
        read_reg(ADDR_LATE_TIME, value, 1);
      end
    join
    read_reg(ADDR_SET0 + 8, value);
    read_all_registers();
    request(last_record_seq - 2);
    commit();

    // A second commit held behind the first, then the reset while it waits for its response and
    // a read soon after it, which must not wait for the held commit. The held commit has taken
    // effect and still applies.
    wait_record(held_seq);
    write_reg(ADDR_LATE_TIME, 32'h0000_0012);
    commit();
    write_reg(ADDR_LATE_TIME, 32'h0000_0013);
    previous = xid_of(model.applied_from[model.applied_from.size() - 1]);
    axi_write_taken_flag = 0;
    fork
      axi_write(ADDR_COMMIT, 32'h1, 4'hF, completed);
      begin
        while (!axi_write_taken_flag) begin
          @(posedge axi_aclk);
        end
        repeat (4) axi_drive_point();
        axi_aresetn = 0;
        repeat (5) axi_drive_point();
        axi_aresetn = 1;
        repeat (2) axi_drive_point();
        offered = cyc;
        axi_read(ADDR_ID, value, resp, read_done, ar_cycle, r_cycle, 0, 1);
        if (!read_done) begin
          mismatch("reset_axi: the read after the AXI reset that dropped a held COMMIT was not answered");
        end else if (r_cycle - offered > AXI_RESET_READ_LIMIT) begin
          mismatch($sformatf("reset_axi: the read after the AXI reset that dropped a held COMMIT took %0d cycles, the limit is %0d",
                             r_cycle - offered, AXI_RESET_READ_LIMIT));
        end else if (value !== ID_VALUE || resp !== RESP_OKAY) begin
          mismatch($sformatf("AXI read of %h: got %h response %b, expected %h response %b", ADDR_ID, value, resp,
                             ID_VALUE, RESP_OKAY));
        end
      end
    join
    if (completed) begin
      mismatch("reset_axi: the second COMMIT was answered before the AXI reset, so no held commit was dropped");
    end
    await_commit(previous);
    last_commit_b_cycle = cyc;
    read_all_registers();

    // The same, with the bus quiet until 100 cycles after every stream has started the crossing
    // that the first commit applies from. The dropped COMMIT must get no response when it applies.
    wait_record(quiet_seq);
    write_reg(ADDR_LATE_TIME, 32'h0000_0014);
    commit();
    write_reg(ADDR_LATE_TIME, 32'h0000_0015);
    first_from = model.applied_from[model.applied_from.size() - 1];
    previous = xid_of(first_from);
    axi_write_taken_flag = 0;
    fork
      axi_write(ADDR_COMMIT, 32'h1, 4'hF, completed);
      begin
        while (!axi_write_taken_flag) begin
          @(posedge axi_aclk);
        end
        repeat (4) axi_drive_point();
        axi_aresetn = 0;
        repeat (5) axi_drive_point();
        axi_aresetn = 1;
      end
    join
    if (completed) begin
      mismatch("reset_axi: the second COMMIT was answered before the AXI reset, so no held commit was dropped");
    end
    while (model.all_started_by(cyc) < first_from) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    await_commit(previous);
    last_commit_b_cycle = cyc;
    read_all_registers();
    wait_end();
    read_all_registers();
  endtask

  //--------------------------------------------------------------------------
  // Settings written around a held commit whose response an AXI reset dropped

  localparam int SETTING_REGISTERS = 2 + 2 * SETS;

  // Setting registers by index: QUALIFIER, LATE_TIME, SET0 to SET3, MULT0 to MULT3
  function logic [11:0] setting_address(int index);
    if (index == 0) begin
      return ADDR_QUALIFIER;
    end else if (index == 1) begin
      return ADDR_LATE_TIME;
    end else if (index < 2 + SETS) begin
      return ADDR_SET0 + 12'(4 * (index - 2));
    end
    return ADDR_MULT0 + 12'(4 * (index - 2 - SETS));
  endfunction

  function logic [31:0] setting_word(djt_settings s, int index);
    if (index == 0) begin
      return s.qualifier;
    end else if (index == 1) begin
      return s.late_time;
    end else if (index < 2 + SETS) begin
      return s.set_word[index - 2];
    end
    return s.mult[index - 2 - SETS];
  endfunction

  function djt_settings drawn_settings();
    djt_settings s;
    s = new();
    s.qualifier = qualifier_word(rng.range(0, 60), rng.range(-128, -10), rng.range(10, 127));
    s.late_time = 32'(rng.range(-30, 40)) & 32'hFF;
    for (int k = 0; k < SETS; k++) begin
      s.set_word[k] = set_word(rng.chance(85), rng.chance(25), rng.range(0, 4), rng.range(0, 10),
                               rng.range(-60, 20), rng.range(0, 1500));
      s.mult[k] = rng.range(0, 200);
    end
    return s;
  endfunction

  // Settings on the two sides of the AXI reset that differ in every register, such that a held
  // commit that took LATE_TIME or one MULTk from the wrong side changes the records. LATE_TIME is
  // below the held window on one side and at or above it on the other, so every qualified cell is
  // late on one side only, and one held set asks for a late fraction. One MULTk is 0 on one side
  // and beyond the 544 cones of a crossing on the other, so its fire bit differs in every crossing.
  function void contrasting_settings(output djt_settings held, output djt_settings later);
    int window_low;
    int window_high;
    int early;
    int late;
    int late_set;
    int fire_set;
    int never;

    held = drawn_settings();
    later = drawn_settings();
    window_low = rng.range(-100, -10);
    window_high = rng.range(10, 100);
    held.qualifier = qualifier_word(rng.range(0, 60), window_low, window_high);

    // Late time on both sides of the held window
    early = rng.range(-128, window_low - 1);
    late = rng.range(window_high, 127);
    if (rng.chance(50)) begin
      held.late_time = 32'(early) & 32'hFF;
      later.late_time = 32'(late) & 32'hFF;
    end else begin
      held.late_time = 32'(late) & 32'hFF;
      later.late_time = 32'(early) & 32'hFF;
    end
    late_set = rng.below(SETS);
    held.set_word[late_set] = set_word(1, 0, rng.range(0, 3), rng.range(1, 16), rng.range(-128, window_low),
                                       rng.range(0, 200));

    // Multiplicity always met on one side and never on the other
    fire_set = rng.below(SETS);
    never = rng.range(TILES * CONES_PER_TILE + 1, 1023);
    if (rng.chance(50)) begin
      held.mult[fire_set] = 0;
      later.mult[fire_set] = never;
    end else begin
      held.mult[fire_set] = never;
      later.mult[fire_set] = 0;
    end

    // Every register changes
    if (later.qualifier == held.qualifier) begin
      later.qualifier ^= 32'h1;
    end
    for (int k = 0; k < SETS; k++) begin
      if (later.set_word[k] == held.set_word[k]) begin
        later.set_word[k] ^= 32'h1;
      end
      if (later.mult[k] == held.mult[k]) begin
        later.mult[k] ^= 32'h1;
      end
    end
  endfunction

  // Writes in drawn order
  function automatic void shuffle_writes(ref int writes[$]);
    for (int i = writes.size() - 1; i > 0; i--) begin
      int j;
      int keep;
      j = rng.below(i + 1);
      keep = writes[i];
      writes[i] = writes[j];
      writes[j] = keep;
    end
  endfunction

  // While the held commit waits, the first commit is still pending and STATUS shows its C
  task automatic check_held_status(int first_from);
    logic [31:0] value;
    logic [1:0] resp;
    bit completed;
    int ar_cycle;
    int r_cycle;
    axi_read(ADDR_STATUS, value, resp, completed, ar_cycle, r_cycle);
    if (!completed) begin
      mismatch("held_commit_settings: the STATUS read while the held commit waits was not answered");
    end else if (model.started_by(r_cycle) < first_from &&
                 (value[13] !== 1'b1 || value[27:16] !== xid_of(first_from))) begin
      mismatch($sformatf("held_commit_settings: STATUS read at cycle %0d shows C %0d with pending %b, expected %0d pending while the held commit waits",
                         r_cycle, value[27:16], value[13], xid_of(first_from)));
    end
  endtask

  // Poll STATUS until no commit is pending
  task automatic wait_commit_applied();
    logic [31:0] value;
    int from;
    from = model.applied_from[model.applied_from.size() - 1];
    while (model.all_reached(from) < 0) begin
      @(posedge clk);
    end
    value = '0;
    for (int poll = 0; poll < 100; poll++) begin
      read_reg(ADDR_STATUS, value);
      if (value[13] === 1'b0) begin
        break;
      end
    end
    if (value[13] !== 1'b0) begin
      mismatch($sformatf("held_commit_settings: a commit is still pending at cycle %0d, long after every stream started %0d",
                         cyc, xid_of(from)));
    end
  endtask

  // A COMMIT, held_values written while it is pending, a second COMMIT held behind it whose
  // response an AXI reset drops, and later_values written while that one still waits. The held
  // commit must apply held_values. With third, one more COMMIT is written before the release and
  // joins the held one, so the joined commit must apply later_values, and the third COMMIT gets
  // its response only once the first commit is no longer pending. A drawn round takes its delays
  // from the run's generator, each whether it is used or not, so that the draws do not depend on
  // the RTL.
  task automatic held_commit_round(djt_settings held_values, int held_writes[$], djt_settings later_values,
                                   int later_writes[$], bit drawn, bit third);
    logic [31:0] value;
    bit completed;
    bit held_completed;
    int first_from;
    int held_from;
    int held_delay;
    int reset_delay;
    int reset_length;
    int first_delay;
    int third_ahead;
    int offered;
    int answered;
    int ready;
    string message;

    held_delay = drawn ? rng.range(0, 40) : 0;
    reset_delay = drawn ? rng.range(1, 5) : 4;
    reset_length = drawn ? rng.range(4, 7) : 5;
    first_delay = (drawn && rng.chance(50)) ? rng.range(1, 60) : 0;
    third_ahead = rng.range(2, 3);

    commit();
    first_from = model.applied_from[model.applied_from.size() - 1];
    foreach (held_writes[i]) begin
      write_reg(setting_address(held_writes[i]), setting_word(held_values, held_writes[i]));
    end
    repeat (held_delay) @(posedge clk);

    // Held commit and the AXI reset
    axi_write_taken_flag = 0;
    fork
      axi_write(ADDR_COMMIT, 32'h1, 4'hF, held_completed);
      begin
        while (!axi_write_taken_flag) begin
          @(posedge axi_aclk);
        end
        repeat (reset_delay) axi_drive_point();
        axi_aresetn = 0;
        repeat (reset_length) axi_drive_point();
        axi_aresetn = 1;
        if (first_delay == 0) begin
          offered = cyc;
          axi_write(setting_address(later_writes[0]), setting_word(later_values, later_writes[0]), 4'hF, completed, 0, 0, 1);
          if (!completed) begin
            mismatch("held_commit_settings: the first write after the AXI reset was not answered");
          end else if (cyc - offered > AXI_RESET_READ_LIMIT) begin
            mismatch($sformatf("held_commit_settings: the first write after the AXI reset took %0d cycles, the limit is %0d",
                               cyc - offered, AXI_RESET_READ_LIMIT));
          end
        end
      end
    join
    if (held_completed) begin
      mismatch("held_commit_settings: the second COMMIT was answered before the AXI reset, so no held commit was dropped");
    end
    phase($sformatf("held_commit_settings: COMMIT taken at cycle %0d held behind the one that applies from %0d",
                    commit_w_cycle, xid_of(first_from)));

    // Settings after the reset, while the held commit waits
    repeat (first_delay) @(posedge clk);
    foreach (later_writes[i]) begin
      int gap;
      bit read_back;
      gap = rng.range(0, 8);
      read_back = rng.chance(40);
      if (i > 0 || first_delay > 0) begin
        if (drawn && model.started_by(cyc) < first_from - 2) begin
          repeat (gap) @(posedge clk);
        end
        write_reg(setting_address(later_writes[i]), setting_word(later_values, later_writes[i]));
      end
      if (read_back || !drawn) begin
        read_reg(setting_address(later_writes[i]), value);
      end
    end
    if (model.started_by(cyc) >= first_from - 1) begin
      mismatch($sformatf("held_commit_settings: the writes after the AXI reset ran until cycle %0d, too close to crossing %0d for the held commit to wait through them",
                         cyc, xid_of(first_from)));
    end
    check_held_status(first_from);

    if (third) begin
      while (model.started_by(cyc) < first_from - third_ahead) begin
        @(posedge clk);
      end
      axi_write(ADDR_COMMIT, 32'h1, 4'hF, completed);
      answered = last_commit_b_cycle;
      if (!completed) begin
        mismatch("held_commit_settings: the COMMIT written after the AXI reset was not answered");
      end
      ready = model.pending_until(first_from);
      if (!model.commit_release(held_from, message)) begin
        mismatch(message);
      end
      phase($sformatf("held_commit_settings: COMMIT taken at cycle %0d joins the held one and is answered at cycle %0d",
                      commit_w_cycle, answered));
      if (completed && (ready < 0 || answered < ready + 3)) begin
        mismatch($sformatf("held_commit_settings: the COMMIT written after the AXI reset was answered at cycle %0d, while the commit that applies from %0d was still pending",
                           answered, xid_of(first_from)));
      end
      read_reg(ADDR_STATUS, value);

      // A write after the joined commit waits for the next one
      begin
        int index;
        index = rng.below(SETTING_REGISTERS);
        write_reg(setting_address(index), setting_word(held_values, index));
      end
    end else begin
      await_commit(xid_of(first_from));
      held_from = model.applied_from[model.applied_from.size() - 1];
      last_commit_b_cycle = cyc;
    end
    phase($sformatf("held_commit_settings: the held commit applies from %0d", xid_of(held_from)));

    // Readouts on both sides of the change
    wait_record(held_from + 1);
    request(held_from - 1);
    request(held_from);
    wait_requests_done();
    wait_commit_applied();
    read_all_registers();
  endtask

  // The first round is the case found: with the qualifier at its reset value, the threshold goes
  // to 1 before the held commit and to 1023 after the AXI reset. The other rounds draw every
  // setting on both sides, and in two of them a third commit joins the held one. In the last
  // three every register changes at the reset, and LATE_TIME and one MULTk are drawn so that
  // either one taken from after the reset changes the records.
  task automatic test_held_commit_settings();
    djt_settings in_force;
    djt_settings held_values;
    djt_settings later_values;
    int held_writes[$];
    int later_writes[$];

    plan_begin(1550);
    plan_traffic(320, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    in_force = busy_settings();
    in_force.qualifier = QUALIFIER_RESET;
    write_settings(in_force);
    held_values = in_force.copy();
    held_values.qualifier = 32'h01FE_0001;
    later_values = in_force.copy();
    later_values.qualifier = 32'h01FE_03FF;
    held_writes.push_back(0);
    later_writes.push_back(0);
    wait_cycle(797);
    held_commit_round(held_values, held_writes, later_values, later_writes, 0, 0);

    for (int round = 1; round < 4; round++) begin
      held_values = drawn_settings();
      later_values = drawn_settings();
      held_writes.delete();
      later_writes.delete();
      for (int index = 0; index < SETTING_REGISTERS; index++) begin
        if (rng.chance(70)) begin
          held_writes.push_back(index);
        end
        later_writes.push_back(index);
      end
      shuffle_writes(later_writes);
      repeat (rng.range(0, 33)) @(posedge clk);
      held_commit_round(held_values, held_writes, later_values, later_writes, 1, round >= 2);
    end

    // Rounds without a third commit in which LATE_TIME or one MULTk alone shows
    repeat (3) begin
      contrasting_settings(held_values, later_values);
      held_writes.delete();
      later_writes.delete();
      for (int index = 0; index < SETTING_REGISTERS; index++) begin
        held_writes.push_back(index);
        later_writes.push_back(index);
      end
      shuffle_writes(later_writes);
      repeat (rng.range(0, 33)) @(posedge clk);
      held_commit_round(held_values, held_writes, later_values, later_writes, 1, 0);
    end
    if (model.started_by(cyc) > stim.last_seq - 4) begin
      mismatch($sformatf("held_commit_settings: the rounds ran until crossing %0d, too near the last one planned",
                         xid_of(model.started_by(cyc))));
    end
    wait_end();
    read_all_registers();
  endtask

  //--------------------------------------------------------------------------
  // Track words stored ahead of their crossing, and a jump over the end of the orbit

  // A full crossing X whose cones come 16 cycles after its track words, and right behind it on
  // each stream a crossing X + 1 with the given number of pairs on every lane. Lane 0 of every
  // tile follows its pairs with orphans track words without a cone. All track words of X + 1 are
  // in their FIFO before the tile closes X, so the FIFO must know where they end from the advance
  // on, and skip those left behind the last pair at once.
  function int plan_stored_orphans(int pairs, int orphans);
    djt_plan p;
    set_offsets(16, 16, 0);
    p = next_plan();
    add_pairs(p, 34, 1, 1);
    commit_plan(p);
    p = next_plan();
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      for (int rel = 0; rel < pairs; rel++) begin
        p.add_pair(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD),
                   content.random_count(STYLE_WORKLOAD));
      end
      if (lane % LANES == 0) begin
        for (int rel = pairs; rel < pairs + orphans; rel++) begin
          p.add_track(lane, 2 * rel, rel, content.random_count(STYLE_WORKLOAD));
        end
      end
    end
    if (verbose) begin
      $display("stored orphans: crossing %0d, %0d pairs and %0d track words without a cone on lane 0",
               xid_of(p.seq), pairs, orphans);
    end
    commit_plan(p);
    set_offsets(0, 0, 0);
    return p.seq;
  endfunction

  // The orbit's 3,564 crossings are 12 short of a multiple of 16, so across its end a crossing
  // shares its marker slot with the one 12 later. Here the track stream ends crossing 3555 and
  // jumps with a lone marker to 4, whose slot is that of 3556, the first crossing skipped. Tile 0's
  // cones of 3555 go on for nine cycles after the jump as stale words, from seven cycles after
  // it, and a pair of it seven cycles before the jump holds the close of 3555 until they come.
  // 3556 then closes with a stale count while the track marker of 4 waits in the slot, which
  // must stay there. The cone streams come 16 cycles after the track stream.
  function int plan_orbit_end_jump();
    djt_plan p;
    while (xid_of(plan_seq) < 3555) begin
      plan_traffic(1, 40, STYLE_WORKLOAD);
    end
    if (xid_of(plan_seq) != 3555) begin
      mismatch($sformatf("orbit end jump: planned from crossing %0d, past 3555", xid_of(plan_seq)));
    end
    set_offsets(16, 16, 0);
    p = next_plan();
    p.add_pair(2, 0, 0, content.random_cells(STYLE_WORKLOAD), content.random_count(STYLE_WORKLOAD));
    p.add_track(1, 3, 27, content.random_count(STYLE_WORKLOAD));
    p.add_cone(1, 3, 11, content.random_cells(STYLE_WORKLOAD));
    for (int rel = 25; rel < 34; rel++) begin
      p.add_cone(0, 2 * rel, rel, content.random_cells(STYLE_WORKLOAD));
      p.add_cone(1, 2 * rel + 1, rel, content.random_cells(STYLE_WORKLOAD));
    end
    commit_plan(p);
    plan_skipped(13);

    // Cones alone on the other tiles, the track stream's lone marker first
    p = next_plan();
    for (int rel = 0; rel < 4; rel++) begin
      for (int lane = LANES; lane < TRACK_LANES; lane++) begin
        p.add_cone(lane, 2 * rel + lane % LANES, rel, content.random_cells(STYLE_WORKLOAD));
      end
    end
    if (verbose) begin
      $display("orbit end jump: crossing %0d, then %0d at cycle %0d", xid_of(p.seq - 13), xid_of(p.seq),
               p.start[TRACK]);
    end
    commit_plan(p);
    set_offsets(0, 0, 0);
    return p.seq;
  endfunction

  // Runs of 16, 12 and 6 track words without a cone behind their crossing's pairs, stored before
  // the tile takes up the crossing, in both sorter banks, then the jump over the end of the orbit.
  // Headers are held to the 28-cycle limit, and every counter must match the model at the end.
  task automatic test_orbit_end();
    int pairs[3];
    int orphans[3];
    int requests[$];
    int landing;
    pairs = '{2, 1, 2};
    orphans = '{16, 12, 6};
    stim.pair_rule = 1;
    plan_begin(3531);
    plan_traffic(6, 40, STYLE_WORKLOAD);
    foreach (pairs[i]) begin
      for (int parity = 0; parity < 2; parity++) begin
        pending_gap += 60;
        plan_parity(parity);
        requests.push_back(plan_stored_orphans(pairs[i], orphans[i]));
      end
    end
    landing = plan_orbit_end_jump();
    requests.push_back(landing - 13);
    requests.push_back(landing);
    plan_traffic(3, 40, STYLE_WORKLOAD);
    watchdog_limit = stim.last_cycle + 4000;

    wait_started();
    configure(busy_settings());
    wait_record(stim.last_seq);
    foreach (requests[i]) begin
      request(requests[i]);
    end
    wait_requests_done();
    wait_end();
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // A second check in the same run, after a core reset

  string then_name;

  // The crossings of the second check lie above every earlier one, and the model is told,
  // because it takes a crossing ID as the one nearest the newest crossing it has seen
  function int above_floor(int seq);
    if (plan_floor < 0) begin
      return seq;
    end
    while (seq <= plan_floor) begin
      seq += XID_WRAP;
    end
    model.bump_reference(seq);
    return seq;
  endfunction

  // The run's own test has judged every record and response by now. The check then starts as
  // in a run of its own, with the same random content.
  task automatic run_then(string name);
    phase({"core reset before ", name});
    @(negedge clk);
    rst_n = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;

    plan_floor = model.reference_seq;
    if (stim.last_seq > plan_floor) begin
      plan_floor = stim.last_seq;
    end
    if (last_record_seq > plan_floor) begin
      plan_floor = last_record_seq;
    end
    plan_origin = cyc;
    stim = new();
    stim.pair_rule = $test$plusargs("pair_rule");
    rng = new(seed * 7919 + name.len());
    content = new(rng);
    jump_seqs.delete();
    orphan_seqs.delete();
    engine_latency_check = 0;
    ro_ready_percent = 100;
    ro_hold_low = 0;

    run_named(name);
  endtask

  //--------------------------------------------------------------------------
  // Tests

  // Each test runs in a process of its own, which waits for its turn. The simulator's compiler
  // then builds each test apart; one process holding every test took an hour to compile.
  typedef enum int {
    NO_TEST,
    WORKLOAD, QUARTER, IDLE, OFFSETS, ORPHANS, JUMP, ORPHAN_ENDS, LOST_RUNS, ORPHAN_TAIL,
    ORPHAN_LOAD, CONE_LANE_DOWN, EDGE_SKIP, ALL_SKIP, COMMIT_SETTLING, COMMIT_JUMP, JOIN_CLOSE,
    ORPHAN_LAST_CONE, ORPHAN_TRACK_LANE, ORPHAN_LAST_PAIR, JUMP_RECORDS, JUMP_PAIRS, JUMP_FOLLOWER,
    JUMP_FOLLOWER_LONG, MARKER_SLOT, MARKER_JUMP, SPLIT_LEAP, SPLIT_LEAP_LONG, ORBIT_STEPS,
    SETTINGS_PAST_C, COMMIT_TILE_BEHIND, QUEUE_RUNS, QUEUE_RUNS_ALIGNED, SPLIT_EDGES, QUEUE_HELD,
    QUEUE_HELD_FOLLOW, BLIND_EDGE, JUMP_COMMIT, JUMP_COMMIT_BEHIND, COMMIT_INTO_JUMP, BOUNDARY,
    CONFIG, ERRORS, READOUT, RESET_CORE, RESET_AXI, ORBIT_END,
    LAGGING_COMMIT, LAGGING_COMMIT_BEHIND, BLIND_LANES, BLIND_TILE, COMMIT_REST, BLIND_COMMIT,
    HELD_COMMIT_SETTINGS
  } test_id_e;

  test_id_e running = NO_TEST;

  task automatic run_named(string name);
    test_id_e id = NO_TEST;
    do begin
      id = id.next();
    end while (id != NO_TEST && id.name() != name.toupper());
    if (id == NO_TEST) begin
      mismatch({"no test named ", name});
    end else begin
      running = id;
      wait (running == NO_TEST);
    end
  endtask

  initial forever begin wait (running == WORKLOAD); test_load(100, 0); running = NO_TEST; end
  initial forever begin wait (running == QUARTER); test_load(25, 0); running = NO_TEST; end
  initial forever begin wait (running == IDLE); test_load(0, 1); running = NO_TEST; end
  initial forever begin wait (running == OFFSETS); test_offsets(); running = NO_TEST; end
  initial forever begin wait (running == ORPHANS); test_orphans(); running = NO_TEST; end
  initial forever begin wait (running == JUMP); test_jump(); running = NO_TEST; end
  initial forever begin wait (running == ORPHAN_ENDS); test_orphan_ends(); running = NO_TEST; end
  initial forever begin wait (running == LOST_RUNS); test_lost_runs(); running = NO_TEST; end
  initial forever begin wait (running == ORPHAN_TAIL); test_orphan_tail(); running = NO_TEST; end
  initial forever begin wait (running == ORPHAN_LOAD); test_orphan_load(); running = NO_TEST; end
  initial forever begin wait (running == CONE_LANE_DOWN); test_cone_lane_down(); running = NO_TEST; end
  initial forever begin wait (running == EDGE_SKIP); test_edge_skip(); running = NO_TEST; end
  initial forever begin wait (running == ALL_SKIP); test_all_skip(); running = NO_TEST; end
  initial forever begin wait (running == COMMIT_SETTLING); test_commit_settling(); running = NO_TEST; end
  initial forever begin wait (running == COMMIT_JUMP); test_commit_jump(); running = NO_TEST; end
  initial forever begin wait (running == JOIN_CLOSE); test_join_close(); running = NO_TEST; end
  initial forever begin wait (running == ORPHAN_LAST_CONE); test_orphan_last_cone(); running = NO_TEST; end
  initial forever begin wait (running == ORPHAN_TRACK_LANE); test_orphan_track_lane(); running = NO_TEST; end
  initial forever begin wait (running == ORPHAN_LAST_PAIR); test_orphan_last_pair(); running = NO_TEST; end
  initial forever begin wait (running == JUMP_RECORDS); test_jump_records(); running = NO_TEST; end
  initial forever begin wait (running == JUMP_PAIRS); test_jump_pairs(); running = NO_TEST; end
  initial forever begin wait (running == JUMP_FOLLOWER); test_jump_follower(); running = NO_TEST; end
  initial forever begin wait (running == JUMP_FOLLOWER_LONG); test_jump_follower_long(); running = NO_TEST; end
  initial forever begin wait (running == MARKER_SLOT); test_marker_slot(); running = NO_TEST; end
  initial forever begin wait (running == MARKER_JUMP); test_marker_jump(); running = NO_TEST; end
  initial forever begin wait (running == SPLIT_LEAP); test_split_leap(700); running = NO_TEST; end
  initial forever begin wait (running == SPLIT_LEAP_LONG); test_split_leap(1000); running = NO_TEST; end
  initial forever begin wait (running == ORBIT_STEPS); test_orbit_steps(); running = NO_TEST; end
  initial forever begin wait (running == SETTINGS_PAST_C); test_settings_past_c(); running = NO_TEST; end
  initial forever begin wait (running == COMMIT_TILE_BEHIND); test_commit_tile_behind(); running = NO_TEST; end
  initial forever begin wait (running == QUEUE_RUNS); test_queue_runs(23, 21); running = NO_TEST; end
  initial forever begin wait (running == QUEUE_RUNS_ALIGNED); test_queue_runs(24, 20); running = NO_TEST; end
  initial forever begin wait (running == SPLIT_EDGES); test_split_edges(); running = NO_TEST; end
  initial forever begin wait (running == QUEUE_HELD); test_queue_held(0); running = NO_TEST; end
  initial forever begin wait (running == QUEUE_HELD_FOLLOW); test_queue_held(1); running = NO_TEST; end
  initial forever begin wait (running == BLIND_EDGE); test_blind_edge(); running = NO_TEST; end
  initial forever begin wait (running == JUMP_COMMIT); test_jump_commit(12, 54); running = NO_TEST; end
  initial forever begin wait (running == JUMP_COMMIT_BEHIND); test_jump_commit(28, 44); running = NO_TEST; end
  initial forever begin wait (running == COMMIT_INTO_JUMP); test_commit_into_jump(); running = NO_TEST; end
  initial forever begin wait (running == BOUNDARY); test_boundary(); running = NO_TEST; end
  initial forever begin wait (running == CONFIG); test_config(); running = NO_TEST; end
  initial forever begin wait (running == ERRORS); test_errors(); running = NO_TEST; end
  initial forever begin wait (running == READOUT); test_readout(); running = NO_TEST; end
  initial forever begin wait (running == RESET_CORE); test_reset_core(); running = NO_TEST; end
  initial forever begin wait (running == RESET_AXI); test_reset_axi(); running = NO_TEST; end
  initial forever begin wait (running == ORBIT_END); test_orbit_end(); running = NO_TEST; end
  initial forever begin wait (running == LAGGING_COMMIT); test_lagging_commit(0); running = NO_TEST; end
  initial forever begin wait (running == LAGGING_COMMIT_BEHIND); test_lagging_commit(1); running = NO_TEST; end
  initial forever begin wait (running == BLIND_LANES); test_blind_lanes(); running = NO_TEST; end
  initial forever begin wait (running == BLIND_TILE); test_blind_tile(); running = NO_TEST; end
  initial forever begin wait (running == COMMIT_REST); test_commit_rest(); running = NO_TEST; end
  initial forever begin wait (running == BLIND_COMMIT); test_blind_commit(); running = NO_TEST; end
  initial forever begin wait (running == HELD_COMMIT_SETTINGS); test_held_commit_settings(); running = NO_TEST; end

  //--------------------------------------------------------------------------
  // Start

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("adjacent_loss=%d", adjacent_loss)) begin
      adjacent_loss = 0;
    end
    if (!$value$plusargs("orphan_burst=%d", orphan_burst)) begin
      orphan_burst = 8;
    end
    if (!$value$plusargs("crossings=%d", crossings_option)) begin
      crossings_option = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.735;
    end
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;

    rng = new(seed * 7919 + test_name.len());
    ready_rng = new(seed * 104729 + 3);
    noise_rng = new(seed * 15485863 + 11);
    // The power runs keep idle inputs still, as the link layer would
    noisy = !(test_name inside {"workload", "quarter", "idle"});
    content = new(rng);
    model = new();
    stim = new();
    stim.pair_rule = $test$plusargs("pair_rule");
    mismatches = 0;
    watchdog_limit = 200000;
    finishing = 0;
    in_core_reset = 1;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    next_record_seq = -1;
    last_record_seq = -1;
    worst_latency = 0;
    latency_checked = 0;
    engine_latency_check = 0;
    due_seq = -1;
    due_cycle = 0;
    previous_record_end = 0;
    previous_record_unmarked = 0;
    records_checked = 0;
    records_good = 0;
    cones_good = 0;
    ro_ready_percent = 100;
    ro_hold_low = 0;
    l1a_taken = 0;
    requests_taken = 0;
    responses_checked = 0;
    status_seen = '{0, 0, 0, 0};
    last_commit_b_cycle = 0;
    commit_w_cycle = 0;
    axi_write_taken_flag = 0;
    axi_write_busy = 0;
    axi_read_busy = 0;
    axi_addresses_taken = 0;
    axi_data_taken = 0;
    axi_writes_open = 0;
    axi_reads_open = 0;
    axi_stray_b = 0;
    axi_stray_r = 0;
    trig_beat = 0;
    ro_beat = 0;
    ro_holding = 0;
    seen_energy_one = 0;
    seen_median_low = 0;
    seen_median_high = 0;
    seen_fraction_full = 0;
    seen_fire_edge = 0;
    response_current = null;

    rst_n = 0;
    axi_aresetn = 0;
    scan_en = 0;
    scan_in = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    clock_ready = 1;

    repeat (10) @(negedge clk);
    rst_n = 1;
    axi_aresetn = 1;

    $display("test %s, seed %0d, clock period %0d ps", test_name, seed, high_ps + low_ps);
    run_named(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      run_then(then_name);
    end
    finishing = 1;
    judge_pending();
    finish_run();
  end

  // The watchdog also stops a run that hangs in a wait
  initial begin
    wait (clock_ready);
    forever begin
      @(posedge clk);
      if (finishing && cyc > watchdog_limit) begin
        finish_run();
      end
    end
  end

endmodule
