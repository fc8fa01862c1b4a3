// Unit testbench of the output side: merger, trigger formatter, readout buffer and readout
module djt_output_tb;
  import djt_pkg::*;

  // Clock and cycle count. Inputs change at the falling edge; cycle n is the
  // time after rising edge n, and an input driven in cycle n is taken at edge n+1.
  logic clk = 1'b0;
  int cycle = 0;

  always begin
    #368 clk = 1'b1;
    #367 clk = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic rst_n;
  logic port_enable;
  logic [TILES-1:0] res_valid;
  logic [TILES-1:0] res_first;
  logic [TILES*RESULT_W-1:0] res_data;
  logic start_valid;
  logic [XID_W-1:0] start_xid;
  logic mult_apply_valid;
  logic [XID_W-1:0] mult_apply_xid;
  logic [SETS*10-1:0] mult_image;
  logic closed_valid;
  logic [XID_W-1:0] closed_xid;
  logic closed_missing_north;
  logic closed_missing_south;
  logic closed_missing_track;
  logic [10:0] closed_unmatched_cones;
  logic [10:0] closed_unmatched_tracks;
  logic [10:0] closed_stale;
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

  djt_output dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .port_enable(port_enable),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .start_valid(start_valid),
    .start_xid(start_xid),
    .mult_apply_valid(mult_apply_valid),
    .mult_apply_xid(mult_apply_xid),
    .mult_image(mult_image),
    .closed_valid(closed_valid),
    .closed_xid(closed_xid),
    .closed_missing_north(closed_missing_north),
    .closed_missing_south(closed_missing_south),
    .closed_missing_track(closed_missing_track),
    .closed_unmatched_cones(closed_unmatched_cones),
    .closed_unmatched_tracks(closed_unmatched_tracks),
    .closed_stale(closed_stale),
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

  // Tile result contents
  typedef struct packed {
    logic [TILE_SLOTS-1:0][SUM_W-1:0] sum;
    logic [TILE_SLOTS-1:0][INDEX_W-1:0] index;
    logic [TILE_SLOTS-1:0][TIME_W-1:0] median;
    logic [TILE_SLOTS-1:0][SETS-1:0] mask;
    logic [COUNT_W-1:0] candidates;
    logic [SETS-1:0][COUNT_W-1:0] set_count;
    logic [ERROR_COUNT_W-1:0] unmatched_cones;
    logic [ERROR_COUNT_W-1:0] unmatched_tracks;
    logic [ERROR_COUNT_W-1:0] stale;
    logic missing_cone;
    logic missing_track;
  } tile_result_t;

  typedef tile_result_t [TILES-1:0] crossing_t;

  // Expected crossing, in merge order
  typedef struct packed {
    logic [XID_W-1:0] xid;
    logic [31:0] last_first;
    logic [9:0] count;
    logic [SETS-1:0][9:0] set_count;
    logic [3:0] filled;
    logic [TOP_SLOTS-1:0][2:0] tiles;
    logic [TOP_SLOTS-1:0][CAND_W-1:0] body;
    logic [TILES*TILE_SLOTS*CAND_W-1:0] words;
    logic [2:0] missing;
    logic [2:0][10:0] errors;
  } expected_t;

  expected_t expected_records[$];
  expected_t expected_closed[$];

  // Scheduled result beats, keyed by cycle * TILES + tile
  typedef struct packed {
    logic first;
    logic [RESULT_W-1:0] data;
  } beat_t;

  beat_t schedule[int];

  int errors = 0;
  int records_seen = 0;
  int responses_seen = 0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Crossing arithmetic of the specification
  function automatic int wrap_distance(input int later, input int earlier);
    return (later - earlier + XID_WRAP) % XID_WRAP;
  endfunction

  function automatic bit comes_before(input int a, input int b);
    int distance;
    distance = wrap_distance(b, a);
    return distance != 0 && distance < XID_WRAP / 2;
  endfunction

  // Candidate word as the tile kept it
  function automatic logic [CAND_W-1:0] tile_word(input tile_result_t result, input int slot);
    if (result.sum[slot] == 0) begin
      return '0;
    end
    return {CAND_ENERGY_W'((int'(result.sum[slot]) + 1) >> 1), result.median[slot], result.index[slot], result.mask[slot]};
  endfunction

  // Result beats
  function automatic logic [RESULT_W-1:0] first_beat(input int xid, input tile_result_t result);
    logic [RESULT_W-1:0] beat;
    beat = '0;
    beat[RES0_XID_LSB +: XID_W] = XID_W'(xid);
    for (int s = 0; s < TILE_SLOTS; s++) begin
      beat[RES0_SLOT_LSB+s*RES0_SLOT_W +: SUM_W] = result.sum[s];
      beat[RES0_SLOT_LSB+s*RES0_SLOT_W+SUM_W +: INDEX_W] = result.index[s];
    end
    beat[RES0_CONE_MISSING_BIT] = result.missing_cone;
    beat[RES0_TRACK_MISSING_BIT] = result.missing_track;
    return beat;
  endfunction

  function automatic logic [RESULT_W-1:0] second_beat(input tile_result_t result);
    logic [RESULT_W-1:0] beat;
    beat = '0;
    for (int s = 0; s < TILE_SLOTS; s++) begin
      beat[RES1_TIME_LSB+s*TIME_W +: TIME_W] = result.median[s];
      beat[RES1_MASK_LSB+s*SETS +: SETS] = result.mask[s];
    end
    beat[RES1_CAND_COUNT_LSB +: COUNT_W] = result.candidates;
    for (int k = 0; k < SETS; k++) begin
      beat[RES1_SET_COUNT_LSB+k*COUNT_W +: COUNT_W] = result.set_count[k];
    end
    beat[RES1_UNMATCHED_CONES_LSB +: ERROR_COUNT_W] = result.unmatched_cones;
    beat[RES1_UNMATCHED_TRACKS_LSB +: ERROR_COUNT_W] = result.unmatched_tracks;
    beat[RES1_STALE_LSB +: ERROR_COUNT_W] = result.stale;
    return beat;
  endfunction

  // A tile's list: its candidates in rank order (sum down, then index up), then empty slots
  function automatic tile_result_t sort_tile(input tile_result_t result);
    tile_result_t sorted;
    sorted = result;
    for (int i = 0; i < TILE_SLOTS; i++) begin
      for (int j = 0; j < TILE_SLOTS - 1 - i; j++) begin
        logic swap;
        swap = (sorted.sum[j+1] > sorted.sum[j])
            || (sorted.sum[j+1] == sorted.sum[j] && sorted.sum[j] != 0 && sorted.index[j+1] < sorted.index[j]);
        if (swap) begin
          {sorted.sum[j], sorted.sum[j+1]} = {sorted.sum[j+1], sorted.sum[j]};
          {sorted.index[j], sorted.index[j+1]} = {sorted.index[j+1], sorted.index[j]};
          {sorted.median[j], sorted.median[j+1]} = {sorted.median[j+1], sorted.median[j]};
          {sorted.mask[j], sorted.mask[j+1]} = {sorted.mask[j+1], sorted.mask[j]};
        end
      end
    end
    return sorted;
  endfunction

  function automatic tile_result_t empty_tile();
    tile_result_t result;
    result = '0;
    return result;
  endfunction

  // Random tile list. With narrow set, sums come from a few values, so that ties are common.
  function automatic tile_result_t random_tile(input bit narrow);
    tile_result_t result;
    int filled;
    logic [CONES_PER_TILE-1:0] used;
    result = '0;
    used = '0;
    filled = $urandom_range(0, TILE_SLOTS);
    for (int s = 0; s < filled; s++) begin
      int index;
      do begin
        index = $urandom_range(0, CONES_PER_TILE - 1);
      end while (used[index]);
      used[index] = 1'b1;
      result.index[s] = INDEX_W'(index);
      result.sum[s] = narrow ? SUM_W'(400 + $urandom_range(0, 3)) : SUM_W'($urandom_range(1, 16368));
      result.median[s] = TIME_W'($urandom);
      result.mask[s] = SETS'($urandom_range(1, 15));
    end
    result.candidates = COUNT_W'(filled + $urandom_range(0, CONES_PER_TILE - filled));
    for (int k = 0; k < SETS; k++) begin
      result.set_count[k] = COUNT_W'($urandom_range(0, result.candidates));
    end
    result.unmatched_cones = ERROR_COUNT_W'($urandom);
    result.unmatched_tracks = ERROR_COUNT_W'($urandom);
    result.stale = ERROR_COUNT_W'($urandom);
    result.missing_cone = 1'($urandom);
    result.missing_track = 1'($urandom);
    return sort_tile(result);
  endfunction

  function automatic crossing_t random_crossing(input bit narrow);
    crossing_t crossing;
    for (int t = 0; t < TILES; t++) begin
      crossing[t] = random_tile(narrow);
    end
    return crossing;
  endfunction

  // Reference ranking over all tiles: sum down, then global index 68 * tile + index up
  function automatic expected_t expect_crossing(input int xid, input crossing_t crossing, input int last_first);
    expected_t result;
    int global_index [TILES*TILE_SLOTS];
    logic [SUM_W-1:0] sum [TILES*TILE_SLOTS];
    bit taken [TILES*TILE_SLOTS];
    int total;
    result = '0;
    result.xid = XID_W'(xid);
    result.last_first = 32'(last_first);
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < TILE_SLOTS; s++) begin
        sum[t*TILE_SLOTS+s] = crossing[t].sum[s];
        global_index[t*TILE_SLOTS+s] = CONES_PER_TILE * t + int'(crossing[t].index[s]);
        taken[t*TILE_SLOTS+s] = 1'b0;
        result.words[(t*TILE_SLOTS+s)*CAND_W +: CAND_W] = tile_word(crossing[t], s);
      end
      result.count += 10'(crossing[t].candidates);
      for (int k = 0; k < SETS; k++) begin
        result.set_count[k] += 10'(crossing[t].set_count[k]);
      end
      result.errors[0] += 11'(crossing[t].unmatched_cones);
      result.errors[1] += 11'(crossing[t].unmatched_tracks);
      result.errors[2] += 11'(crossing[t].stale);
    end
    result.missing = {crossing[0].missing_track, crossing[4].missing_cone, crossing[0].missing_cone};
    total = 0;
    for (int p = 0; p < TOP_SLOTS; p++) begin
      int best;
      best = -1;
      for (int c = 0; c < TILES * TILE_SLOTS; c++) begin
        if (!taken[c] && sum[c] != 0) begin
          if (best < 0 || sum[c] > sum[best] || (sum[c] == sum[best] && global_index[c] < global_index[best])) begin
            best = c;
          end
        end
      end
      if (best >= 0) begin
        taken[best] = 1'b1;
        total++;
        result.tiles[p] = 3'(best / TILE_SLOTS);
        result.body[p] = tile_word(crossing[best/TILE_SLOTS], best % TILE_SLOTS);
      end
    end
    result.filled = 4'(total);
    return result;
  endfunction

  task automatic put_beat(input int at, input int tile, input logic first, input logic [RESULT_W-1:0] data);
    int key;
    key = at * TILES + tile;
    if (schedule.exists(key)) begin
      fail($sformatf("testbench schedules two beats of tile %0d in cycle %0d", tile, at));
    end
    schedule[key] = {first, data};
  endtask

  // Schedule one crossing: tile t's first beat in cycle base + offset[t]. An empty crossing has
  // the empty flag in every tile's first beat.
  task automatic send_crossing(input int xid, input crossing_t crossing, input int base, input int offset [TILES],
                               input bit kept, input bit empty = 1'b0);
    int last;
    last = 0;
    for (int t = 0; t < TILES; t++) begin
      logic [RESULT_W-1:0] first;
      first = first_beat(xid, crossing[t]);
      first[RES0_EMPTY_BIT] = empty;
      put_beat(base + offset[t], t, 1'b1, first);
      put_beat(base + offset[t] + 1, t, 1'b0, second_beat(crossing[t]));
      if (base + offset[t] > last) begin
        last = base + offset[t];
      end
    end
    if (kept) begin
      expected_t entry;
      entry = expect_crossing(xid, crossing, last);
      expected_records.push_back(entry);
      expected_closed.push_back(entry);
    end
  endtask

  function automatic void same_offsets(output int offset [TILES], input int value);
    for (int t = 0; t < TILES; t++) begin
      offset[t] = value;
    end
  endfunction

  // Result driver
  always @(negedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      int key;
      key = cycle * TILES + t;
      if (schedule.exists(key)) begin
        res_valid[t] <= 1'b1;
        res_first[t] <= schedule[key].first;
        res_data[t*RESULT_W +: RESULT_W] <= schedule[key].data;
        schedule.delete(key);
      end else begin
        res_valid[t] <= 1'b0;
        res_first[t] <= 1'b0;
        res_data[t*RESULT_W +: RESULT_W] <= 'x;
      end
    end
  end

  // Multiplicities of the model: image in force and the waiting ones
  logic [SETS-1:0][9:0] model_multiplicity;
  logic [SETS-1:0][9:0] waiting_image[$];
  int waiting_apply[$];

  task automatic apply_multiplicity(input int xid, input logic [SETS-1:0][9:0] image);
    @(negedge clk);
    mult_apply_valid = 1'b1;
    mult_apply_xid = XID_W'(xid);
    mult_image = image;
    waiting_image.push_back(image);
    waiting_apply.push_back(xid);
    @(negedge clk);
    mult_apply_valid = 1'b0;
  endtask

  // Trigger monitor: five consecutive beats a record, in crossing order, header on time
  int beat_index = 0;
  logic [4:0][63:0] record_beats;
  int header_cycle = 0;
  int previous_go = -100;
  int previous_header = -100;
  int last_header_delay = 0;

  always @(posedge clk) begin
    if (port_enable !== 1'b1) begin
      beat_index = 0;
    end else if (trig_valid === 1'b1) begin
      if (beat_index == 0) begin
        header_cycle = cycle;
      end
      record_beats[beat_index] = trig_data;
      if (trig_last !== (beat_index == 4)) begin
        fail($sformatf("trig_last is %b on beat %0d", trig_last, beat_index));
      end
      beat_index++;
      if (beat_index == 5) begin
        beat_index = 0;
        check_record();
      end
    end else begin
      if (trig_valid !== 1'b0) begin
        fail("trig_valid is unknown");
      end
      if (beat_index != 0) begin
        fail($sformatf("record broken off after %0d beats", beat_index));
        beat_index = 0;
      end
    end
  end

  task automatic check_record();
    expected_t entry;
    logic [SETS-1:0] fire;
    logic [63:0] header;
    int go;
    int due;
    records_seen++;
    if (expected_records.size() == 0) begin
      fail($sformatf("record of crossing %0d not expected", record_beats[0][11:0]));
      return;
    end
    entry = expected_records.pop_front();

    // Multiplicity in force for this crossing
    if (waiting_apply.size() != 0 && !comes_before(int'(entry.xid), waiting_apply[0])) begin
      model_multiplicity = waiting_image.pop_front();
      void'(waiting_apply.pop_front());
    end
    for (int k = 0; k < SETS; k++) begin
      fire[k] = entry.set_count[k] >= model_multiplicity[k];
    end
    header = {10'd0, entry.tiles, entry.filled, fire, entry.count, entry.xid};
    if (record_beats[0] !== header) begin
      fail($sformatf("crossing %0d header %h, expected %h", entry.xid, record_beats[0], header));
    end
    for (int b = 1; b < 5; b++) begin
      if (record_beats[b] !== {entry.body[2*b-1], entry.body[2*b-2]}) begin
        fail($sformatf("crossing %0d beat %0d is %h, expected %h", entry.xid, b, record_beats[b],
                       {entry.body[2*b-1], entry.body[2*b-2]}));
      end
    end

    // Timing: a merge starts two cycles after the last first beat, at most every fifth
    // cycle; the header follows 4 cycles later
    go = int'(entry.last_first) + 2;
    if (go < previous_go + 5) begin
      go = previous_go + 5;
    end
    due = go + 4;
    if (due < previous_header + 5) begin
      due = previous_header + 5;
    end
    if (header_cycle != due) begin
      fail($sformatf("crossing %0d header in cycle %0d, expected %0d", entry.xid, header_cycle, due));
    end
    last_header_delay = header_cycle - int'(entry.last_first);
    previous_go = go;
    previous_header = header_cycle;
  endtask

  // Crossing report and the readout model, which numbers merged crossings from F
  int merged = 0;
  int merged_xid[int];
  logic [TILES*TILE_SLOTS*CAND_W-1:0] merged_words[int];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && closed_valid === 1'b1) begin
      if (expected_closed.size() == 0) begin
        fail($sformatf("crossing %0d reported closed, not expected", closed_xid));
      end else begin
        expected_t entry;
        entry = expected_closed.pop_front();
        if (closed_xid !== entry.xid
            || {closed_missing_track, closed_missing_south, closed_missing_north} !== entry.missing
            || closed_unmatched_cones !== entry.errors[0] || closed_unmatched_tracks !== entry.errors[1]
            || closed_stale !== entry.errors[2]) begin
          fail($sformatf("crossing %0d report: xid %0d flags %b counts %0d %0d %0d", entry.xid, closed_xid,
                         {closed_missing_track, closed_missing_south, closed_missing_north},
                         closed_unmatched_cones, closed_unmatched_tracks, closed_stale));
        end
        merged_xid[merged] = int'(entry.xid);
        merged_words[merged] = entry.words;
        merged++;
      end
    end else if (rst_n === 1'b1 && closed_valid !== 1'b0) begin
      fail("closed_valid is unknown");
    end
  end

  // Level-1 requests and the readout monitor
  int request_xid[$];
  int request_status[$];
  int request_merged[$];
  int wanted_status = -1;
  int response_beat = 0;
  int response_xid = 0;
  int response_status = 0;
  int response_seq = 0;
  int response_expected = -1;
  int last_newest = -1;
  int collisions = 0;
  int requests_taken = 0;

  always @(posedge clk) begin
    if (l1a_valid === 1'b1 && l1a_ready === 1'b1) begin
      request_xid.push_back(int'(l1a_xid));
      request_status.push_back(wanted_status);
      request_merged.push_back(merged);
      requests_taken++;
    end
    if (l1a_ready === 1'bx || ro_valid === 1'bx) begin
      fail("l1a_ready or ro_valid is unknown");
    end
    if (dut.u_buffer.read_request && dut.u_buffer.write_busy) begin
      collisions++;
    end
  end

  always @(posedge clk) begin
    if (port_enable !== 1'b1) begin
      response_beat = 0;
    end else if (ro_valid === 1'b1 && ro_ready === 1'b1) begin
      if (response_beat == 0) begin
        check_response_header();
      end else begin
        check_response_data();
      end
      if (ro_last !== (response_beat == 16)) begin
        fail($sformatf("ro_last is %b on beat %0d", ro_last, response_beat));
      end
      response_beat = (response_beat == 16) ? 0 : response_beat + 1;
    end
  end

  // The header's N must be a crossing merged since the request was taken; status
  // and data then follow from N alone.
  task automatic check_response_header();
    int age;
    int seq;
    int expected_status;
    int queued_merged;
    responses_seen++;
    if (request_xid.size() == 0) begin
      fail("response without a request");
      return;
    end
    response_xid = request_xid.pop_front();
    response_expected = request_status.pop_front();
    queued_merged = request_merged.pop_front();
    response_status = int'(ro_data[13:12]);
    last_newest = int'(ro_data[27:16]);
    if (int'(ro_data[11:0]) != response_xid || ro_data[15:14] != 0 || ro_data[63:28] != 0) begin
      fail($sformatf("readout header %h for crossing %0d", ro_data, response_xid));
    end
    seq = -1;
    for (int s = merged - 1; s >= 0 && s >= merged - 600; s--) begin
      if (merged_xid[s] == last_newest) begin
        seq = s;
        break;
      end
    end
    if (merged == 0) begin
      expected_status = (wrap_distance(last_newest, response_xid) > 509) ? 2 : 3;
      if (last_newest != 0) begin
        fail($sformatf("readout N is %0d with nothing merged", last_newest));
      end
    end else if (seq < 0 || seq + 1 < queued_merged) begin
      fail($sformatf("readout N %0d is not the newest crossing (%0d merged)", last_newest, merged));
      expected_status = -1;
    end else begin
      age = wrap_distance(last_newest, response_xid);
      if (age > 509) begin
        expected_status = 2;
      end else if (age > seq) begin
        expected_status = 3;
      end else if (age == 0 && seq % 2 == 0) begin
        expected_status = 1;
      end else begin
        expected_status = 0;
        response_seq = seq - age;
      end
    end
    if (expected_status >= 0 && response_status != expected_status) begin
      fail($sformatf("crossing %0d status %0d with N %0d, expected %0d", response_xid, response_status, last_newest,
                     expected_status));
    end
    if (response_expected >= 0 && response_status != response_expected) begin
      fail($sformatf("crossing %0d status %0d, the test wants %0d", response_xid, response_status,
                     response_expected));
    end
  endtask

  task automatic check_response_data();
    logic [63:0] wanted;
    wanted = '0;
    if (response_status == 0) begin
      wanted = merged_words[response_seq][(response_beat-1)*64 +: 64];
    end
    if (ro_data !== wanted) begin
      fail($sformatf("crossing %0d readout beat %0d is %h, expected %h", response_xid, response_beat, ro_data,
                     wanted));
    end
  endtask

  // Readout back-pressure: 0 holds ro_ready low, 1 high, 2 random
  int ready_mode = 1;

  always @(negedge clk) begin
    case (ready_mode)
      0: ro_ready = 1'b0;
      1: ro_ready = 1'b1;
      default: ro_ready = 1'($urandom);
    endcase
  end

  task automatic request(input int xid, input int status);
    int target;
    @(negedge clk);
    target = requests_taken + 1;
    wanted_status = status;
    l1a_valid = 1'b1;
    l1a_xid = XID_W'(xid);
    do begin
      @(negedge clk);
    end while (requests_taken < target);
    l1a_valid = 1'b0;
  endtask

  task automatic wait_responses();
    int limit;
    limit = cycle + 5000;
    while ((request_xid.size() != 0 || response_beat != 0 || l1a_valid) && cycle < limit) begin
      @(negedge clk);
    end
    if (cycle >= limit) begin
      fail("readout responses did not finish");
    end
  endtask

  task automatic wait_records();
    int limit;
    limit = cycle + 5000;
    while ((expected_records.size() != 0 || schedule.size() != 0) && cycle < limit) begin
      @(negedge clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("%0d trigger records missing", expected_records.size()));
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Start and reset
  task automatic start(input int xid);
    @(negedge clk);
    start_valid = 1'b1;
    start_xid = XID_W'(xid);
    @(negedge clk);
    start_valid = 1'b0;
    idle(2);
  endtask

  // The port enable falls first, the synchronous reset two cycles later; after the
  // release the port enable returns three cycles later, as the tiles come out of reset.
  task automatic core_reset();
    @(negedge clk);
    port_enable = 1'b0;
    idle(2);
    rst_n = 1'b0;
    idle(5);
    rst_n = 1'b1;
    expected_records.delete();
    expected_closed.delete();
    request_xid.delete();
    request_status.delete();
    request_merged.delete();
    waiting_image.delete();
    waiting_apply.delete();
    model_multiplicity = {SETS{10'd1}};
    merged = 0;
    merged_xid.delete();
    merged_words.delete();
    previous_go = -100;
    previous_header = -100;
    idle(3);
    port_enable = 1'b1;
  endtask

  // Crossings xid, xid+1, ... at a fixed spacing, every tile on the same cycle
  task automatic send_run(input int xid, input int count, input int spacing);
    int offset [TILES];
    same_offsets(offset, 0);
    for (int k = 0; k < count; k++) begin
      send_crossing((xid + k) % XID_WRAP, random_crossing(1'b0), cycle + 4 + k * spacing, offset, 1'b1);
    end
  endtask

  int next_xid = 0;

  // Tests
  initial begin
    int offset [TILES];
    crossing_t crossing;
    int base;
    int newest;
    int saved_xid;

    rst_n = 1'b0;
    port_enable = 1'b0;
    res_valid = '0;
    res_first = '0;
    res_data = '0;
    start_valid = 1'b0;
    start_xid = '0;
    mult_apply_valid = 1'b0;
    mult_apply_xid = '0;
    mult_image = '0;
    l1a_valid = 1'b0;
    l1a_xid = '0;
    ro_ready = 1'b1;
    model_multiplicity = {SETS{10'd1}};
    idle(6);
    rst_n = 1'b1;
    idle(3);
    port_enable = 1'b1;
    idle(2);
    if (trig_valid !== 1'b0 || ro_valid !== 1'b0 || l1a_ready !== 1'b1 || closed_valid !== 1'b0
        || trig_last !== 1'b0 || ro_last !== 1'b0) begin
      fail("control outputs not known after reset");
    end

    // Results before the start and before F are dropped
    $display("TEST start");
    same_offsets(offset, 0);
    send_crossing(100, random_crossing(1'b0), cycle + 3, offset, 1'b0);
    idle(20);
    start(103);
    send_crossing(101, random_crossing(1'b0), cycle + 3, offset, 1'b0);
    send_crossing(102, random_crossing(1'b0), cycle + 40, offset, 1'b0);
    send_crossing(103, random_crossing(1'b0), cycle + 80, offset, 1'b1);
    wait_records();
    next_xid = 104;

    // Ties that differ only in the lowest sum bit, within a tile and across tiles
    $display("TEST lowest sum bit");
    for (int t = 0; t < TILES; t++) begin
      crossing[t] = empty_tile();
    end
    crossing[0].sum[0] = 14'd400;
    crossing[0].index[0] = 7'd1;
    crossing[0].sum[1] = 14'd200;
    crossing[0].index[1] = 7'd3;
    crossing[0].sum[2] = 14'd200;
    crossing[0].index[2] = 7'd4;
    crossing[1].sum[0] = 14'd201;
    crossing[1].index[0] = 7'd5;
    crossing[1].sum[1] = 14'd200;
    crossing[1].index[1] = 7'd0;
    crossing[6].sum[0] = 14'd401;
    crossing[6].index[0] = 7'd67;
    crossing[7].sum[0] = 14'd199;
    crossing[7].index[0] = 7'd2;
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < TILE_SLOTS; s++) begin
        if (crossing[t].sum[s] != 0) begin
          crossing[t].mask[s] = 4'b0001;
          crossing[t].median[s] = TIME_W'(s * 16 + t);
          crossing[t].candidates++;
          crossing[t].set_count[0]++;
        end
      end
      crossing[t] = sort_tile(crossing[t]);
    end
    send_crossing(next_xid, crossing, cycle + 3, offset, 1'b1);
    next_xid++;
    wait_records();

    // One candidate of S = 1, the lowest real energy
    $display("TEST sum of one");
    for (int t = 0; t < TILES; t++) begin
      crossing[t] = empty_tile();
    end
    crossing[3].sum[0] = 14'd1;
    crossing[3].index[0] = 7'd17;
    crossing[3].mask[0] = 4'b1000;
    crossing[3].median[0] = 8'hFC;
    crossing[3].candidates = 7'd1;
    crossing[3].set_count[3] = 7'd1;
    send_crossing(next_xid, crossing, cycle + 3, offset, 1'b1);
    next_xid++;
    wait_records();
    if (last_header_delay != 6) begin
      fail($sformatf("header %0d cycles after the last first beat, expected 6", last_header_delay));
    end

    // Equal sums in several tiles: the lower tile first, also over index (60 in tile 0 before 0 in tile 1)
    $display("TEST ties across tiles");
    for (int t = 0; t < TILES; t++) begin
      crossing[t] = empty_tile();
      for (int s = 0; s < TILE_SLOTS; s++) begin
        crossing[t].sum[s] = 14'd1000;
        crossing[t].index[s] = INDEX_W'((t == 0) ? 60 + s : s);
        crossing[t].mask[s] = SETS'(t % 15 + 1);
        crossing[t].median[s] = TIME_W'(8 * t + s);
      end
      crossing[t].candidates = 7'd4;
    end
    crossing[5].sum[0] = 14'd1001;
    crossing[5] = sort_tile(crossing[5]);
    send_crossing(next_xid, crossing, cycle + 3, offset, 1'b1);
    next_xid++;
    wait_records();

    // Results of one crossing 20 cycles apart, last from tile 3
    $display("TEST spread results");
    offset = '{0, 7, 13, 20, 2, 16, 5, 11};
    send_crossing(next_xid, random_crossing(1'b1), cycle + 3, offset, 1'b1);
    next_xid++;
    wait_records();
    if (last_header_delay != 6) begin
      fail($sformatf("header %0d cycles after the last first beat, expected 6", last_header_delay));
    end

    // Crossings whose last first beats are two cycles apart, the closest that a
    // tile's two-beat results allow. The second merge waits three cycles for the
    // first, so that its header follows the first record.
    $display("TEST back to back");
    base = cycle + 3;
    offset = '{0, 0, 0, 0, 0, 0, 10, 0};
    send_crossing(next_xid, random_crossing(1'b0), base, offset, 1'b1);
    offset = '{3, 3, 3, 3, 3, 3, 12, 11};
    send_crossing(next_xid + 1, random_crossing(1'b0), base, offset, 1'b1);
    next_xid += 2;
    wait_records();
    if (last_header_delay != 9) begin
      fail($sformatf("second header %0d cycles after its last first beat, expected 6 + 3", last_header_delay));
    end
    base = cycle + 3;
    for (int k = 0; k < 3; k++) begin
      same_offsets(offset, 2 * k);
      send_crossing(next_xid, random_crossing(1'b0), base, offset, 1'b1);
      next_xid++;
    end
    wait_records();
    if (last_header_delay != 16 - 4) begin
      fail($sformatf("third header %0d cycles after its last first beat, expected 12", last_header_delay));
    end

    // Tiles 0 to 3 give three crossings before tiles 4 to 7 give the first, as when the south
    // stream loses a marker and the south tiles wait for the time-out. A fourth crossing keeps
    // the count of crossings even for the readout tests below.
    $display("TEST tiles ahead");
    base = cycle + 3;
    for (int k = 0; k < 4; k++) begin
      int north;
      north = (k < 3) ? 10 * k : 70;
      offset = '{north, north, north, north, 60 + 6 * k, 61 + 6 * k, 62 + 6 * k, 63 + 6 * k};
      send_crossing(next_xid, random_crossing(1'b0), base, offset, 1'b1);
      next_xid++;
    end
    wait_records();

    // Empty results in a row share an entry. Every tile but 2 gives six empty crossings two
    // cycles apart and then a full one, and tile 2 gives the same 60 cycles later, as after a
    // jump that tile 2 sees only at a marker. The empty crossing after them joins no entry that
    // is being released.
    $display("TEST empty runs");
    base = cycle + 3;
    for (int k = 0; k < 7; k++) begin
      for (int t = 0; t < TILES; t++) begin
        crossing[t] = empty_tile();
        crossing[t].missing_cone = 1'b1;
        crossing[t].missing_track = 1'b1;
        offset[t] = ((t == 2) ? 60 : 0) + ((k < 6) ? 2 * k : 40 + 2 * k);
      end
      if (k == 6) begin
        crossing = random_crossing(1'b0);
      end
      send_crossing(next_xid, crossing, base, offset, 1'b1, k < 6);
      next_xid++;
    end
    for (int t = 0; t < TILES; t++) begin
      crossing[t] = empty_tile();
      crossing[t].missing_cone = 1'b1;
      crossing[t].missing_track = 1'b1;
      offset[t] = (t == 2) ? 140 : 100;
    end
    send_crossing(next_xid, crossing, base, offset, 1'b1, 1'b1);
    next_xid++;
    wait_records();

    // Empty results ahead of a result share its entry. Every tile but 1 gives an empty, a full,
    // an empty, a full and two empty crossings four cycles apart, and tile 1 gives the same 80
    // cycles later, as when skipped crossings lie on both sides of one that tile 1 does not see.
    $display("TEST empty runs between results");
    base = cycle + 3;
    for (int k = 0; k < 6; k++) begin
      for (int t = 0; t < TILES; t++) begin
        crossing[t] = empty_tile();
        crossing[t].missing_cone = 1'b1;
        crossing[t].missing_track = 1'b1;
        offset[t] = ((t == 1) ? 80 : 0) + 4 * k;
      end
      if (k == 1 || k == 3) begin
        crossing = random_crossing(1'b0);
      end
      send_crossing(next_xid, crossing, base, offset, 1'b1, k != 1 && k != 3);
      next_xid++;
    end
    wait_records();

    // Three results and then two empty ones fill the three entries and the count behind them.
    // A sixth crossing comes once the first merges have freed entries.
    base = cycle + 3;
    for (int k = 0; k < 6; k++) begin
      for (int t = 0; t < TILES; t++) begin
        crossing[t] = empty_tile();
        crossing[t].missing_cone = 1'b1;
        crossing[t].missing_track = 1'b1;
        offset[t] = (k == 5) ? 120 + t : ((t == 1) ? 80 : 0) + 4 * k;
      end
      if (k < 3 || k == 5) begin
        crossing = random_crossing(1'b0);
      end
      send_crossing(next_xid, crossing, base, offset, 1'b1, k == 3 || k == 4);
      next_xid++;
    end
    wait_records();

    // Random crossings with random spreads, ties and a multiplicity change
    $display("TEST random crossings");
    apply_multiplicity(next_xid + 20, '{10'd100, 10'd0, 10'd37, 10'd5});
    for (int k = 0; k < 60; k++) begin
      for (int t = 0; t < TILES; t++) begin
        offset[t] = $urandom_range(0, 20);
      end
      send_crossing(next_xid, random_crossing(k % 3 == 0), cycle + 3 + k * 34, offset, 1'b1);
      next_xid++;
    end
    wait_records();

    // Fill the buffer with more than 512 crossings, six cycles apart
    $display("TEST fill");
    send_run(next_xid, 520, 6);
    next_xid += 520;
    wait_records();
    newest = next_xid - 1;

    // Ages 508 to 512. The response waits under back-pressure while crossings are
    // merged that overwrite the words of ages up to 511.
    $display("TEST ages");
    for (int age = 508; age <= 512; age++) begin
      ready_mode = 0;
      request((newest - age + XID_WRAP) % XID_WRAP, (age <= 509) ? 0 : 2);
      while (ro_valid !== 1'b1) begin
        @(negedge clk);
      end
      send_run(next_xid, 4, 6);
      next_xid += 4;
      newest = next_xid - 1;
      wait_records();
      ready_mode = 1;
      wait_responses();
    end
    ready_mode = 2;
    for (int age = 0; age < 520; age += 37) begin
      request((newest - age + XID_WRAP) % XID_WRAP, (age <= 509) ? 0 : 2);
    end
    request((newest + 1) % XID_WRAP, 2);
    wait_responses();
    ready_mode = 1;

    // Requests that meet a write: the read comes six cycles after the request is
    // taken, so the offsets below put it on every cycle around the write
    $display("TEST collision");
    collisions = 0;
    for (int shift = -10; shift <= 2; shift++) begin
      base = cycle + 12;
      same_offsets(offset, 0);
      send_crossing(next_xid, random_crossing(1'b0), base, offset, 1'b1);
      send_crossing(next_xid + 1, random_crossing(1'b0), base + 8, offset, 1'b1);
      next_xid += 2;
      while (cycle < base + 8 + shift - 3) begin
        @(negedge clk);
      end
      request((next_xid - 4 + XID_WRAP) % XID_WRAP, 0);
      wait_records();
      wait_responses();
    end
    if (collisions == 0) begin
      fail("no read met a write");
    end

    // Newest crossing when it is the first of a pair, then once its pair is written
    $display("TEST first of pair");
    if (merged % 2 != 0) begin
      send_run(next_xid, 1, 6);
      next_xid++;
      wait_records();
    end
    send_run(next_xid, 1, 6);
    next_xid++;
    wait_records();
    request(next_xid - 1, 1);
    wait_responses();
    send_run(next_xid, 1, 6);
    next_xid++;
    wait_records();
    request(next_xid - 2, 0);
    request(next_xid - 1, 0);
    wait_responses();

    // Core reset in mid-readout and mid-merge; then old crossings report status 3
    $display("TEST core reset");
    saved_xid = next_xid - 3;
    ready_mode = 0;
    request(saved_xid, 0);
    request(saved_xid - 1, -1);
    while (ro_valid !== 1'b1) begin
      @(negedge clk);
    end
    same_offsets(offset, 0);
    send_crossing(next_xid, random_crossing(1'b0), cycle + 2, offset, 1'b0);
    idle(3);
    core_reset();
    ready_mode = 1;
    schedule.delete();
    if (ro_valid !== 1'b0 || trig_valid !== 1'b0) begin
      fail("outputs still valid after the reset");
    end
    request(saved_xid, -1);
    wait_responses();
    start(next_xid + 4);
    next_xid += 4;
    request(saved_xid, -1);
    wait_responses();
    send_run(next_xid, 6, 8);
    next_xid += 6;
    wait_records();
    request(saved_xid, 3);
    request(next_xid - 2, 0);
    request(next_xid - 7, 3);
    wait_responses();

    // Across the end of the orbit: results of 3551 and 3552 come before F, a new
    // multiplicity applies from crossing 2, and requests reach back over the wrap
    $display("TEST orbit wrap");
    core_reset();
    start(3553);
    same_offsets(offset, 0);
    send_crossing(3551, random_crossing(1'b0), cycle + 3, offset, 1'b0);
    send_crossing(3552, random_crossing(1'b0), cycle + 12, offset, 1'b0);
    idle(20);
    apply_multiplicity(2, '{10'd3, 10'd60, 10'd200, 10'd1});
    send_run(3553, 25, 8);
    wait_records();
    request(3555, 0);
    request(3563, 0);
    request(0, 0);
    request(13, 1);
    request(12, 0);
    request(3552, 3);
    request(14, 2);
    wait_responses();

    // A request in the first cycle after the reset ends
    $display("TEST request right after reset");
    @(negedge clk);
    port_enable = 1'b0;
    idle(2);
    rst_n = 1'b0;
    l1a_valid = 1'b1;
    l1a_xid = 12'd5;
    idle(5);
    rst_n = 1'b1;
    expected_records.delete();
    expected_closed.delete();
    merged = 0;
    merged_xid.delete();
    merged_words.delete();
    previous_go = -100;
    previous_header = -100;
    if (request_xid.size() != 0) begin
      fail("a request was taken during the reset");
    end
    wanted_status = 2;
    idle(3);
    port_enable = 1'b1;
    @(negedge clk);
    if (request_xid.size() != 1) begin
      fail("the request in the first cycle after the reset was not taken");
    end
    l1a_valid = 1'b0;
    wait_responses();

    idle(20);
    $display("FIGURE records %0d", records_seen);
    $display("FIGURE responses %0d", responses_seen);
    $display("FIGURE collisions %0d", collisions);
    if (errors == 0 && records_seen > 600 && responses_seen > 30) begin
      $display("PASS djt_output_tb");
    end else begin
      $error("FAIL djt_output_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(735 * 40000);
    $error("FAIL djt_output_tb: time-out");
    $finish;
  end

endmodule
