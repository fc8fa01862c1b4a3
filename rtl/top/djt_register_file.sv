// Register file on clk and the core reset: the settings as written, the error counters and
// NEWEST, and the decode of the AXI slave's requests. A request acts in the first clk cycle of
// its level (see djt_axi_slave) and registers its reply there. Writes land one cycle later
// from registered selects, so that each register's clock gate is enabled straight from a
// register; the request's data and strobes are still held by the slave then. A request that
// arrives while the core is in reset acts on nothing and is answered OKAY with data 0.
module djt_register_file
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Requests from the AXI slave
  input  logic request,
  input  logic request_write,
  input  logic [9:0] request_word,
  input  logic [31:0] request_data,
  input  logic [3:0] request_strobe,
  output logic [31:0] reply_data,
  output logic reply_error,
  output logic reply_commit,

  // Settings as written, and the commit
  output logic [CFG_WORDS*CFG_DATA_W-1:0] tile_words,
  output logic [SETS*10-1:0] mult_settings,
  output logic commit,

  // Status from the configuration sequencer
  input  logic [XID_W-1:0] first_xid,
  input  logic started,
  input  logic pending,
  input  logic [XID_W-1:0] apply_xid,

  // Closed crossings from the merger
  input  logic closed_valid,
  input  logic [XID_W-1:0] closed_xid,
  input  logic closed_missing_north,
  input  logic closed_missing_south,
  input  logic closed_missing_track,
  input  logic [10:0] closed_unmatched_cones,
  input  logic [10:0] closed_unmatched_tracks,
  input  logic [10:0] closed_stale
);

  // Register map, in words (byte address 11:2)
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] COMMIT_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] NEWEST_WORD = 10'h003;
  localparam logic [9:0] QUALIFIER_WORD = 10'h004;
  localparam logic [9:0] LATE_TIME_WORD = 10'h005;
  localparam logic [9:0] SET_WORD = 10'h008;
  localparam logic [9:0] MULT_WORD = 10'h00C;
  localparam logic [9:0] COUNTER_WORD = 10'h020;

  localparam logic [31:0] ID_VALUE = 32'h444A5401;

  // QUALIFIER resets to threshold 0 and the full window -128 to 127 (window_high 8'h7F in
  // 25:18, window_low 8'h80 in 17:10), which passes every cell.
  localparam logic [31:0] QUALIFIER_RESET = 32'h01FE0000;

  // Settings: QUALIFIER, LATE_TIME, SET0 to SET3, MULT0 to MULT3
  localparam int SETTINGS = 2 + 2 * SETS;
  localparam int FIRST_SET = 2;
  localparam int FIRST_MULT = 2 + SETS;
  localparam int MULT_W = 10;

  // Error counters, in address order, in a decode of eight words
  localparam int COUNTERS = 6;
  localparam int COUNTER_SLOTS = 8;
  localparam int ADDEND_W = 11;

  function automatic int setting_width(input int index);
    if (index == 0) begin
      return 26;
    end else if (index == 1) begin
      return TIME_W;
    end else if (index < FIRST_MULT) begin
      return 32;
    end
    return MULT_W;
  endfunction

  function automatic logic [31:0] setting_reset(input int index);
    if (index == 0) begin
      return QUALIFIER_RESET;
    end else if (index >= FIRST_MULT) begin
      return 32'd1;
    end
    return 32'd0;
  endfunction

  logic request_seen_q;
  logic arrival;
  logic take;
  logic reset_open_q;
  logic [SETTINGS-1:0] setting_write_q;
  logic [COUNTERS-1:0] counter_clear_q;
  logic [31:0] setting_value [SETTINGS];
  logic [31:0] counter_value [COUNTER_SLOTS];

  logic [SETTINGS-1:0] setting_hit;
  logic [COUNTERS-1:0] counter_hit;
  logic mapped;
  logic writable;
  logic [31:0] read_value;
  logic [31:0] status_value;

  logic closed_event_q;
  logic count_open_q;
  logic closed_clk;
  logic newest_clk;
  logic reply_clk;
  logic [XID_W-1:0] closed_xid_q;
  logic [2:0] missing_q;
  logic [ADDEND_W-1:0] sum_q [3];
  logic [ADDEND_W-1:0] addend [COUNTERS];
  logic [XID_W-1:0] newest_q;

  // Request take, once for each request level
  always_ff @(posedge clk) begin
    request_seen_q <= request;
  end

  assign arrival = request & ~request_seen_q;
  assign take = arrival & rst_n;
  assign commit = take & request_write & (request_word == COMMIT_WORD);

  // Address decode
  assign status_value = {4'd0, apply_xid, 2'd0, pending, started, first_xid};

  always_comb begin
    setting_hit = '0;
    counter_hit = '0;
    mapped = 1'b1;
    writable = 1'b1;
    read_value = '0;

    if (request_word == ID_WORD) begin
      writable = 1'b0;
      read_value = ID_VALUE;
    end else if (request_word == COMMIT_WORD) begin
      read_value = '0;
    end else if (request_word == STATUS_WORD) begin
      writable = 1'b0;
      read_value = status_value;
    end else if (request_word == NEWEST_WORD) begin
      writable = 1'b0;
      read_value = {20'd0, newest_q};
    end else if (request_word == QUALIFIER_WORD) begin
      setting_hit[0] = 1'b1;
      read_value = setting_value[0];
    end else if (request_word == LATE_TIME_WORD) begin
      setting_hit[1] = 1'b1;
      read_value = setting_value[1];
    end else if (request_word[9:2] == SET_WORD[9:2]) begin
      setting_hit[FIRST_SET + int'(request_word[1:0])] = 1'b1;
      read_value = setting_value[FIRST_SET + int'(request_word[1:0])];
    end else if (request_word[9:2] == MULT_WORD[9:2]) begin
      setting_hit[FIRST_MULT + int'(request_word[1:0])] = 1'b1;
      read_value = setting_value[FIRST_MULT + int'(request_word[1:0])];
    end else if (request_word[9:3] == COUNTER_WORD[9:3] && request_word[2:0] < 3'(COUNTERS)) begin
      counter_hit[request_word[2:0]] = 1'b1;
      read_value = counter_value[request_word[2:0]];
    end else begin
      mapped = 1'b0;
      writable = 1'b0;
    end
  end

  // Reply, held until the next request
  djt_clock_gate u_reply_gate (
    .clk(clk),
    .enable(request),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (arrival) begin
      reply_data <= take ? read_value : 32'd0;
      reply_error <= take & (request_write ? ~writable : ~mapped);
      reply_commit <= take & request_write & (request_word == COMMIT_WORD);
    end
  end

  // Write selects, one cycle after the take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_write_q <= '0;
      counter_clear_q <= '0;
    end else begin
      setting_write_q <= (take & request_write) ? setting_hit : '0;
      counter_clear_q <= (take & request_write) ? counter_hit : '0;
    end
  end

  // Clock gates stay open through a reset, so that the synchronous resets act behind them.
  always_ff @(posedge clk) begin
    reset_open_q <= ~rst_n;
  end

  // Settings
  for (genvar index = 0; index < SETTINGS; index++) begin : g_setting
    localparam int WIDTH = setting_width(index);
    localparam logic [31:0] RESET_VALUE = setting_reset(index);

    logic setting_clk;
    logic [WIDTH-1:0] value_q;
    logic [WIDTH-1:0] merged;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(setting_write_q[index] | reset_open_q),
      .test_enable(scan_en),
      .gated_clk(setting_clk)
    );

    always_comb begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        merged[bit_index] = request_strobe[bit_index / 8] ? request_data[bit_index] : value_q[bit_index];
      end
    end

    always_ff @(posedge setting_clk) begin
      if (!rst_n) begin
        value_q <= RESET_VALUE[WIDTH-1:0];
      end else if (setting_write_q[index]) begin
        value_q <= merged;
      end
    end

    assign setting_value[index] = 32'(value_q);

    if (index < CFG_WORDS) begin : g_tile_word
      assign tile_words[index*CFG_DATA_W +: CFG_DATA_W] = 32'(value_q);
    end else begin : g_mult
      assign mult_settings[(index-FIRST_MULT)*MULT_W +: MULT_W] = value_q;
    end
  end

  // Closed crossings from the merger
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_event_q <= 1'b0;
    end else begin
      closed_event_q <= closed_valid;
    end
    count_open_q <= closed_valid | ~rst_n;
  end

  djt_clock_gate u_closed_gate (
    .clk(clk),
    .enable(closed_valid),
    .test_enable(scan_en),
    .gated_clk(closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    closed_xid_q <= closed_xid;
    missing_q <= {closed_missing_track, closed_missing_south, closed_missing_north};
    sum_q[0] <= closed_unmatched_cones;
    sum_q[1] <= closed_unmatched_tracks;
    sum_q[2] <= closed_stale;
  end

  assign addend[0] = ADDEND_W'(missing_q[0]);
  assign addend[1] = ADDEND_W'(missing_q[1]);
  assign addend[2] = ADDEND_W'(missing_q[2]);
  assign addend[3] = sum_q[0];
  assign addend[4] = sum_q[1];
  assign addend[5] = sum_q[2];

  // Newest crossing closed in every tile
  djt_clock_gate u_newest_gate (
    .clk(clk),
    .enable(count_open_q),
    .test_enable(scan_en),
    .gated_clk(newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    if (!rst_n) begin
      newest_q <= '0;
    end else if (closed_event_q) begin
      newest_q <= closed_xid_q;
    end
  end

  // Error counters, saturating. A clear and an event in the same cycle leave the event's count.
  // The addend only reaches the low 11 bits, so the upper bits take an increment, built beside
  // the low add, and the count saturates when that carry meets upper bits all ones.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;
    logic [31:0] count_q;
    logic [ADDEND_W:0] low_sum;
    logic [31-ADDEND_W:0] upper_next;
    logic upper_full;
    logic [31:0] sum;

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(count_open_q | counter_clear_q[index]),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    assign low_sum = {1'b0, count_q[ADDEND_W-1:0]} + {1'b0, addend[index]};
    assign upper_next = count_q[31:ADDEND_W] + (32-ADDEND_W)'(1);
    assign upper_full = &count_q[31:ADDEND_W];

    always_comb begin
      if (!low_sum[ADDEND_W]) begin
        sum = {count_q[31:ADDEND_W], low_sum[ADDEND_W-1:0]};
      end else if (upper_full) begin
        sum = 32'hFFFF_FFFF;
      end else begin
        sum = {upper_next, low_sum[ADDEND_W-1:0]};
      end
    end

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (counter_clear_q[index]) begin
        count_q <= closed_event_q ? 32'(addend[index]) : 32'd0;
      end else if (closed_event_q) begin
        count_q <= sum;
      end
    end

    assign counter_value[index] = count_q;
  end

  for (genvar index = COUNTERS; index < COUNTER_SLOTS; index++) begin : g_counter_slot
    assign counter_value[index] = 32'd0;
  end

endmodule
