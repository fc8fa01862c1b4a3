`timescale 1ns / 1ps

// Unit testbench of the top's AXI4-Lite slave, register file, commit and start rules and resets.
// The three streams run framed crossings at fixed offsets. Monitors on every tile's ports check
// the configuration bus against the streams, and the merger's closed-crossing outputs are forced
// to drive the error counters. It runs with the real tile and output blocks or with stand-ins.
module djt_top_regs_tb;
  import djt_pkg::*;

  localparam int CROSSING_CYCLES = 34;
  localparam int COMMIT_AHEAD = 14;
  localparam int HELD_LIMIT = COMMIT_AHEAD * CROSSING_CYCLES + 40;
  localparam int WORD_PHASES = 5;
  localparam int TIMEOUT = 400;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] COMMIT_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] NEWEST_ADDR = 12'h00C;
  localparam logic [11:0] QUALIFIER_ADDR = 12'h010;
  localparam logic [11:0] LATE_TIME_ADDR = 12'h014;
  localparam logic [11:0] SET_ADDR = 12'h020;
  localparam logic [11:0] MULT_ADDR = 12'h030;
  localparam logic [11:0] COUNTER_ADDR = 12'h080;
  localparam logic [31:0] QUALIFIER_RESET = 32'h01FE0000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks: axi_aclk is clk divided by two, with coincident rising edges
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      axi_aclk = 1'b1;
      #10;
      axi_aclk = 1'b0;
      #10;
    end
  end

  // Ports
  logic rst_n;
  logic axi_aresetn;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;
  logic [EDGE_LANES-1:0] cone_n_valid;
  logic [EDGE_LANES*INDEX_W-1:0] cone_n_index;
  logic [EDGE_LANES*LANE_CELLS_W-1:0] cone_n_cells;
  logic [XID_W-1:0] cone_n_xid;
  logic cone_n_last;
  logic [EDGE_LANES-1:0] cone_s_valid;
  logic [EDGE_LANES*INDEX_W-1:0] cone_s_index;
  logic [EDGE_LANES*LANE_CELLS_W-1:0] cone_s_cells;
  logic [XID_W-1:0] cone_s_xid;
  logic cone_s_last;
  logic [TRACK_LANES-1:0] trk_valid;
  logic [TRACK_LANES*INDEX_W-1:0] trk_index;
  logic [TRACK_LANES*TRACK_W-1:0] trk_count;
  logic [XID_W-1:0] trk_xid;
  logic trk_last;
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

  djt_top dut (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [XID_W-1:0] add_xid(input logic [XID_W-1:0] xid, input int step);
    return XID_W'((int'(xid) + step) % XID_WRAP);
  endfunction

  // Streams: crossing k starts on stream s at stream_time = offset[s] + 34k, words on all
  // lanes in phases 0 to 4 with the marker on the last of them.
  int stream_offset [3] = '{0, 13, 5};
  bit streams_on = 1'b0;
  int stream_time = 0;
  logic [XID_W-1:0] stream_base = 12'd3555;
  logic [2:0] pin_shown;
  logic [XID_W-1:0] pin_xid [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      int local_time;
      local_time = stream_time - stream_offset[s];
      pin_shown[s] = streams_on && local_time >= 0 && (local_time % CROSSING_CYCLES) < WORD_PHASES;
      pin_xid[s] = (local_time >= 0) ? add_xid(stream_base, local_time / CROSSING_CYCLES) : stream_base;
    end
  end

  always @(posedge clk) begin
    if (streams_on) begin
      stream_time <= stream_time + 1;
    end
  end

  always_comb begin
    int phase;
    phase = (stream_time - stream_offset[0]) % CROSSING_CYCLES;
    cone_n_valid = pin_shown[0] ? '1 : '0;
    cone_n_last = pin_shown[0] && phase == WORD_PHASES - 1;
    cone_n_xid = pin_xid[0];
    for (int lane = 0; lane < EDGE_LANES; lane++) begin
      cone_n_index[lane*INDEX_W +: INDEX_W] = INDEX_W'(phase);
      cone_n_cells[lane*LANE_CELLS_W +: LANE_CELLS_W] = {16{CELL_W'(lane * 97 + phase)}};
    end
    phase = (stream_time - stream_offset[1]) % CROSSING_CYCLES;
    cone_s_valid = pin_shown[1] ? '1 : '0;
    cone_s_last = pin_shown[1] && phase == WORD_PHASES - 1;
    cone_s_xid = pin_xid[1];
    for (int lane = 0; lane < EDGE_LANES; lane++) begin
      cone_s_index[lane*INDEX_W +: INDEX_W] = INDEX_W'(phase);
      cone_s_cells[lane*LANE_CELLS_W +: LANE_CELLS_W] = {16{CELL_W'(lane * 89 + phase)}};
    end
    phase = (stream_time - stream_offset[2]) % CROSSING_CYCLES;
    trk_valid = pin_shown[2] ? '1 : '0;
    trk_last = pin_shown[2] && phase == WORD_PHASES - 1;
    trk_xid = pin_xid[2];
    for (int lane = 0; lane < TRACK_LANES; lane++) begin
      trk_index[lane*INDEX_W +: INDEX_W] = INDEX_W'(phase);
      trk_count[lane*TRACK_W +: TRACK_W] = TRACK_W'(lane + phase);
    end
  end

  // Newest crossing shown on the pins, with a short history for the start and commit checks
  localparam int HISTORY = 16;
  logic [XID_W-1:0] pin_latest [3];
  logic [2:0] pin_seen;
  logic [XID_W-1:0] newest_history [HISTORY];
  bit watch_clear;

  function automatic logic [XID_W-1:0] newest_of_pins();
    logic [XID_W-1:0] newest;
    newest = pin_latest[0];
    for (int s = 1; s < 3; s++) begin
      if (pin_seen[s] && (!pin_seen[0] || xid_before(newest, pin_latest[s]))) begin
        newest = pin_latest[s];
      end
    end
    return newest;
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (watch_clear) begin
        pin_seen[s] <= 1'b0;
      end else if (pin_shown[s]) begin
        pin_seen[s] <= 1'b1;
        pin_latest[s] <= pin_xid[s];
      end
    end
    for (int i = HISTORY - 1; i > 0; i--) begin
      newest_history[i] <= newest_history[i-1];
    end
    newest_history[0] <= newest_of_pins();
  end

  // True when xid is the newest crossing on the pins plus 14 at one of the last few cycles
  function automatic bit near_newest_commit(input logic [XID_W-1:0] xid, input int depth);
    for (int i = 0; i < depth; i++) begin
      if (xid == add_xid(newest_history[i], COMMIT_AHEAD)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The same, against a copy of the history taken when a write was answered
  logic [XID_W-1:0] saved_history [HISTORY];

  function automatic bit near_saved_commit(input logic [XID_W-1:0] xid);
    for (int i = 0; i < HISTORY; i++) begin
      if (xid == add_xid(saved_history[i], COMMIT_AHEAD)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // History at the cycle the engine started
  logic [XID_W-1:0] start_history [HISTORY];
  logic started_before;

  always @(posedge clk) begin
    started_before <= dut.started;
    if (dut.started && !started_before) begin
      start_history <= newest_history;
    end
  end

  function automatic bit near_start_plus_two(input logic [XID_W-1:0] xid);
    for (int i = 0; i < 6; i++) begin
      if (xid == add_xid(start_history[i], 2)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Configuration bus, as column 0 sees it; every column must carry the same words
  typedef struct packed {
    logic [CFG_ADDR_W-1:0] addr;
    logic [CFG_DATA_W-1:0] data;
  } cfg_word_t;

  cfg_word_t cfg_log [$];
  int start_messages [TILES];

  always @(posedge clk) begin
    if (dut.column_cfg_valid[0]) begin
      cfg_log.push_back({dut.column_cfg_addr[0 +: CFG_ADDR_W], dut.column_cfg_data[0 +: CFG_DATA_W]});
    end
    for (int column = 1; column < TILES / 2; column++) begin
      if (dut.column_cfg_valid[column] !== dut.column_cfg_valid[0]
          || (dut.column_cfg_valid[0] && (dut.column_cfg_addr[column*CFG_ADDR_W +: CFG_ADDR_W] !== dut.column_cfg_addr[0 +: CFG_ADDR_W]
          || dut.column_cfg_data[column*CFG_DATA_W +: CFG_DATA_W] !== dut.column_cfg_data[0 +: CFG_DATA_W]))) begin
        check(1'b0, $sformatf("configuration column %0d differs from column 0", column));
      end
    end
  end

  // Merger messages
  logic [XID_W-1:0] merger_start_xid [$];
  logic [XID_W+SETS*10-1:0] merger_mult [$];

  always @(posedge clk) begin
    if (dut.u_output.start_valid) begin
      merger_start_xid.push_back(dut.u_output.start_xid);
    end
    if (dut.u_output.mult_apply_valid) begin
      merger_mult.push_back({dut.u_output.mult_apply_xid, dut.u_output.mult_image});
    end
  end

  // Tile monitors. Each start or apply message must reach a tile before any word or marker of
  // its crossing, and no later configuration word may reach the tile before both of its streams
  // have shown that crossing. The one exception is a commit behind the start message, which
  // goes out before F has reached the tile and applies from F or a later crossing. The tiles are promised MARGIN cycles between both
  // streams of a crossing reaching the tile port and the next configuration word.
  localparam int MARGIN = 8;
  int smallest_margin = 1000;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_monitor
    localparam int COLUMN = tile % (TILES / 2);
    logic cone_seen;
    logic track_seen;
    logic [XID_W-1:0] cone_latest;
    logic [XID_W-1:0] track_latest;
    logic message_open;
    logic message_start;
    logic early_words;
    logic [XID_W-1:0] message_xid;
    int reached_cycle;
    logic cone_shows;
    logic track_shows;
    logic [CFG_ADDR_W-1:0] addr;
    logic [XID_W-1:0] data_xid;

    assign cone_shows = (|dut.tile_cone_valid[tile]) | dut.tile_cone_last[tile];
    assign track_shows = (|dut.tile_trk_valid[tile]) | dut.tile_trk_last[tile];
    assign addr = dut.column_cfg_addr[COLUMN*CFG_ADDR_W +: CFG_ADDR_W];
    assign data_xid = dut.column_cfg_data[COLUMN*CFG_DATA_W +: XID_W];

    function automatic bit reached(input logic seen, input logic [XID_W-1:0] latest, input logic [XID_W-1:0] target);
      return seen && !xid_before(latest, target);
    endfunction

    always @(posedge clk) begin
      if (!dut.column_rst_n[COLUMN]) begin
        cone_seen <= 1'b0;
        track_seen <= 1'b0;
        message_open <= 1'b0;
        message_start <= 1'b0;
        early_words <= 1'b0;
        reached_cycle <= -1;
      end else begin
        if (cone_shows) begin
          cone_seen <= 1'b1;
          cone_latest <= dut.tile_cone_xid[tile];
        end
        if (track_shows) begin
          track_seen <= 1'b1;
          track_latest <= dut.tile_trk_xid[tile];
        end
        if (message_open && reached_cycle < 0 && reached(cone_seen, cone_latest, message_xid)
            && reached(track_seen, track_latest, message_xid)) begin
          reached_cycle <= cycle;
        end
        if (message_open && cone_shows && dut.tile_cone_xid[tile] == message_xid && !cone_seen) begin
          check(1'b0, $sformatf("tile %0d cone stream shows nothing before crossing %0d", tile, message_xid));
        end

        if (dut.column_cfg_valid[COLUMN]) begin
          if (message_open && reached_cycle < 0 && message_start && addr < CFG_APPLY) begin
            early_words <= 1'b1;
          end else if (message_open && reached_cycle < 0 && (message_start || early_words) && addr == CFG_APPLY) begin
            check(!xid_before(data_xid, message_xid), $sformatf("tile %0d: early commit applies from %0d, before F = %0d",
                                                                tile, data_xid, message_xid));
            early_words <= 1'b0;
          end else if (message_open) begin
            check(reached_cycle >= 0 && cycle - reached_cycle >= MARGIN,
                  $sformatf("tile %0d: configuration word %0d less than %0d cycles after crossing %0d reached the tile",
                            tile, addr, MARGIN, message_xid));
            if (reached_cycle >= 0 && cycle - reached_cycle < smallest_margin) begin
              smallest_margin = cycle - reached_cycle;
            end
          end
          if (addr == CFG_START) begin
            start_messages[tile]++;
          end
          if (addr == CFG_START || addr == CFG_APPLY) begin
            check(!(cone_shows && !xid_before(dut.tile_cone_xid[tile], data_xid)) && !reached(cone_seen, cone_latest, data_xid),
                  $sformatf("tile %0d: cone words of crossing %0d came before its message", tile, data_xid));
            check(!(track_shows && !xid_before(dut.tile_trk_xid[tile], data_xid)) && !reached(track_seen, track_latest, data_xid),
                  $sformatf("tile %0d: track words of crossing %0d came before its message", tile, data_xid));
            message_open <= 1'b1;
            message_start <= addr == CFG_START;
            message_xid <= data_xid;
            if (!(message_open && reached_cycle < 0 && data_xid == message_xid)) begin
              reached_cycle <= -1;
            end
          end
        end
      end
    end
  end

  // Ports stay closed until every tile's rst_n port has been high for TILE_RESET_CYCLES, the
  // tile's own port register and two stages of its reset tree.
  localparam int TILE_RESET_CYCLES = 3;
  int tiles_released_cycle = -1;

  always @(posedge clk) begin
    if (!(&dut.column_rst_n)) begin
      tiles_released_cycle <= -1;
    end else if (tiles_released_cycle < 0) begin
      tiles_released_cycle <= cycle;
    end
    if ((s_axi_awready || s_axi_arready || dut.output_port_enable)
        && (tiles_released_cycle < 0 || cycle - tiles_released_cycle < TILE_RESET_CYCLES)) begin
      check(1'b0, "port open before the reset has left every tile");
    end
  end

  // The AXI handshake outputs change only at a rising edge of axi_aclk, resets included
  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
    if ($time > 20 && $time % 20 != 5) begin
      check(1'b0, "AXI handshake output changed between edges of axi_aclk");
    end
  end

  // AXI4-Lite master
  task automatic axi_before_edge();
    @(negedge axi_aclk);
    #9;
  endtask

  task automatic axi_after_edge();
    @(posedge axi_aclk);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int address_delay = 0, input int data_delay = 0,
                           input int response_delay = 0);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int count;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    axi_after_edge();
    while (!(address_done && data_done)) begin
      if (!address_done && count == address_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
      end
      if (!data_done && count == data_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      axi_before_edge();
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      axi_after_edge();
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      count++;
      if (count > TIMEOUT) begin
        check(1'b0, $sformatf("write of 0x%03h not taken", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
    count = 0;
    repeat (response_delay) axi_after_edge();
    s_axi_bready = 1'b1;
    forever begin
      axi_before_edge();
      if (s_axi_bvalid) begin
        resp = s_axi_bresp;
        axi_after_edge();
        s_axi_bready = 1'b0;
        return;
      end
      axi_after_edge();
      count++;
      if (count > TIMEOUT) begin
        check(1'b0, $sformatf("no write response for 0x%03h", addr));
        s_axi_bready = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int address_delay = 0, input int response_delay = 0);
    int count;
    bit address_now;
    count = 0;
    axi_after_edge();
    repeat (address_delay) axi_after_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    forever begin
      axi_before_edge();
      address_now = s_axi_arready;
      axi_after_edge();
      if (address_now) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      count++;
      if (count > TIMEOUT) begin
        check(1'b0, $sformatf("read of 0x%03h not taken", addr));
        s_axi_arvalid = 1'b0;
        data = 'x;
        resp = 2'bxx;
        return;
      end
    end
    count = 0;
    repeat (response_delay) axi_after_edge();
    s_axi_rready = 1'b1;
    forever begin
      axi_before_edge();
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        axi_after_edge();
        s_axi_rready = 1'b0;
        return;
      end
      axi_after_edge();
      count++;
      if (count > TIMEOUT) begin
        check(1'b0, $sformatf("no read data for 0x%03h", addr));
        s_axi_rready = 1'b0;
        data = 'x;
        resp = 2'bxx;
        return;
      end
    end
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strobe, resp);
    check(resp === OKAY, $sformatf("write of 0x%03h answered %b", addr, resp));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(data === expected && resp === expected_resp,
          $sformatf("read of 0x%03h gave 0x%08h %b, expected 0x%08h %b", addr, data, resp, expected, expected_resp));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(resp === OKAY, $sformatf("read of 0x%03h answered %b", addr, resp));
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Settings model: the written values and the image that the last commit sent
  logic [31:0] written [10];

  function automatic logic [31:0] setting_mask(input int index);
    if (index == 0) begin
      return 32'h03FF_FFFF;
    end else if (index == 1) begin
      return 32'h0000_00FF;
    end else if (index < 6) begin
      return 32'hFFFF_FFFF;
    end
    return 32'h0000_03FF;
  endfunction

  function automatic logic [11:0] setting_addr(input int index);
    if (index == 0) begin
      return QUALIFIER_ADDR;
    end else if (index == 1) begin
      return LATE_TIME_ADDR;
    end else if (index < 6) begin
      return SET_ADDR + 12'(4 * (index - 2));
    end
    return MULT_ADDR + 12'(4 * (index - 6));
  endfunction

  task automatic reset_model();
    written[0] = QUALIFIER_RESET;
    written[1] = 32'd0;
    for (int i = 2; i < 6; i++) begin
      written[i] = 32'd0;
    end
    for (int i = 6; i < 10; i++) begin
      written[i] = 32'd1;
    end
  endtask

  task automatic write_setting(input int index, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] byte_mask;
    write_ok(setting_addr(index), data, strobe);
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    written[index] = ((written[index] & ~byte_mask) | (data & byte_mask)) & setting_mask(index);
  endtask

  task automatic check_settings(input string when);
    for (int i = 0; i < 10; i++) begin
      logic [31:0] data;
      read_value(setting_addr(i), data);
      check(data === written[i], $sformatf("%s: setting 0x%03h reads 0x%08h, expected 0x%08h", when,
                                           setting_addr(i), data, written[i]));
    end
  endtask

  // Commit checks: the broadcast carries the written image, then the apply message with C,
  // and the merger gets the multiplicities with the same C.
  task automatic check_commit_broadcast(input logic [XID_W-1:0] apply_xid, input logic [31:0] image [10]);
    logic [SETS*10-1:0] mult_expected;
    check(cfg_log.size() == 7, $sformatf("commit sent %0d words, expected 7", cfg_log.size()));
    for (int w = 0; w < 6 && w < cfg_log.size(); w++) begin
      check(cfg_log[w].addr == CFG_ADDR_W'(w) && cfg_log[w].data === image[w],
            $sformatf("commit word %0d: address %0d data 0x%08h, expected 0x%08h", w, cfg_log[w].addr,
                      cfg_log[w].data, image[w]));
    end
    if (cfg_log.size() == 7) begin
      check(cfg_log[6].addr == CFG_APPLY && cfg_log[6].data === CFG_DATA_W'(apply_xid),
            $sformatf("apply message %0d 0x%08h, expected crossing %0d", cfg_log[6].addr, cfg_log[6].data, apply_xid));
    end
    for (int k = 0; k < SETS; k++) begin
      mult_expected[k*10 +: 10] = image[6+k][9:0];
    end
    check(merger_mult.size() == 1, $sformatf("merger got %0d multiplicity messages", merger_mult.size()));
    if (merger_mult.size() == 1) begin
      check(merger_mult[0] === {apply_xid, mult_expected}, "multiplicity message to the merger");
    end
    cfg_log.delete();
    merger_mult.delete();
  endtask

  task automatic wait_not_pending(output int cycles);
    logic [31:0] status;
    cycles = 0;
    do begin
      read_value(STATUS_ADDR, status);
      cycles++;
    end while (status[13] && cycles < HELD_LIMIT);
    check(!status[13], "commit still pending");
  endtask

  // Error counters through the merger's closed-crossing outputs, which are forced to these
  logic drive_valid = 1'b0;
  logic [XID_W-1:0] drive_xid = '0;
  logic [2:0] drive_missing = '0;
  logic [10:0] drive_cones = '0;
  logic [10:0] drive_tracks = '0;
  logic [10:0] drive_stale = '0;

  task automatic force_closed();
    force dut.closed_valid = drive_valid;
    force dut.closed_xid = drive_xid;
    force dut.closed_missing_north = drive_missing[0];
    force dut.closed_missing_south = drive_missing[1];
    force dut.closed_missing_track = drive_missing[2];
    force dut.closed_unmatched_cones = drive_cones;
    force dut.closed_unmatched_tracks = drive_tracks;
    force dut.closed_stale = drive_stale;
  endtask

  task automatic release_closed();
    release dut.closed_valid;
    release dut.closed_xid;
    release dut.closed_missing_north;
    release dut.closed_missing_south;
    release dut.closed_missing_track;
    release dut.closed_unmatched_cones;
    release dut.closed_unmatched_tracks;
    release dut.closed_stale;
  endtask

  task automatic drive_closed(input logic [XID_W-1:0] xid, input logic [2:0] missing, input logic [10:0] cones,
                              input logic [10:0] tracks, input logic [10:0] stale);
    drive_valid = 1'b1;
    drive_xid = xid;
    drive_missing = missing;
    drive_cones = cones;
    drive_tracks = tracks;
    drive_stale = stale;
    @(posedge clk);
    #1;
    drive_valid = 1'b0;
  endtask

  task automatic closed_event(input logic [XID_W-1:0] xid, input logic [2:0] missing, input logic [10:0] cones,
                              input logic [10:0] tracks, input logic [10:0] stale);
    @(posedge clk);
    #1;
    drive_closed(xid, missing, cones, tracks, stale);
  endtask

  task automatic expect_counters(input logic [31:0] expected [6], input string when);
    for (int k = 0; k < 6; k++) begin
      expect_read(COUNTER_ADDR + 12'(4 * k), expected[k]);
    end
    $display("  counters checked: %s", when);
  endtask

  // Start after a reset: F is the newest crossing on the pins plus two, every tile and the
  // merger get it once, and STATUS shows it.
  task automatic check_start(input string when, output logic [XID_W-1:0] first);
    logic [31:0] status;
    int count;
    count = 0;
    do begin
      wait_clk(1);
      count++;
    end while (!dut.started && count < 200);
    check(dut.started, $sformatf("%s: engine did not start", when));
    first = dut.first_xid;
    wait_clk(2);
    check(near_start_plus_two(first), $sformatf("%s: F = %0d, newest on the pins %0d", when, first, start_history[0]));
    wait_clk(2);
    check(merger_start_xid.size() == 1 && merger_start_xid[0] == first, $sformatf("%s: merger start message", when));
    for (int tile = 0; tile < TILES; tile++) begin
      check(start_messages[tile] == 1, $sformatf("%s: tile %0d got %0d start messages", when, tile, start_messages[tile]));
    end
    check(cfg_log.size() >= 1 && cfg_log[0].addr == CFG_START && cfg_log[0].data == CFG_DATA_W'(first),
          $sformatf("%s: start message on the bus", when));
    if (cfg_log.size() >= 1) begin
      void'(cfg_log.pop_front());
    end
    merger_start_xid.delete();
    read_value(STATUS_ADDR, status);
    check(status[11:0] == first && status[12], $sformatf("%s: STATUS 0x%08h after start at %0d", when, status, first));
    $display("  %s: started at crossing %0d", when, first);
  endtask

  // Tests
  logic [31:0] image [10];
  logic [31:0] counters [6];
  logic [31:0] data;
  logic [31:0] status;
  logic [1:0] resp;
  logic [1:0] resp_read;
  logic [XID_W-1:0] first_xid;
  logic [XID_W-1:0] apply_xid;
  logic [XID_W-1:0] expected_newest;
  int write_cycle;
  int response_cycle;
  int release_cycle;
  int wait_cycles;
  int open_cycles;

  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    l1a_valid = 1'b0;
    l1a_xid = '0;
    ro_ready = 1'b0;
    watch_clear = 1'b1;
    reset_model();

    // Power-up reset with the streams already running
    $display("power-up reset");
    streams_on = 1'b1;
    wait_clk(20);
    check(!s_axi_awready && !s_axi_arready && !dut.output_port_enable, "ports open during reset");

    // Release both resets, with a read offered in the first cycle after
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    watch_clear = 1'b0;
    release_cycle = cycle;
    fork
      expect_read(ID_ADDR, 32'h444A5401);
      begin
        while (!dut.output_port_enable) begin
          @(posedge clk);
          check(!s_axi_awready && !s_axi_arready || dut.axi_core_open, "address accepted before the tiles left reset");
        end
        open_cycles = cycle - release_cycle;
      end
    join
    $display("  ports open %0d cycles after rst_n rises", open_cycles);
    check_start("power-up", first_xid);

    // Reset values
    $display("reset values");
    expect_read(ID_ADDR, 32'h444A5401);
    expect_read(COMMIT_ADDR, 32'd0);
    expect_read(NEWEST_ADDR, 32'd0);
    check_settings("reset");
    for (int k = 0; k < 6; k++) begin
      expect_read(COUNTER_ADDR + 12'(4 * k), 32'd0);
    end
    expect_read(12'h018, 32'd0, SLVERR);
    expect_read(12'h040, 32'd0, SLVERR);
    expect_read(12'h098, 32'd0, SLVERR);
    expect_read(12'hFFC, 32'd0, SLVERR);
    expect_read(12'h013, QUALIFIER_RESET);

    // Read-write registers, byte strobes and errors
    $display("registers");
    for (int i = 0; i < 10; i++) begin
      write_setting(i, 32'hA5C3_9617 ^ (32'h0101_0101 * i));
    end
    check_settings("full writes");
    write_setting(2, 32'd0);
    write_setting(2, 32'hFFFF_FFFF, 4'b0101);
    write_setting(3, 32'h1234_5678, 4'b1000);
    write_setting(0, 32'hFFFF_FFFF, 4'b0010);
    write_setting(6, 32'h0000_0000, 4'b0001);
    write_setting(7, 32'hFFFF_FFFF, 4'b0000);
    check_settings("byte strobes");
    axi_write(ID_ADDR, 32'h0, 4'hF, resp);
    check(resp === SLVERR, "write to ID not refused");
    axi_write(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, resp);
    check(resp === SLVERR, "write to STATUS not refused");
    axi_write(NEWEST_ADDR, 32'hFFFF_FFFF, 4'hF, resp);
    check(resp === SLVERR, "write to NEWEST not refused");
    axi_write(12'h100, 32'hFFFF_FFFF, 4'hF, resp);
    check(resp === SLVERR, "write to an unmapped address not refused");
    expect_read(ID_ADDR, 32'h444A5401);
    read_value(STATUS_ADDR, status);
    check(status[11:0] == first_xid && status[12] && !status[13], "STATUS changed by a refused write");
    expect_read(NEWEST_ADDR, 32'd0);
    check_settings("after refused writes");
    check(cfg_log.size() == 0, "settings reached the bus without a commit");

    // Write first: a write and a read of one register offered together
    $display("write before read");
    fork
      axi_write(SET_ADDR + 12'h8, 32'h0BAD_F00D, 4'hF, resp);
      expect_read(SET_ADDR + 12'h8, 32'h0BAD_F00D);
    join
    check(resp === OKAY, "write offered with a read");
    written[4] = 32'h0BAD_F00D;
    // Data before address, slow ready on the response, and a late data beat
    axi_write(SET_ADDR + 12'hC, 32'h1357_9BDF, 4'hF, resp, 3, 0, 2);
    check(resp === OKAY, "write with data first");
    written[5] = 32'h1357_9BDF;
    axi_write(LATE_TIME_ADDR, 32'h0000_00C3, 4'hF, resp, 0, 4, 0);
    check(resp === OKAY, "write with late data");
    written[1] = 32'h0000_00C3;
    fork
      expect_read(MULT_ADDR, written[6]);
      axi_write(MULT_ADDR + 12'h4, 32'h0000_0155, 4'hF, resp, 1, 1, 0);
    join
    written[7] = 32'h0000_0155;
    check_settings("mixed handshakes");

    // Commit in mid-crossing, away from crossing starts
    $display("commit");
    while (((stream_time - stream_offset[0]) % CROSSING_CYCLES) != 20) begin
      wait_clk(1);
    end
    image = written;
    expected_newest = newest_history[0];
    write_ok(COMMIT_ADDR, 32'd0);
    read_value(STATUS_ADDR, status);
    check(status[13], "commit not pending right after the write");
    apply_xid = status[27:16];
    check(apply_xid == add_xid(expected_newest, COMMIT_AHEAD), $sformatf("commit applies from %0d, newest on the pins %0d",
                                                             apply_xid, expected_newest));
    wait_not_pending(wait_cycles);
    check_commit_broadcast(apply_xid, image);
    $display("  commit applies from crossing %0d", apply_xid);

    // Second commit right behind the first: its response waits until C has started everywhere
    $display("second commit");
    write_setting(8, 32'h0000_0007);
    image = written;
    write_ok(COMMIT_ADDR, 32'd0);
    read_value(STATUS_ADDR, status);
    apply_xid = status[27:16];
    write_setting(9, 32'h0000_0003);
    write_cycle = cycle;
    write_ok(COMMIT_ADDR, 32'd0);
    response_cycle = cycle;
    $display("  second commit answered after %0d cycles", response_cycle - write_cycle);
    check(response_cycle - write_cycle <= HELD_LIMIT, $sformatf("second commit waited more than %0d cycles", HELD_LIMIT));
    check(response_cycle - write_cycle >= 10, "second commit was not held");
    check(cfg_log.size() >= 7, "first of two commits not sent");
    if (cfg_log.size() >= 7) begin
      for (int w = 0; w < 6; w++) begin
        check(cfg_log[w].data === image[w], $sformatf("first of two commits, word %0d", w));
      end
      check(cfg_log[6].addr == CFG_APPLY && cfg_log[6].data == CFG_DATA_W'(apply_xid), "first of two commits, apply");
      for (int w = 0; w < 7; w++) begin
        void'(cfg_log.pop_front());
      end
      void'(merger_mult.pop_front());
    end
    image = written;
    read_value(STATUS_ADDR, status);
    check(xid_before(apply_xid, status[27:16]), "second commit applies no later than the first");
    apply_xid = status[27:16];
    wait_not_pending(wait_cycles);
    check_commit_broadcast(apply_xid, image);

    // Commits at every phase of a crossing, checked against the tile monitors
    $display("commits across a crossing");
    for (int phase = 0; phase < CROSSING_CYCLES; phase += 3) begin
      while (((stream_time - stream_offset[0]) % CROSSING_CYCLES) != phase) begin
        wait_clk(1);
      end
      write_setting(2, 32'h8000_0000 | phase);
      image = written;
      write_ok(COMMIT_ADDR, 32'd0);
      saved_history = newest_history;
      read_value(STATUS_ADDR, status);
      apply_xid = status[27:16];
      check(near_saved_commit(apply_xid), $sformatf("phase %0d: commit applies from %0d, newest on the pins %0d",
                                                      phase, apply_xid, saved_history[0]));
      wait_not_pending(wait_cycles);
      check_commit_broadcast(apply_xid, image);
    end

    // Error counters and NEWEST
    $display("error counters");
    force_closed();
    counters = '{default: 32'd0};
    closed_event(12'd100, 3'b001, 11'd5, 11'd0, 11'd2);
    closed_event(12'd101, 3'b110, 11'd2047, 11'd9, 11'd0);
    counters = '{32'd1, 32'd1, 32'd1, 32'd2052, 32'd9, 32'd2};
    wait_clk(4);
    expect_counters(counters, "two events");
    expect_read(NEWEST_ADDR, 32'd101);

    // A clear and an event in the same cycle leave the event's count
    fork
      write_ok(COUNTER_ADDR + 12'hC, 32'd0);
      begin
        while (!(dut.u_registers.take && dut.request_write && dut.request_word == 10'h023)) begin
          @(posedge clk);
          #1;
        end
        drive_closed(12'd102, 3'b000, 11'd7, 11'd1, 11'd0);
      end
    join
    counters[3] = 32'd7;
    counters[4] = 32'd10;
    wait_clk(4);
    expect_counters(counters, "clear with an event");

    // Clear without an event, and a write of any value clears
    write_ok(COUNTER_ADDR + 12'h10, 32'h1234_5678, 4'h0);
    counters[4] = 32'd0;
    expect_counters(counters, "clear");

    // Saturation
    force dut.u_registers.g_counter[5].count_q = 32'hFFFF_FFF0;
    wait_clk(1);
    release dut.u_registers.g_counter[5].count_q;
    closed_event(12'd103, 3'b000, 11'd0, 11'd0, 11'd15);
    wait_clk(3);
    counters[5] = 32'hFFFF_FFFF;
    expect_counters(counters, "one below saturation");
    closed_event(12'd104, 3'b000, 11'd0, 11'd0, 11'd2047);
    wait_clk(3);
    expect_counters(counters, "saturated");
    expect_read(NEWEST_ADDR, 32'd104);
    release_closed();

    // AXI reset alone, in mid-write: the address was taken and the data not, so the write is lost
    $display("AXI reset alone");
    read_value(STATUS_ADDR, status);
    fork
      axi_write(SET_ADDR, 32'hDEAD_BEEF, 4'hF, resp, 0, 30, 0);
      begin
        repeat (4) axi_after_edge();
        check(!s_axi_awvalid, "address not taken before the AXI reset");
        @(negedge clk);
        #2;
        axi_aresetn = 1'b0;
        @(posedge axi_aclk);
        #1;
        check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
              "AXI outputs not low after the first edge of the AXI reset");
        repeat (6) begin
          @(posedge axi_aclk);
          #1;
          check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
                "AXI outputs during the AXI reset");
        end
        @(negedge clk);
        axi_aresetn = 1'b1;
      end
    join_any
    disable fork;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    // An access in the first cycle after the AXI reset
    expect_read(STATUS_ADDR, status);
    check_settings("after the AXI reset");
    expect_counters(counters, "after the AXI reset");
    check(cfg_log.size() == 0 && start_messages[0] == 1, "AXI reset disturbed the engine");

    // AXI reset while a second commit is held: the held commit still takes effect
    $display("AXI reset during a held commit");
    write_setting(2, 32'h8000_1111);
    write_ok(COMMIT_ADDR, 32'd0);
    write_setting(3, 32'h8000_2222);
    image = written;
    fork
      axi_write(COMMIT_ADDR, 32'd0, 4'hF, resp);
      begin
        wait_clk(8);
        check(dut.u_sequencer.hold_q, "second commit not held");
        @(negedge clk);
        axi_aresetn = 1'b0;
        wait_clk(8);
        @(negedge clk);
        axi_aresetn = 1'b1;
      end
    join_any
    disable fork;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    wait_not_pending(wait_cycles);
    check(cfg_log.size() == 14, $sformatf("held commit after the AXI reset: %0d words", cfg_log.size()));
    if (cfg_log.size() == 14) begin
      for (int w = 0; w < 7; w++) begin
        void'(cfg_log.pop_front());
      end
      void'(merger_mult.pop_front());
      read_value(STATUS_ADDR, status);
      check_commit_broadcast(status[27:16], image);
    end
    cfg_log.delete();
    merger_mult.delete();

    // Core reset alone in mid-traffic, with a read under way
    $display("core reset alone");
    for (int tile = 0; tile < TILES; tile++) begin
      start_messages[tile] = 0;
    end
    fork
      begin
        axi_read(COUNTER_ADDR + 12'h14, data, resp_read, 0, 6);
      end
      begin
        wait_clk(8);
        #2;
        rst_n = 1'b0;
        streams_on = 1'b0;
        watch_clear = 1'b1;
        #1;
        check(!dut.output_port_enable, "output ports not closed at once on the core reset");
        // The AXI address channels close at the next edge of axi_aclk
        @(posedge axi_aclk);
        #1;
        repeat (8) begin
          check(!s_axi_awready && !s_axi_arready && !dut.output_port_enable, "ports open during the core reset");
          @(posedge clk);
          #1;
        end
      end
    join
    check(resp_read !== 2'bxx, "read under way at the core reset did not finish");
    // A write offered in the first cycle after the core reset ends
    reset_model();
    @(negedge clk);
    rst_n = 1'b1;
    watch_clear = 1'b0;
    release_cycle = cycle;
    fork
      begin
        write_setting(4, 32'hCAFE_0001);
        check(cycle - release_cycle >= open_cycles, "write taken before the ports opened");
      end
      begin
        while (!dut.axi_core_open) begin
          check(!s_axi_awready && !s_axi_arready, "address channel open before the tiles left reset");
          @(posedge clk);
          #1;
        end
      end
    join
    // A commit before the start applies from F, after the start message. The streams pause
    // over the reset, so the commit comes before any stream shows a crossing.
    image = written;
    write_ok(COMMIT_ADDR, 32'd0);
    check(!dut.started, "engine started before the streams resumed");
    streams_on = 1'b1;
    check_start("core reset", first_xid);
    wait_not_pending(wait_cycles);
    read_value(STATUS_ADDR, status);
    check(status[27:16] == first_xid, $sformatf("commit before the start applies from %0d, F is %0d", status[27:16], first_xid));
    check_commit_broadcast(first_xid, image);
    counters = '{default: 32'd0};
    expect_counters(counters, "after the core reset");
    expect_read(NEWEST_ADDR, 32'd0);
    check_settings("after the core reset");

    // Core reset and AXI reset together, released on different cycles
    $display("both resets");
    for (int tile = 0; tile < TILES; tile++) begin
      start_messages[tile] = 0;
    end
    @(negedge clk);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    watch_clear = 1'b1;
    wait_clk(6);
    @(negedge clk);
    axi_aresetn = 1'b1;
    wait_clk(3);
    @(negedge clk);
    rst_n = 1'b1;
    watch_clear = 1'b0;
    reset_model();
    check_settings("after both resets");
    check_start("both resets", first_xid);

    // Core reset between a write's address and its data, after a refused read: the request
    // reaches the registers in reset, so it is answered OKAY and changes nothing
    $display("write data during the core reset");
    for (int tile = 0; tile < TILES; tile++) begin
      start_messages[tile] = 0;
    end
    expect_read(12'hFFC, 32'd0, SLVERR);
    fork
      axi_write(QUALIFIER_ADDR, 32'h0000_0155, 4'hF, resp, 0, 5);
      begin
        @(posedge axi_aclk iff (s_axi_awvalid && s_axi_awready));
        #1;
        rst_n = 1'b0;
        watch_clear = 1'b1;
        @(posedge axi_aclk iff (s_axi_wvalid && s_axi_wready));
        wait_clk(10);
        @(negedge clk);
        rst_n = 1'b1;
        watch_clear = 1'b0;
      end
    join
    check(resp === OKAY, $sformatf("write with its data in the core reset answered %b", resp));
    reset_model();
    check_settings("after the write in the core reset");
    check_start("write in the core reset", first_xid);

    // Core reset in the cycle in which the slave offers a read's address. The address is taken
    // at the edge that ends that cycle and reaches the registers in reset, so it reads 0.
    $display("read offered as the core reset comes");
    for (int tile = 0; tile < TILES; tile++) begin
      start_messages[tile] = 0;
    end
    fork
      axi_read(ID_ADDR, data, resp_read);
      begin
        @(posedge s_axi_arready);
        #2;
        rst_n = 1'b0;
        watch_clear = 1'b1;
        wait_clk(12);
        @(negedge clk);
        rst_n = 1'b1;
        watch_clear = 1'b0;
      end
    join
    check(data === 32'd0 && resp_read === OKAY,
          $sformatf("read taken as the core reset came gave 0x%08h %b", data, resp_read));
    reset_model();
    check_start("read at the core reset", first_xid);
    expect_read(ID_ADDR, 32'h444A5401);

    wait_clk(50);
    $display("smallest margin between a crossing reaching a tile and the next configuration word: %0d cycles",
             smallest_margin);
    if (errors != 0) begin
      $fatal(1, "djt_top_regs_tb: %0d errors", errors);
    end
    $display("djt_top_regs_tb: PASS");
    $finish;
  end

  // Whole-run time-out
  initial begin
    #2_000_000;
    $fatal(1, "djt_top_regs_tb: time-out");
  end

endmodule
