// Self-checking unit testbench of one tile, on directed crossings
module djt_tile_tb;
  import djt_pkg::*;

  localparam int HALF_PERIOD = 5;

  localparam int TIMEOUT = 68;
  localparam tile_cfg_t CFG_RESET = '{sets: '0, qual: '{late_time: 8'sd0, window_high: 8'sd127,
                                                     window_low: -8'sd128, cell_threshold: '0}};

  // Ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;
  logic [LANES-1:0] cone_valid;
  logic [LANES*INDEX_W-1:0] cone_index;
  logic [LANES*LANE_CELLS_W-1:0] cone_cells;
  logic [XID_W-1:0] cone_xid;
  logic cone_last;
  logic [LANES-1:0] trk_valid;
  logic [LANES*INDEX_W-1:0] trk_index;
  logic [LANES*TRACK_W-1:0] trk_count;
  logic [XID_W-1:0] trk_xid;
  logic trk_last;
  logic cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_data;
  logic res_valid;
  logic res_first;
  logic [RESULT_W-1:0] res_data;

  djt_tile dut (.*);

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = !clk;
  end

  // Stimulus plan, one entry a cycle
  typedef struct {
    bit reset;
    logic [LANES-1:0] cone_valid;
    logic [INDEX_W-1:0] cone_index [LANES];
    logic [LANE_CELLS_W-1:0] cone_cells [LANES];
    int cone_xid;
    bit cone_last;
    logic [LANES-1:0] trk_valid;
    logic [INDEX_W-1:0] trk_index [LANES];
    logic [TRACK_W-1:0] trk_count [LANES];
    int trk_xid;
    bit trk_last;
    bit cfg_valid;
    logic [CFG_ADDR_W-1:0] cfg_addr;
    logic [CFG_DATA_W-1:0] cfg_data;
  } beat_t;

  beat_t plan [int];
  int plan_end;

  function automatic void touch(int cycle);
    if (!plan.exists(cycle)) begin
      beat_t empty;
      empty.reset = 0;
      empty.cone_valid = '0;
      empty.cone_xid = -1;
      empty.cone_last = 0;
      empty.trk_valid = '0;
      empty.trk_xid = -1;
      empty.trk_last = 0;
      empty.cfg_valid = 0;
      empty.cfg_addr = '0;
      empty.cfg_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        empty.cone_index[lane] = '0;
        empty.cone_cells[lane] = '0;
        empty.trk_index[lane] = '0;
        empty.trk_count[lane] = '0;
      end
      plan[cycle] = empty;
    end
    if (cycle > plan_end) begin
      plan_end = cycle;
    end
  endfunction

  // Reference of what the tile keeps of each crossing
  typedef struct {
    int lane;
    int index;
    int sum;
    int median;
    int fraction;
  } cone_t;

  typedef struct {
    int lane;
    int index;
    int prompt;
    int displaced;
  } track_t;

  typedef struct {
    cone_t cones[$];
    track_t tracks[$];
    bit cone_missing;
    bit track_missing;
  } crossing_t;

  crossing_t crossings [int];
  int stale_expected;

  // Settings in force from a crossing on
  typedef struct {
    int from_xid;
    tile_cfg_t cfg;
  } settings_t;

  settings_t settings[$];

  function automatic int distance(int later, int earlier);
    return (later - earlier + XID_WRAP) % XID_WRAP;
  endfunction

  function automatic tile_cfg_t settings_of(int xid);
    tile_cfg_t chosen;
    int best;
    best = XID_WRAP;
    chosen = '0;
    foreach (settings[i]) begin
      if (distance(xid, settings[i].from_xid) <= best) begin
        best = distance(xid, settings[i].from_xid);
        chosen = settings[i].cfg;
      end
    end
    return chosen;
  endfunction

  // Cone features as the interface specification defines them
  function automatic void features(logic [LANE_CELLS_W-1:0] cells, qual_cfg_t q, output int sum,
                                   output int median, output int fraction);
    int energy [CONE_CELLS];
    int cell_time [CONE_CELLS];
    int order [$];
    int late;
    int running;
    sum = 0;
    late = 0;
    for (int j = 0; j < CONE_CELLS; j++) begin
      int e;
      int t;
      e = int'(cells[CELL_W*j +: ENERGY_W]);
      t = int'($signed(cells[CELL_W*j+ENERGY_W +: TIME_W]));
      if (e < int'(q.cell_threshold) || t < int'(q.window_low) || t > int'(q.window_high)) begin
        e = 0;
      end
      energy[j] = e;
      cell_time[j] = t;
      sum += e;
      if (t > int'(q.late_time)) begin
        late += e;
      end
    end
    for (int j = 0; j < CONE_CELLS; j++) begin
      int k;
      k = 0;
      while (k < order.size() && cell_time[order[k]] <= cell_time[j]) begin
        k++;
      end
      order.insert(k, j);
    end
    running = 0;
    median = 0;
    foreach (order[k]) begin
      running += energy[order[k]];
      if (2 * running >= sum) begin
        median = cell_time[order[k]];
        break;
      end
    end
    fraction = (sum == 0) ? 0 : (16 * late) / sum;
  endfunction

  function automatic logic [LANE_CELLS_W-1:0] cells_of(int energy0, int time0, int energy1 = 0, int time1 = 0);
    logic [LANE_CELLS_W-1:0] cells;
    cells = '0;
    cells[0 +: ENERGY_W] = ENERGY_W'(energy0);
    cells[ENERGY_W +: TIME_W] = TIME_W'(time0);
    cells[CELL_W +: ENERGY_W] = ENERGY_W'(energy1);
    cells[CELL_W+ENERGY_W +: TIME_W] = TIME_W'(time1);
    return cells;
  endfunction

  // Plan builders. A word given with taken = 0 is not taken by the tile.
  function automatic void cone(int cycle, int lane, int xid, int index, logic [LANE_CELLS_W-1:0] cells,
                               bit taken = 1);
    touch(cycle);
    plan[cycle].cone_valid[lane] = 1'b1;
    plan[cycle].cone_index[lane] = INDEX_W'(index);
    plan[cycle].cone_cells[lane] = cells;
    plan[cycle].cone_xid = xid;
    if (taken) begin
      cone_t c;
      int sum;
      int median;
      int fraction;
      features(cells, settings_of(xid).qual, sum, median, fraction);
      c.lane = lane;
      c.index = index;
      c.sum = sum;
      c.median = median;
      c.fraction = fraction;
      crossings[xid].cones.push_back(c);
    end
  endfunction

  function automatic void cone_marker(int cycle, int xid);
    touch(cycle);
    plan[cycle].cone_xid = xid;
    plan[cycle].cone_last = 1;
    if (!crossings.exists(xid)) begin
      crossing_t empty;
      crossings[xid] = empty;
    end
  endfunction

  function automatic void track(int cycle, int lane, int xid, int index, int prompt, int displaced,
                                bit taken = 1);
    touch(cycle);
    plan[cycle].trk_valid[lane] = 1'b1;
    plan[cycle].trk_index[lane] = INDEX_W'(index);
    plan[cycle].trk_count[lane] = {4'(displaced), 4'(prompt)};
    plan[cycle].trk_xid = xid;
    if (taken) begin
      track_t w;
      w.lane = lane;
      w.index = index;
      w.prompt = prompt;
      w.displaced = displaced;
      crossings[xid].tracks.push_back(w);
    end
  endfunction

  function automatic void track_marker(int cycle, int xid);
    touch(cycle);
    plan[cycle].trk_xid = xid;
    plan[cycle].trk_last = 1;
    if (!crossings.exists(xid)) begin
      crossing_t empty;
      crossings[xid] = empty;
    end
  endfunction

  function automatic void config_word(int cycle, int address, logic [CFG_DATA_W-1:0] data);
    touch(cycle);
    plan[cycle].cfg_valid = 1;
    plan[cycle].cfg_addr = CFG_ADDR_W'(address);
    plan[cycle].cfg_data = data;
  endfunction

  // Settings words, then the apply from a crossing
  function automatic void apply_settings(int cycle, tile_cfg_t cfg, int from_xid);
    settings_t entry;
    config_word(cycle, 0, CFG_DATA_W'(cfg.qual[25:0]));
    config_word(cycle + 1, 1, CFG_DATA_W'(cfg.qual.late_time));
    for (int k = 0; k < SETS; k++) begin
      config_word(cycle + 2 + k, 2 + k, cfg.sets[k]);
    end
    config_word(cycle + 6, int'(CFG_APPLY), CFG_DATA_W'(from_xid));
    entry.from_xid = from_xid;
    entry.cfg = cfg;
    settings.push_back(entry);
  endfunction

  function automatic void reset_at(int cycle, int cycles);
    for (int c = cycle; c < cycle + cycles; c++) begin
      touch(c);
      plan[c].reset = 1;
    end
  endfunction

  // Expected result of a crossing
  typedef struct {
    int sum;
    int index;
    int median;
    int mask;
  } slot_t;

  typedef struct {
    int xid;
    slot_t slots [TILE_SLOTS];
    int candidates;
    int set_matches [SETS];
    int unmatched_cones;
    int unmatched_tracks;
    int stale;
    bit cone_missing;
    bit track_missing;
  } result_t;

  function automatic result_t empty_result(int xid);
    result_t r;
    r.xid = xid;
    for (int s = 0; s < TILE_SLOTS; s++) begin
      r.slots[s].sum = 0;
      r.slots[s].index = 0;
      r.slots[s].median = 0;
      r.slots[s].mask = 0;
    end
    r.candidates = 0;
    for (int k = 0; k < SETS; k++) begin
      r.set_matches[k] = 0;
    end
    r.unmatched_cones = 0;
    r.unmatched_tracks = 0;
    r.stale = 0;
    r.cone_missing = 0;
    r.track_missing = 0;
    return r;
  endfunction

  function automatic bit same(result_t a, result_t b);
    bit equal;
    equal = (a.xid == b.xid) && (a.candidates == b.candidates) && (a.unmatched_cones == b.unmatched_cones) &&
            (a.unmatched_tracks == b.unmatched_tracks) && (a.cone_missing == b.cone_missing) &&
            (a.track_missing == b.track_missing);
    for (int s = 0; s < TILE_SLOTS; s++) begin
      equal &= (a.slots[s].sum == b.slots[s].sum) && (a.slots[s].index == b.slots[s].index) &&
               (a.slots[s].median == b.slots[s].median) && (a.slots[s].mask == b.slots[s].mask);
    end
    for (int k = 0; k < SETS; k++) begin
      equal &= a.set_matches[k] == b.set_matches[k];
    end
    return equal;
  endfunction

  function automatic int saturate(int value);
    return (value > 127) ? 127 : value;
  endfunction

  function automatic result_t expected_result(int xid);
    result_t r;
    crossing_t x;
    tile_cfg_t cfg;
    bit track_paired [$];
    slot_t cands [$];
    r = empty_result(xid);
    if (!crossings.exists(xid)) begin
      return r;
    end
    x = crossings[xid];
    cfg = settings_of(xid);
    r.cone_missing = x.cone_missing;
    r.track_missing = x.track_missing;
    foreach (x.tracks[k]) begin
      track_paired.push_back(0);
    end
    foreach (x.cones[i]) begin
      int found;
      found = -1;
      foreach (x.tracks[k]) begin
        if (!track_paired[k] && x.tracks[k].lane == x.cones[i].lane && x.tracks[k].index == x.cones[i].index) begin
          found = k;
        end
      end
      if (found < 0) begin
        r.unmatched_cones++;
      end else begin
        int energy;
        int mask;
        track_paired[found] = 1;
        energy = (x.cones[i].sum + 1) >> 1;
        mask = 0;
        for (int k = 0; k < SETS; k++) begin
          set_cfg_t s;
          s = cfg.sets[k];
          if (s.enable && energy >= int'(s.energy_min) && x.cones[i].median >= int'(s.time_min) &&
              x.cones[i].fraction >= int'(s.fraction_min) && x.tracks[found].displaced >= int'(s.displaced_min) &&
              !(s.no_prompt && x.tracks[found].prompt != 0) && x.cones[i].sum != 0) begin
            mask |= 1 << k;
          end
        end
        if (mask != 0) begin
          slot_t c;
          int k;
          c.sum = x.cones[i].sum;
          c.index = x.cones[i].index;
          c.median = x.cones[i].median;
          c.mask = mask;
          r.candidates++;
          for (int s = 0; s < SETS; s++) begin
            r.set_matches[s] += (mask >> s) & 1;
          end
          k = 0;
          while (k < cands.size() && (cands[k].sum > c.sum || (cands[k].sum == c.sum && cands[k].index < c.index))) begin
            k++;
          end
          cands.insert(k, c);
        end
      end
    end
    foreach (track_paired[k]) begin
      if (!track_paired[k]) begin
        r.unmatched_tracks++;
      end
    end
    for (int s = 0; s < TILE_SLOTS && s < cands.size(); s++) begin
      r.slots[s] = cands[s];
    end
    r.candidates = saturate(r.candidates);
    return r;
  endfunction

  function automatic result_t decode(logic [RESULT_W-1:0] beat0, logic [RESULT_W-1:0] beat1);
    result_t r;
    r = empty_result(int'(beat0[RES0_XID_LSB +: XID_W]));
    for (int s = 0; s < TILE_SLOTS; s++) begin
      r.slots[s].sum = int'(beat0[RES0_SLOT_LSB + RES0_SLOT_W*s +: SUM_W]);
      r.slots[s].index = int'(beat0[RES0_SLOT_LSB + RES0_SLOT_W*s + SUM_W +: INDEX_W]);
      r.slots[s].median = int'($signed(beat1[RES1_TIME_LSB + TIME_W*s +: TIME_W]));
      r.slots[s].mask = int'(beat1[RES1_MASK_LSB + SETS*s +: SETS]);
    end
    r.cone_missing = beat0[RES0_CONE_MISSING_BIT];
    r.track_missing = beat0[RES0_TRACK_MISSING_BIT];
    r.candidates = int'(beat1[RES1_CAND_COUNT_LSB +: COUNT_W]);
    for (int k = 0; k < SETS; k++) begin
      r.set_matches[k] = int'(beat1[RES1_SET_COUNT_LSB + COUNT_W*k +: COUNT_W]);
    end
    r.unmatched_cones = int'(beat1[RES1_UNMATCHED_CONES_LSB +: ERROR_COUNT_W]);
    r.unmatched_tracks = int'(beat1[RES1_UNMATCHED_TRACKS_LSB +: ERROR_COUNT_W]);
    r.stale = int'(beat1[RES1_STALE_LSB +: ERROR_COUNT_W]);
    return r;
  endfunction

  function automatic string show(result_t r);
    string text;
    text = $sformatf("xid %0d cand %0d sets %0d/%0d/%0d/%0d unmatched %0d/%0d stale %0d missing %0d/%0d slots",
                     r.xid, r.candidates, r.set_matches[0], r.set_matches[1], r.set_matches[2], r.set_matches[3],
                     r.unmatched_cones, r.unmatched_tracks, r.stale, r.cone_missing, r.track_missing);
    for (int s = 0; s < TILE_SLOTS; s++) begin
      text = {text, $sformatf(" (%0d,%0d,%0d,%0h)", r.slots[s].sum, r.slots[s].index, r.slots[s].median,
                              r.slots[s].mask)};
    end
    return text;
  endfunction

  // Settings used by the plan
  function automatic tile_cfg_t settings_a();
    tile_cfg_t cfg;
    cfg.qual.cell_threshold = '0;
    cfg.qual.window_low = -8'sd128;
    cfg.qual.window_high = 8'sd127;
    cfg.qual.late_time = 8'sd0;
    cfg.sets[0] = '{enable: 1, no_prompt: 0, displaced_min: 0, fraction_min: 0, time_min: -8'sd128, energy_min: 10};
    cfg.sets[1] = '{enable: 1, no_prompt: 0, displaced_min: 0, fraction_min: 0, time_min: 8'sd0, energy_min: 1};
    cfg.sets[2] = '{enable: 1, no_prompt: 1, displaced_min: 0, fraction_min: 0, time_min: -8'sd128, energy_min: 0};
    cfg.sets[3] = '{enable: 1, no_prompt: 0, displaced_min: 2, fraction_min: 8, time_min: -8'sd128, energy_min: 0};
    return cfg;
  endfunction

  function automatic tile_cfg_t settings_b();
    tile_cfg_t cfg;
    cfg = settings_a();
    cfg.qual.cell_threshold = 10'd30;
    cfg.qual.late_time = 8'sd8;
    cfg.sets[0].energy_min = 13'd50;
    cfg.sets[1].enable = 1'b0;
    return cfg;
  endfunction

  // Results seen, and the cycle each first beat was seen
  result_t seen[$];
  int seen_cycle[$];
  int last_word_cycle [int];
  int cycle;
  int errors;
  int first_xid;
  int restart_cycle;

  function automatic void note_last(int xid, int c);
    if (!last_word_cycle.exists(xid) || last_word_cycle[xid] < c) begin
      last_word_cycle[xid] = c;
    end
  endfunction

  task automatic build_plan();
    tile_cfg_t a;
    tile_cfg_t b;
    plan_end = 0;
    a = settings_a();
    b = settings_b();
    first_xid = 3560;

    // Reset, a word before the start, the start at 3560 and settings applied from it
    reset_at(0, 6);
    settings.push_back('{from_xid: 3560, cfg: CFG_RESET});
    cone(12, 0, 3557, 3, cells_of(40, 0), 0);
    config_word(20, int'(CFG_START), CFG_DATA_W'(3560));
    cone(22, 1, 3559, 9, cells_of(40, 0), 0);
    track(23, 1, 3559, 9, 0, 0, 0);
    apply_settings(24, a, 3560);

    // 3560: pairing on both lanes
    cone(40, 0, 3560, 0, cells_of(50, 4));
    cone(40, 1, 3560, 1, cells_of(80, -4, 80, 6));
    cone(41, 0, 3560, 2, cells_of(80, 2));
    cone(41, 1, 3560, 3, cells_of(20, -20));
    cone(42, 0, 3560, 4, cells_of(200, 12, 100, 1));
    cone_marker(42, 3560);
    track(45, 0, 3560, 0, 0, 3);
    track(45, 1, 3560, 1, 1, 0);
    track(46, 0, 3560, 2, 0, 2);
    track(46, 1, 3560, 3, 0, 0);
    track(47, 0, 3560, 4, 2, 5);
    track_marker(47, 3560);
    note_last(3560, 47);

    // 3561: orphans on both streams and both lanes
    cone(76, 0, 3561, 0, cells_of(30, 1));
    cone(76, 1, 3561, 9, cells_of(60, 1));
    cone(77, 0, 3561, 2, cells_of(31, 1));
    cone(78, 0, 3561, 4, cells_of(32, 1));
    cone(79, 0, 3561, 6, cells_of(33, 1));
    cone_marker(79, 3561);
    track(80, 0, 3561, 2, 0, 0);
    track(81, 0, 3561, 5, 0, 0);
    track(82, 0, 3561, 6, 0, 0);
    track(85, 1, 3561, 11, 0, 0);
    track_marker(85, 3561);

    // 3562: the cone marker is lost, so the crossing closes on the cone stream with 3563
    cone(110, 0, 3562, 1, cells_of(70, 3));
    cone(111, 1, 3562, 2, cells_of(71, 3));
    track(112, 0, 3562, 1, 0, 0);
    track(113, 1, 3562, 2, 0, 0);
    track_marker(113, 3562);
    crossings[3562].cone_missing = 1;

    // 3563: track words first, the last cone comes last
    track(146, 0, 3563, 5, 0, 0);
    track(146, 1, 3563, 6, 0, 0);
    track_marker(146, 3563);
    cone(150, 0, 3563, 5, cells_of(90, 0));
    cone(151, 1, 3563, 6, cells_of(91, 0));
    cone_marker(151, 3563);
    note_last(3563, 151);

    // 0: no markers at all, closed by the time-out 68 cycles after the first word
    cone(190, 0, 0, 3, cells_of(44, 5));
    cone(191, 1, 0, 4, cells_of(45, 5));
    track(192, 0, 0, 3, 0, 0);
    track(193, 1, 0, 4, 0, 0);
    track(190 + TIMEOUT - 1, 1, 0, 9, 0, 0);
    cone(190 + TIMEOUT, 0, 0, 9, cells_of(46, 5), 0);
    stale_expected += 1;
    crossings[0].cone_missing = 1;
    crossings[0].track_missing = 1;

    // 1: a cone and a track word after their own markers are stale
    cone(300, 0, 1, 1, cells_of(60, 2));
    cone(301, 1, 1, 2, cells_of(61, 2));
    cone_marker(301, 1);
    cone(304, 0, 1, 20, cells_of(62, 2), 0);
    track(302, 0, 1, 1, 0, 0);
    track(302, 1, 1, 2, 0, 0);
    track_marker(302, 1);
    track(306, 1, 1, 22, 0, 0, 0);
    stale_expected += 2;

    // 2 and 3 close a cycle apart, when the track markers come in consecutive cycles
    cone(340, 0, 2, 0, cells_of(100, 1));
    cone(340, 1, 2, 1, cells_of(101, 1));
    cone(341, 0, 2, 2, cells_of(102, 1));
    cone(345, 0, 2, 30, cells_of(103, 1));
    cone_marker(345, 2);
    track(356, 0, 2, 0, 0, 0);
    track(356, 1, 2, 1, 0, 0);
    track(357, 0, 2, 2, 0, 0);
    track(389, 0, 2, 30, 0, 0);
    track_marker(389, 2);
    cone(374, 0, 3, 5, cells_of(110, 1));
    cone(375, 1, 3, 6, cells_of(111, 1));
    cone(376, 0, 3, 8, cells_of(112, 1));
    cone_marker(376, 3);
    track(390, 0, 3, 5, 0, 0);
    track_marker(390, 3);

    // 4: two insertions a cycle, ties on the sum going to the lower index
    cone(410, 0, 4, 10, cells_of(100, 1));
    cone(410, 1, 4, 5, cells_of(100, 1));
    cone(411, 0, 4, 12, cells_of(101, 1));
    cone(411, 1, 4, 7, cells_of(100, 1));
    cone(412, 0, 4, 14, cells_of(100, 1));
    cone(412, 1, 4, 9, cells_of(99, 1));
    cone(413, 0, 4, 16, cells_of(100, 1));
    cone(413, 1, 4, 11, cells_of(100, 1));
    cone_marker(413, 4);
    for (int k = 0; k < 4; k++) begin
      track(424 + k, 0, 4, 10 + 2 * k, 0, 0);
      track(424 + k, 1, 4, 5 + 2 * k, 0, 0);
    end
    track_marker(427, 4);

    // 5, 6 and 7: settings applied from 7, committed while 5 was the newest crossing, so that
    // 6 is still in the lanes and the join when 7 starts
    cone(450, 0, 5, 1, cells_of(20, 1));
    cone_marker(450, 5);
    track(452, 0, 5, 1, 0, 0);
    track_marker(452, 5);
    apply_settings(472, b, 7);
    cone(484, 0, 6, 1, cells_of(20, 1));
    cone(485, 1, 6, 2, cells_of(60, 10, 40, -3));
    cone(486, 0, 6, 3, cells_of(120, 1));
    cone_marker(486, 6);
    track(500, 0, 6, 1, 0, 0);
    track(501, 1, 6, 2, 0, 0);
    track(502, 0, 6, 3, 0, 0);
    track_marker(502, 6);
    cone(518, 0, 7, 1, cells_of(20, 1));
    cone(519, 1, 7, 2, cells_of(60, 10, 40, -3));
    cone(520, 0, 7, 3, cells_of(120, 1));
    cone_marker(520, 7);
    track(534, 0, 7, 1, 0, 0);
    track(535, 1, 7, 2, 0, 0);
    track(536, 0, 7, 3, 0, 0);
    track_marker(536, 7);

    // 8: three candidates held in a bank when the reset comes; after the restart at 50 the
    // first result holds only its own candidate
    cone(560, 0, 8, 1, cells_of(200, 1));
    cone(560, 1, 8, 2, cells_of(201, 1));
    cone(561, 0, 8, 3, cells_of(202, 1));
    track(562, 0, 8, 1, 0, 0);
    track(562, 1, 8, 2, 0, 0);
    track(563, 0, 8, 3, 0, 0);
    reset_at(600, 6);
    restart_cycle = 606;
    config_word(620, int'(CFG_START), CFG_DATA_W'(50));
    apply_settings(622, a, 50);
    cone(640, 0, 50, 7, cells_of(77, 2));
    cone_marker(640, 50);
    track(642, 0, 50, 7, 0, 0);
    track_marker(642, 50);
    cone(676, 1, 51, 4, cells_of(66, 2));
    cone_marker(676, 51);
    track(678, 1, 51, 4, 0, 0);
    track_marker(678, 51);

    // 52 to 55: settings b committed while 52 is the newest crossing, so from 54, then both
    // streams jump to 55, whose first cones come two cycles after its first track words. The
    // copy of 55's bank held the old settings for 53 until the jump.
    cone(710, 0, 52, 1, cells_of(20, 1, 40, 2));
    cone(710, 1, 52, 2, cells_of(25, 3));
    cone_marker(710, 52);
    track(712, 0, 52, 1, 0, 0);
    track(712, 1, 52, 2, 0, 0);
    track_marker(712, 52);
    apply_settings(720, b, 54);
    for (int k = 0; k < 4; k++) begin
      track(742 + k, 0, 55, 2 * k, 0, 0);
      track(742 + k, 1, 55, 2 * k + 1, 0, 0);
      cone(744 + k, 0, 55, 2 * k, cells_of(20 + k, 1, 40, 2));
      cone(744 + k, 1, 55, 2 * k + 1, cells_of(26, 3, 22 + k, -1));
    end
    track_marker(745, 55);
    cone_marker(747, 55);
    for (int x = 53; x < 55; x++) begin
      crossing_t skipped;
      skipped.cone_missing = 1;
      skipped.track_missing = 1;
      crossings[x] = skipped;
    end

    // 56 to 59: settings a committed while 56 is the newest crossing, so from 58, then both
    // streams jump to 59 with its first cones four cycles ahead of its first track words. The
    // first cones of 59 are qualified on a, though no word of 58 or later has reached the tile.
    cone(780, 0, 56, 1, cells_of(20, 1, 40, 2));
    cone_marker(780, 56);
    track(782, 0, 56, 1, 0, 0);
    track_marker(782, 56);
    apply_settings(790, a, 58);
    for (int k = 0; k < 4; k++) begin
      cone(812 + k, 0, 59, 2 * k, cells_of(20 + k, 1, 40, 2));
      cone(812 + k, 1, 59, 2 * k + 1, cells_of(26, 3, 22 + k, -1));
      track(816 + k, 0, 59, 2 * k, 0, 0);
      track(816 + k, 1, 59, 2 * k + 1, 0, 0);
    end
    cone_marker(815, 59);
    track_marker(819, 59);
    for (int x = 57; x < 59; x++) begin
      crossing_t skipped;
      skipped.cone_missing = 1;
      skipped.track_missing = 1;
      crossings[x] = skipped;
    end

    // 60 to 63: settings b committed while 60 is the newest crossing, so from 62. Crossing 61
    // reaches the tile late and loses its cone marker, 62 shows only its track marker, and the
    // cones of 63 come with its track words while 61 is still open on the cone stream.
    cone(850, 0, 60, 1, cells_of(20, 1, 40, 2));
    cone_marker(850, 60);
    track(852, 0, 60, 1, 0, 0);
    track_marker(852, 60);
    apply_settings(860, b, 62);
    cone(898, 0, 61, 1, cells_of(20, 1, 40, 2));
    cone(898, 1, 61, 2, cells_of(25, 3));
    track(900, 0, 61, 1, 0, 0);
    track(900, 1, 61, 2, 0, 0);
    track_marker(903, 61);
    crossings[61].cone_missing = 1;
    track_marker(937, 62);
    crossings[62].cone_missing = 1;
    for (int k = 0; k < 4; k++) begin
      cone(938 + k, 0, 63, 2 * k, cells_of(20 + k, 1, 40, 2));
      cone(938 + k, 1, 63, 2 * k + 1, cells_of(26, 3, 22 + k, -1));
      track(938 + k, 0, 63, 2 * k, 0, 0);
      track(938 + k, 1, 63, 2 * k + 1, 0, 0);
    end
    cone_marker(941, 63);
    track_marker(941, 63);

    // 64 to 76: both streams jump from 63 to 76, nine cycles after the last words of 63, with a
    // pair on both lanes in each of 20 cycles, the track words two cycles behind as at the pins.
    // The close steps through the twelve skipped crossings one a cycle, so no cone is refused.
    for (int k = 0; k < 20; k++) begin
      cone(950 + k, 0, 76, 2 * k, cells_of(30 + k, 1, 40, 2));
      cone(950 + k, 1, 76, 2 * k + 1, cells_of(26, 3, 21 + k, -1));
      track(952 + k, 0, 76, 2 * k, 0, 0);
      track(952 + k, 1, 76, 2 * k + 1, 0, 0);
    end
    cone_marker(969, 76);
    track_marker(971, 76);
    for (int x = 64; x < 76; x++) begin
      crossing_t skipped;
      skipped.cone_missing = 1;
      skipped.track_missing = 1;
      crossings[x] = skipped;
    end

    // 77 to 92: both streams jump from 76 to 92, a crossing of one cycle whose markers come with
    // its words before the close steps through 77 to 91, and which shares its marker slot with 76
    cone(1014, 0, 92, 3, cells_of(50, 1));
    cone_marker(1014, 92);
    track(1016, 0, 92, 3, 0, 0);
    track_marker(1016, 92);
    for (int x = 77; x < 92; x++) begin
      crossing_t skipped;
      skipped.cone_missing = 1;
      skipped.track_missing = 1;
      crossings[x] = skipped;
    end

    plan_end += 120;
  endtask

  // Drive, on the falling edge so that the ports are settled at the rising one
  task automatic drive(int c);
    beat_t b;
    touch(c);
    b = plan[c];
    rst_n = !b.reset;
    cone_valid = b.cone_valid;
    cone_last = b.cone_last;
    if (b.cone_xid >= 0) begin
      cone_xid = XID_W'(b.cone_xid);
    end
    trk_valid = b.trk_valid;
    trk_last = b.trk_last;
    if (b.trk_xid >= 0) begin
      trk_xid = XID_W'(b.trk_xid);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      cone_index[INDEX_W*lane +: INDEX_W] = b.cone_index[lane];
      cone_cells[LANE_CELLS_W*lane +: LANE_CELLS_W] = b.cone_cells[lane];
      trk_index[INDEX_W*lane +: INDEX_W] = b.trk_index[lane];
      trk_count[TRACK_W*lane +: TRACK_W] = b.trk_count[lane];
    end
    cfg_valid = b.cfg_valid;
    cfg_addr = b.cfg_addr;
    cfg_data = b.cfg_data;
  endtask

  // Monitor. The drive loop has already counted on to the next cycle at each rising edge,
  // so the port cycle of a sampled beat is one less.
  logic [RESULT_W-1:0] first_beat;
  bit have_first;

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (res_first) begin
        if (have_first) begin
          $error("cycle %0d: first beat without a second beat before it", cycle);
          errors++;
        end
        first_beat = res_data;
        have_first = 1;
        seen_cycle.push_back(cycle - 1);
      end else if (have_first) begin
        seen.push_back(decode(first_beat, res_data));
        have_first = 0;
      end else begin
        $error("cycle %0d: second beat without a first", cycle);
        errors++;
      end
    end else if (have_first) begin
      $error("cycle %0d: result cut after its first beat", cycle);
      errors++;
      have_first = 0;
    end
  end

  // Checks
  task automatic check_results();
    int xid;
    int stale_seen;
    int next_after_reset;
    xid = first_xid;
    stale_seen = 0;
    next_after_reset = -1;
    foreach (seen[i]) begin
      result_t want;
      result_t got;
      got = seen[i];
      if (seen_cycle[i] >= restart_cycle && next_after_reset < 0) begin
        next_after_reset = i;
        xid = 50;
      end
      want = expected_result(xid);
      want.stale = got.stale;
      stale_seen += got.stale;
      if (!same(got, want)) begin
        $error("result %0d:\n  got  %s\n  want %s", i, show(got), show(want));
        errors++;
      end else begin
        $display("result %0d at cycle %0d: %s", i, seen_cycle[i], show(got));
      end
      if (last_word_cycle.exists(xid)) begin
        $display("crossing %0d: first beat %0d cycles after its last word at the tile ports", xid,
                 seen_cycle[i] - last_word_cycle[xid]);
      end
      xid = (xid + 1) % XID_WRAP;
    end
    // Crossings 2 and 3 close a cycle apart, and results leave at most one every two cycles
    if (seen.size() > 7 && seen_cycle[7] - seen_cycle[6] != 2) begin
      $error("results of crossings 2 and 3 are %0d cycles apart, expected 2",
             seen_cycle[7] - seen_cycle[6]);
      errors++;
    end
    if (next_after_reset < 0) begin
      $error("no result after the second reset");
      errors++;
    end
    if (stale_seen != stale_expected) begin
      $error("stale words counted %0d, expected %0d", stale_seen, stale_expected);
      errors++;
    end
    if (seen.size() != 55) begin
      $error("%0d results, expected 55", seen.size());
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    stale_expected = 0;
    have_first = 0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cone_valid = '0;
    cone_index = '0;
    cone_cells = '0;
    cone_xid = '0;
    cone_last = 1'b0;
    trk_valid = '0;
    trk_index = '0;
    trk_count = '0;
    trk_xid = '0;
    trk_last = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    build_plan();
    for (cycle = 0; cycle <= plan_end; cycle++) begin
      @(negedge clk);
      drive(cycle);
    end
    @(negedge clk);
    check_results();
    if (scan_out != '0) begin
      $error("scan_out is not tied low");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS djt_tile_tb");
    end else begin
      $display("FAIL djt_tile_tb: %0d errors", errors);
      $fatal(1, "djt_tile_tb failed");
    end
    $finish;
  end

endmodule
