// Reference model of the delayed-jet trigger engine at the level of words, crossings and records
package djt_model_pkg;
  import djt_pkg::*;

  // Streams and their places in a tile
  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int TRACK = 2;
  localparam int CONE_SIDE = 0;
  localparam int TRACK_SIDE = 1;

  // Framing and readout rules
  localparam int TIMEOUT_CYCLES = 68;
  localparam int AGE_LIMIT = 509;
  localparam int HALF_ORBIT = XID_WRAP / 2;

  // A close caused by the timer or by the other stream can be seen a few cycles apart by the
  // engine and by the model, because the two streams reach a tile through different pipelines.
  // Words and markers that close in on such a close are flagged as ambiguous stimulus.
  localparam int AMBIGUITY_CYCLES = 6;

  // A commit may be held until about this many cycles after every stream has started the
  // previous commit's crossing and every tile has closed the crossing before it
  localparam int HOLD_MARGIN = 12;

  // A commit applies from the newest crossing started three cycles before it, plus this
  localparam int COMMIT_AHEAD = 14;

  // Close causes
  localparam int CAUSE_MARKER = 0;
  localparam int CAUSE_LATER = 1;
  localparam int CAUSE_AHEAD = 2;
  localparam int CAUSE_TIMER = 3;
  localparam int CAUSE_UNSEEN = 4;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_NEWEST = 12'h00C;
  localparam logic [11:0] ADDR_QUALIFIER = 12'h010;
  localparam logic [11:0] ADDR_LATE_TIME = 12'h014;
  localparam logic [11:0] ADDR_SET0 = 12'h020;
  localparam logic [11:0] ADDR_MULT0 = 12'h030;
  localparam logic [11:0] ADDR_COUNTER0 = 12'h080;

  localparam int COUNTER_MISSING_NORTH = 0;
  localparam int COUNTER_MISSING_SOUTH = 1;
  localparam int COUNTER_MISSING_TRACK = 2;
  localparam int COUNTER_UNMATCHED_CONES = 3;
  localparam int COUNTER_UNMATCHED_TRACKS = 4;
  localparam int COUNTER_STALE = 5;
  localparam int COUNTERS = 6;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h444A5401;

  // QUALIFIER resets to threshold 0 and a window of -128 to 127, which passes every cell.
  // Note that this is 0x01FE0000: 0x03FE0000 would make window_high -1.
  localparam logic [31:0] QUALIFIER_RESET = 32'h01FE0000;
  localparam logic [31:0] QUALIFIER_MASK = 32'h03FF_FFFF;
  localparam logic [31:0] LATE_TIME_MASK = 32'h0000_00FF;
  localparam logic [31:0] MULT_MASK = 32'h0000_03FF;

  // One cycle of a stream at the ports
  typedef struct packed {
    logic [XID_W-1:0] xid;
    logic last;
    logic [EDGE_LANES-1:0] valid;
    logic [EDGE_LANES*INDEX_W-1:0] index;
    logic [EDGE_LANES*LANE_CELLS_W-1:0] cells;
  } cone_beat_t;

  typedef struct packed {
    logic [XID_W-1:0] xid;
    logic last;
    logic [TRACK_LANES-1:0] valid;
    logic [TRACK_LANES*INDEX_W-1:0] index;
    logic [TRACK_LANES*TRACK_W-1:0] count;
  } track_beat_t;

  typedef struct packed {
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] late;
    logic signed [TIME_W-1:0] median;
    logic [FRACTION_W-1:0] fraction;
  } features_t;

  typedef struct packed {
    logic [SUM_W-1:0] sum;
    logic [3:0] tile;
    logic [INDEX_W-1:0] index;
    logic [CAND_W-1:0] word;
  } candidate_t;

  typedef struct packed {
    int seq;
    int side;
    bit marker;
    int cycle;
    int cause;
  } close_event_t;

  // Crossing arithmetic on sequence numbers, which count crossings without wrapping
  function automatic int xid_of(int seq);
    return seq % XID_WRAP;
  endfunction

  // The sequence number of xid that lies nearest to reference
  function automatic int seq_near(logic [XID_W-1:0] xid, int reference);
    int distance;
    distance = (int'(xid) - (reference % XID_WRAP) + XID_WRAP) % XID_WRAP;
    if (distance >= HALF_ORBIT) begin
      distance = distance - XID_WRAP;
    end
    return reference + distance;
  endfunction

  function automatic int signed_time(logic [TIME_W-1:0] value);
    logic signed [TIME_W-1:0] t;
    t = value;
    return int'(t);
  endfunction

  // Settings image, as the registers hold it
  class djt_settings;
    logic [31:0] qualifier;
    logic [31:0] late_time;
    logic [31:0] set_word[SETS];
    logic [31:0] mult[SETS];

    function new();
      qualifier = QUALIFIER_RESET;
      late_time = 0;
      for (int k = 0; k < SETS; k++) begin
        set_word[k] = 0;
        mult[k] = 1;
      end
    endfunction

    function djt_settings copy();
      djt_settings other = new();
      other.qualifier = qualifier;
      other.late_time = late_time;
      for (int k = 0; k < SETS; k++) begin
        other.set_word[k] = set_word[k];
        other.mult[k] = mult[k];
      end
      return other;
    endfunction
  endclass

  // Qualifier, sums, median time and late fraction of one cone
  function automatic features_t cone_features(logic [LANE_CELLS_W-1:0] cells, djt_settings settings);
    features_t result;
    int energy[CONE_CELLS];
    int cell_time[CONE_CELLS];
    int order[CONE_CELLS];
    int threshold;
    int window_low;
    int window_high;
    int late_time;
    int sum;
    int late;
    int running;
    int median;

    threshold = int'(settings.qualifier[9:0]);
    window_low = signed_time(settings.qualifier[17:10]);
    window_high = signed_time(settings.qualifier[25:18]);
    late_time = signed_time(settings.late_time[7:0]);

    sum = 0;
    late = 0;
    for (int j = 0; j < CONE_CELLS; j++) begin
      int e;
      int t;
      e = int'(cells[CELL_W*j +: ENERGY_W]);
      t = signed_time(cells[CELL_W*j + ENERGY_W +: TIME_W]);
      if (e < threshold || t < window_low || t > window_high) begin
        e = 0;
      end
      energy[j] = e;
      cell_time[j] = t;
      sum += e;
      if (t > late_time) begin
        late += e;
      end
    end

    // Ascending time, ties to the lower cell index
    for (int j = 0; j < CONE_CELLS; j++) begin
      order[j] = j;
    end
    for (int j = 1; j < CONE_CELLS; j++) begin
      int k;
      int moving;
      moving = order[j];
      k = j - 1;
      while (k >= 0 && cell_time[order[k]] > cell_time[moving]) begin
        order[k + 1] = order[k];
        k--;
      end
      order[k + 1] = moving;
    end

    median = 0;
    running = 0;
    if (sum > 0) begin
      for (int j = 0; j < CONE_CELLS; j++) begin
        running += energy[order[j]];
        if (2 * running >= sum) begin
          median = cell_time[order[j]];
          break;
        end
      end
    end

    result.sum = sum[SUM_W-1:0];
    result.late = late[SUM_W-1:0];
    result.median = median[TIME_W-1:0];
    result.fraction = (sum > 0) ? FRACTION_W'((16 * late) / sum) : '0;
    return result;
  endfunction

  function automatic int cone_energy(int sum);
    return (sum + 1) >> 1;
  endfunction

  // Threshold sets matched by a cone with its track word
  function automatic logic [SETS-1:0] match_mask(features_t features, logic [TRACK_W-1:0] track,
                                                 djt_settings settings);
    logic [SETS-1:0] mask;
    int energy;
    int prompt;
    int displaced;
    energy = cone_energy(int'(features.sum));
    prompt = int'(track[3:0]);
    displaced = int'(track[7:4]);
    mask = '0;
    for (int k = 0; k < SETS; k++) begin
      logic [31:0] w;
      bit hit;
      w = settings.set_word[k];
      hit = w[31];
      hit &= energy >= int'(w[12:0]);
      hit &= signed_time(features.median) >= signed_time(w[20:13]);
      hit &= int'(features.fraction) >= int'(w[25:21]);
      hit &= displaced >= int'(w[29:26]);
      hit &= !(w[30] && prompt != 0);
      mask[k] = hit;
    end
    if (features.sum == 0) begin
      mask = '0;
    end
    return mask;
  endfunction

  function automatic logic [CAND_W-1:0] candidate_word(features_t features, int index, logic [SETS-1:0] mask);
    logic [CAND_W-1:0] word;
    int energy;
    energy = cone_energy(int'(features.sum));
    word = '0;
    word[31:19] = energy[12:0];
    word[18:11] = features.median;
    word[10:4] = index[6:0];
    word[3:0] = mask;
    return word;
  endfunction

  // Rank: larger sum first, then the lower cone index (68 times the tile plus the index)
  function automatic bit ranks_before(candidate_t a, candidate_t b);
    int global_a;
    int global_b;
    if (a.sum != b.sum) begin
      return a.sum > b.sum;
    end
    global_a = CONES_PER_TILE * int'(a.tile) + int'(a.index);
    global_b = CONES_PER_TILE * int'(b.tile) + int'(b.index);
    return global_a < global_b;
  endfunction

  function automatic void rank_sort(ref candidate_t list[$]);
    for (int j = 1; j < list.size(); j++) begin
      candidate_t moving;
      int k;
      moving = list[j];
      k = j - 1;
      while (k >= 0 && ranks_before(moving, list[k])) begin
        list[k + 1] = list[k];
        k--;
      end
      list[k + 1] = moving;
    end
  endfunction

  class djt_cone;
    int tile;
    int lane;
    int index;
    int cycle;
    logic [LANE_CELLS_W-1:0] cells;
    bit paired;
    logic [TRACK_W-1:0] track;

    function new();
      paired = 0;
      track = '0;
    endfunction
  endclass

  class djt_track;
    int tile;
    int lane;
    int index;
    int cycle;
    logic [TRACK_W-1:0] count;
    bit paired;

    function new();
      paired = 0;
    endfunction
  endclass

  // Everything the engine keeps of one crossing
  class djt_crossing;
    int seq;
    djt_cone cones[$];
    djt_track tracks[$];
    bit closed[TILES][2];
    bit missing[TILES][2];
    bit tile_done[TILES];
    int tiles_done;
    bit done;
    int done_cycle;
    int reference_cycle;
    bit latency_exempt;
    int valid_cones;

    bit evaluated;
    int candidate_count;
    int set_count[SETS];
    logic [CAND_W-1:0] tile_word[TILES][TILE_SLOTS];
    logic [63:0] record[5];

    function new(int seq);
      this.seq = seq;
      reference_cycle = -1;
      tiles_done = 0;
      done = 0;
      done_cycle = 0;
      latency_exempt = 0;
      valid_cones = 0;
      evaluated = 0;
      candidate_count = 0;
      for (int t = 0; t < TILES; t++) begin
        tile_done[t] = 0;
        for (int side = 0; side < 2; side++) begin
          closed[t][side] = 0;
          missing[t][side] = 0;
        end
      end
    endfunction
  endclass

  // Framing of one tile: its own cone stream and the track stream.
  // In the local view a stream shows a crossing only by the tile's own lanes or a marker,
  // in the wide view by any lane of the stream. The model counts with the wide view and
  // flags stimulus on which the two views disagree.
  class djt_tile_frame;
    int tile;
    bit local_view;
    int closed_upto[2];
    int newest_shown;
    int first_seen[int];
    int close_cycle[2][int];
    int close_cause[2][int];
    int last_event[2][int];
    close_event_t events[$];

    function new(int tile, bit local_view, int first_seq);
      this.tile = tile;
      this.local_view = local_view;
      closed_upto[0] = first_seq - 1;
      closed_upto[1] = first_seq - 1;
      newest_shown = first_seq - 1;
    endfunction

    function bit is_closed(int side, int seq);
      return seq <= closed_upto[side];
    endfunction

    function void close_to(int side, int upto, int marker_seq, int cycle, int cause);
      while (closed_upto[side] < upto) begin
        close_event_t event_now;
        closed_upto[side]++;
        event_now.seq = closed_upto[side];
        event_now.side = side;
        event_now.marker = (event_now.seq == marker_seq);
        event_now.cycle = cycle;
        event_now.cause = cause;
        close_cycle[side][event_now.seq] = cycle;
        close_cause[side][event_now.seq] = cause;
        events.push_back(event_now);
      end
    endfunction

    function void tick(int cycle);
      int seqs[$];
      foreach (first_seen[s]) begin
        seqs.push_back(s);
      end
      foreach (seqs[i]) begin
        int s;
        s = seqs[i];
        if (is_closed(0, s) && is_closed(1, s)) begin
          first_seen.delete(s);
        end else if (cycle >= first_seen[s] + TIMEOUT_CYCLES) begin
          close_to(0, s, -1, cycle, CAUSE_TIMER);
          close_to(1, s, -1, cycle, CAUSE_TIMER);
          first_seen.delete(s);
        end
      end
    endfunction

    function void show(int cycle, int side, int seq);
      if (seq > newest_shown) begin
        newest_shown = seq;
      end
      if (!(is_closed(0, seq) && is_closed(1, seq)) && !first_seen.exists(seq)) begin
        first_seen[seq] = cycle;
      end
      close_to(side, seq - 1, -1, cycle, CAUSE_LATER);
      close_to(1 - side, seq - 2, -1, cycle, CAUSE_AHEAD);
    endfunction

    // A crossing that the tile's own lanes and markers have not shown, with nothing later shown
    // either, closes empty on both streams once the crossing before it has closed and some stream
    // at the pins has shown the crossing two after it. ahead is the newest crossing that any
    // stream has shown. Both views go by the local view's newest crossing, because the wide view
    // would otherwise close such a crossing later than the local one whenever other lanes show it.
    function void close_unseen(int cycle, int ahead, int newest_own);
      int seq;
      seq = ((closed_upto[0] < closed_upto[1]) ? closed_upto[0] : closed_upto[1]) + 1;
      while (seq > newest_own && seq + 2 <= ahead) begin
        close_to(0, seq, -1, cycle, CAUSE_UNSEEN);
        close_to(1, seq, -1, cycle, CAUSE_UNSEEN);
        seq++;
      end
    endfunction

    function void marker(int cycle, int side, int seq);
      if (!is_closed(side, seq)) begin
        last_event[side][seq] = cycle;
        close_to(side, seq, seq, cycle, CAUSE_MARKER);
      end
    endfunction

    function void note_word(int cycle, int side, int seq);
      last_event[side][seq] = cycle;
    endfunction

    function void forget_before(int seq);
      for (int side = 0; side < 2; side++) begin
        int old[$];
        int s;
        if (close_cycle[side].first(s)) begin
          do begin
            if (s < seq) begin
              old.push_back(s);
            end
          end while (close_cycle[side].next(s));
        end
        foreach (old[i]) begin
          close_cycle[side].delete(old[i]);
          close_cause[side].delete(old[i]);
          if (last_event[side].exists(old[i])) begin
            last_event[side].delete(old[i]);
          end
        end
      end
    endfunction
  endclass

  // The whole engine
  class djt_model;
    // Start after a core reset
    bit waiting_start;
    bit released;
    int release_cycle;
    int first_seq;
    int reference_seq;
    bit reference_valid;

    // Port cycles kept until the first crossing is known
    int log_cycle[$];
    cone_beat_t log_north[$];
    cone_beat_t log_south[$];
    track_beat_t log_track[$];

    djt_tile_frame frame_wide[TILES];
    djt_tile_frame frame_local[TILES];
    djt_crossing crossings[int];
    int newest_done;
    int done_seq_history[$];
    int done_cycle_history[$];
    int newest_started;
    int started_seq_history[$];
    int started_cycle_history[$];
    int stream_newest[3];
    int stream_seq_history[3][$];
    int stream_cycle_history[3][$];
    // Every stream's starts again, in flat lists that commit_release reads. Verilator 5.046
    // pushes into the wrong queue of an array of queues under a variable index, so the two
    // histories above lose entries. The older checks that read them are left as they are.
    int start_stream[$];
    int start_seq[$];
    int start_cycle[$];

    // Settings: what the registers hold, and what the engine applies from which crossing
    djt_settings written;
    djt_settings applied[$];
    int applied_from[$];
    djt_settings commit_snapshot;
    bit commit_open;
    int commit_min_seq;
    bit commit_before_start;
    bit commit_maybe_held;
    // Commits taken after the open one was released, oldest first, each with the settings
    // written before it
    djt_settings later_snapshot[$];
    int later_cycle[$];
    bit later_before_start[$];

    longint unsigned counter[COUNTERS];

    // Faults of the stimulus and of the model's own bookkeeping
    string faults[$];

    function new();
      written = new();
      reference_valid = 0;
      reference_seq = 0;
      release_cycle = 0;
      commit_min_seq = 0;
      core_reset();
    endfunction

    function void fault(string text);
      faults.push_back(text);
    endfunction

    function void core_reset();
      djt_settings defaults;
      waiting_start = 1;
      released = 0;
      first_seq = 0;
      log_cycle.delete();
      log_north.delete();
      log_south.delete();
      log_track.delete();
      crossings.delete();
      newest_done = -1;
      done_seq_history.delete();
      done_cycle_history.delete();
      newest_started = -1;
      started_seq_history.delete();
      started_cycle_history.delete();
      for (int s = 0; s < 3; s++) begin
        stream_newest[s] = -1;
        stream_seq_history[s].delete();
        stream_cycle_history[s].delete();
      end
      start_stream.delete();
      start_seq.delete();
      start_cycle.delete();
      written = new();
      defaults = new();
      applied.delete();
      applied_from.delete();
      applied.push_back(defaults);
      applied_from.push_back(-1);
      commit_open = 0;
      later_snapshot.delete();
      later_cycle.delete();
      later_before_start.delete();
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] = 0;
      end
    endfunction

    function void release_reset(int cycle);
      released = 1;
      release_cycle = cycle;
    endfunction

    function int map_xid(logic [XID_W-1:0] xid);
      if (!reference_valid) begin
        reference_seq = 4 * XID_WRAP + int'(xid);
        reference_valid = 1;
      end
      return seq_near(xid, reference_seq);
    endfunction

    function void bump_reference(int seq);
      if (seq > reference_seq) begin
        reference_seq = seq;
      end
    endfunction

    function void count_up(int which, int amount);
      longint unsigned next;
      next = counter[which] + longint'(amount);
      counter[which] = (next > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : next;
    endfunction

    function djt_crossing crossing(int seq);
      if (!crossings.exists(seq)) begin
        crossings[seq] = new(seq);
      end
      return crossings[seq];
    endfunction

    // Port cycle, as sampled at the clock edge
    function void step(int cycle, cone_beat_t north, cone_beat_t south, track_beat_t track);
      bit shows;
      if (!released) begin
        return;
      end
      shows = north.last || (|north.valid) || south.last || (|south.valid) || track.last || (|track.valid);
      if (waiting_start) begin
        if (shows) begin
          log_cycle.push_back(cycle);
          log_north.push_back(north);
          log_south.push_back(south);
          log_track.push_back(track);
        end
        return;
      end
      process(cycle, north, south, track);
    endfunction

    // First crossing after a reset, from the streams as the engine could have seen them
    // from any release cycle up to 40 cycles after the port's, each stream up to three
    // cycles late. Returns the set of crossings that the start rule allows.
    function void start_candidates(ref int allowed[$]);
      allowed.delete();
      if (log_cycle.size() == 0) begin
        return;
      end
      for (int start = release_cycle - 2; start <= release_cycle + 40; start++) begin
        for (int lag = 0; lag < 64; lag++) begin
          int stream_lag[3];
          bit seen[3];
          int highest;
          bit found;
          stream_lag[NORTH] = lag % 4;
          stream_lag[SOUTH] = (lag / 4) % 4;
          stream_lag[TRACK] = lag / 16;
          seen = '{0, 0, 0};
          highest = -1;
          found = 0;
          for (int i = 0; i < log_cycle.size() && !found; i++) begin
            bit shows[3];
            int seq[3];
            shows[NORTH] = log_north[i].last || (|log_north[i].valid);
            shows[SOUTH] = log_south[i].last || (|log_south[i].valid);
            shows[TRACK] = log_track[i].last || (|log_track[i].valid);
            seq[NORTH] = shows[NORTH] ? map_xid(log_north[i].xid) : -1;
            seq[SOUTH] = shows[SOUTH] ? map_xid(log_south[i].xid) : -1;
            seq[TRACK] = shows[TRACK] ? map_xid(log_track[i].xid) : -1;
            for (int s = 0; s < 3; s++) begin
              if (shows[s] && log_cycle[i] + stream_lag[s] >= start) begin
                seen[s] = 1;
                if (seq[s] > highest) begin
                  highest = seq[s];
                end
              end
            end
            found = seen[NORTH] && seen[SOUTH] && seen[TRACK];
          end
          if (found) begin
            bit known;
            known = 0;
            foreach (allowed[k]) begin
              known |= (allowed[k] == highest + 2);
            end
            if (!known) begin
              allowed.push_back(highest + 2);
            end
          end
        end
      end
    endfunction

    // The engine has told its first crossing: check it against the start rule and run the kept cycles
    function bit resolve_start(logic [XID_W-1:0] first_xid, output string message);
      int allowed[$];
      int seq;
      bit ok;
      message = "";
      if (!waiting_start) begin
        if (xid_of(first_seq) != int'(first_xid)) begin
          message = $sformatf("first crossing %0d, but %0d was found before", first_xid, xid_of(first_seq));
          return 0;
        end
        return 1;
      end
      start_candidates(allowed);
      if (allowed.size() == 0) begin
        message = "first crossing given before every stream showed a crossing";
        return 0;
      end
      seq = seq_near(first_xid, allowed[0]);
      ok = 0;
      foreach (allowed[k]) begin
        ok |= (allowed[k] == seq);
      end
      if (!ok) begin
        string list;
        list = "";
        foreach (allowed[k]) begin
          list = {list, $sformatf(" %0d", xid_of(allowed[k]))};
        end
        message = $sformatf("first crossing %0d, the start rule allows%s", first_xid, list);
      end
      begin_at(seq);
      return ok;
    endfunction

    function void begin_at(int seq);
      first_seq = seq;
      bump_reference(seq);
      for (int t = 0; t < TILES; t++) begin
        frame_wide[t] = new(t, 0, seq);
        frame_local[t] = new(t, 1, seq);
      end
      waiting_start = 0;
      for (int i = 0; i < log_cycle.size(); i++) begin
        process(log_cycle[i], log_north[i], log_south[i], log_track[i]);
      end
      log_cycle.delete();
      log_north.delete();
      log_south.delete();
      log_track.delete();
    endfunction

    function void process(int cycle, cone_beat_t north, cone_beat_t south, track_beat_t track);
      bit shows[3];
      int seq[3];
      logic [XID_W-1:0] xid[3];
      int ahead;

      xid[NORTH] = north.xid;
      xid[SOUTH] = south.xid;
      xid[TRACK] = track.xid;
      shows[NORTH] = north.last || (|north.valid);
      shows[SOUTH] = south.last || (|south.valid);
      shows[TRACK] = track.last || (|track.valid);
      for (int s = 0; s < 3; s++) begin
        seq[s] = shows[s] ? map_xid(xid[s]) : -1;
        // A commit counts crossings started before F too
        if (shows[s] && seq[s] > newest_started) begin
          newest_started = seq[s];
          started_seq_history.push_back(seq[s]);
          started_cycle_history.push_back(cycle);
        end
        if (shows[s] && seq[s] >= first_seq) begin
          if (seq[s] > stream_newest[s]) begin
            stream_newest[s] = seq[s];
            stream_seq_history[s].push_back(seq[s]);
            stream_cycle_history[s].push_back(cycle);
            start_stream.push_back(s);
            start_seq.push_back(seq[s]);
            start_cycle.push_back(cycle);
          end
          bump_reference(seq[s]);
        end
      end
      ahead = stream_newest[NORTH];
      for (int s = 1; s < 3; s++) begin
        if (stream_newest[s] > ahead) begin
          ahead = stream_newest[s];
        end
      end

      for (int t = 0; t < TILES; t++) begin
        int cone_stream;
        cone_beat_t cone;
        logic [1:0] own_cones;
        logic [1:0] own_tracks;
        cone_stream = (t < TILES / 2) ? NORTH : SOUTH;
        cone = (t < TILES / 2) ? north : south;
        for (int j = 0; j < LANES; j++) begin
          own_cones[j] = cone.valid[(t % (TILES / 2)) * LANES + j];
          own_tracks[j] = track.valid[t * LANES + j];
        end

        frame_wide[t].tick(cycle);
        frame_local[t].tick(cycle);
        drain(t, cycle);

        if (shows[cone_stream] && seq[cone_stream] >= first_seq) begin
          side_cycle(t, CONE_SIDE, cycle, seq[cone_stream], cone.last, own_cones, cone, track);
        end
        if (shows[TRACK] && seq[TRACK] >= first_seq) begin
          side_cycle(t, TRACK_SIDE, cycle, seq[TRACK], track.last, own_tracks, cone, track);
        end

        frame_wide[t].close_unseen(cycle, ahead, frame_local[t].newest_shown);
        frame_local[t].close_unseen(cycle, ahead, frame_local[t].newest_shown);
        drain(t, cycle);
      end
    endfunction

    // One stream's cycle as one tile takes it
    function void side_cycle(int t, int side, int cycle, int seq, bit last, logic [1:0] own,
                             cone_beat_t cone, track_beat_t track);
      frame_wide[t].show(cycle, side, seq);
      if (own != 0 || last) begin
        frame_local[t].show(cycle, side, seq);
      end
      drain(t, cycle);

      for (int j = 0; j < LANES; j++) begin
        bit stale_wide;
        bit stale_local;
        if (!own[j]) begin
          continue;
        end
        stale_wide = frame_wide[t].is_closed(side, seq);
        stale_local = frame_local[t].is_closed(side, seq);
        if (stale_wide != stale_local) begin
          fault($sformatf("cycle %0d: tile %0d takes a word of crossing %0d as stale in one view only",
                          cycle, t, xid_of(seq)));
        end
        check_late_word(t, side, seq, cycle);
        if (stale_wide) begin
          count_up(COUNTER_STALE, 1);
          continue;
        end
        frame_wide[t].note_word(cycle, side, seq);
        add_word(t, side, j, seq, cycle, cone, track);
      end

      if (last) begin
        if (frame_wide[t].is_closed(side, seq)) begin
          check_late_word(t, side, seq, cycle);
        end else begin
          djt_crossing x;
          x = crossing(seq);
          if (cycle > x.reference_cycle) begin
            x.reference_cycle = cycle;
          end
        end
        frame_wide[t].marker(cycle, side, seq);
        frame_local[t].marker(cycle, side, seq);
        drain(t, cycle);
      end
    endfunction

    function void check_late_word(int t, int side, int seq, int cycle);
      if (frame_wide[t].close_cycle[side].exists(seq)) begin
        int cause;
        cause = frame_wide[t].close_cause[side][seq];
        if ((cause == CAUSE_TIMER || cause == CAUSE_AHEAD) &&
            cycle - frame_wide[t].close_cycle[side][seq] <= AMBIGUITY_CYCLES) begin
          fault($sformatf("cycle %0d: tile %0d gets a word or marker of crossing %0d just after it closed by %s",
                          cycle, t, xid_of(seq), cause == CAUSE_TIMER ? "time-out" : "a crossing two ahead"));
        end
        if (cause == CAUSE_UNSEEN) begin
          fault($sformatf("cycle %0d: tile %0d gets a word or marker of crossing %0d after closing it unseen",
                          cycle, t, xid_of(seq)));
        end
      end
    endfunction

    function void add_word(int t, int side, int j, int seq, int cycle, cone_beat_t cone, track_beat_t track);
      djt_crossing x;
      x = crossing(seq);
      if (cycle > x.reference_cycle) begin
        x.reference_cycle = cycle;
      end
      if (side == CONE_SIDE) begin
        djt_cone c;
        int lane;
        c = new();
        lane = (t % (TILES / 2)) * LANES + j;
        c.tile = t;
        c.lane = j;
        c.index = int'(cone.index[INDEX_W*lane +: INDEX_W]);
        c.cells = cone.cells[LANE_CELLS_W*lane +: LANE_CELLS_W];
        c.cycle = cycle;
        x.cones.push_back(c);
        x.valid_cones++;
      end else begin
        djt_track w;
        int lane;
        w = new();
        lane = t * LANES + j;
        w.tile = t;
        w.lane = j;
        w.index = int'(track.index[INDEX_W*lane +: INDEX_W]);
        w.count = track.count[TRACK_W*lane +: TRACK_W];
        w.cycle = cycle;
        x.tracks.push_back(w);
      end
    endfunction

    // Close events of both views
    function void drain(int t, int cycle);
      while (frame_wide[t].events.size() > 0) begin
        close_event_t e;
        djt_crossing x;
        e = frame_wide[t].events.pop_front();
        x = crossing(e.seq);
        x.closed[t][e.side] = 1;
        x.missing[t][e.side] = !e.marker;
        if (!e.marker) begin
          x.latency_exempt = 1;
          if (t == 0 && e.side == CONE_SIDE) begin
            count_up(COUNTER_MISSING_NORTH, 1);
          end
          if (t == 0 && e.side == TRACK_SIDE) begin
            count_up(COUNTER_MISSING_TRACK, 1);
          end
          if (t == TILES / 2 && e.side == CONE_SIDE) begin
            count_up(COUNTER_MISSING_SOUTH, 1);
          end
        end
        if ((e.cause == CAUSE_TIMER || e.cause == CAUSE_AHEAD) &&
            frame_wide[t].last_event[e.side].exists(e.seq) &&
            e.cycle - frame_wide[t].last_event[e.side][e.seq] <= AMBIGUITY_CYCLES) begin
          fault($sformatf("cycle %0d: tile %0d closes crossing %0d by %s just after its last word or marker",
                          e.cycle, t, xid_of(e.seq), e.cause == CAUSE_TIMER ? "time-out" : "a crossing two ahead"));
        end
        if (x.closed[t][0] && x.closed[t][1] && !x.tile_done[t]) begin
          tile_close(x, t, e.cycle);
        end
      end
      while (frame_local[t].events.size() > 0) begin
        close_event_t e;
        djt_crossing x;
        e = frame_local[t].events.pop_front();
        x = crossing(e.seq);
        if (!x.closed[t][e.side] || x.missing[t][e.side] != !e.marker) begin
          fault($sformatf("cycle %0d: tile %0d closes crossing %0d differently in the two views",
                          e.cycle, t, xid_of(e.seq)));
        end
      end
    endfunction

    // Join by lane and index, and count the words left over
    function void tile_close(djt_crossing x, int t, int cycle);
      x.tile_done[t] = 1;
      x.tiles_done++;
      foreach (x.cones[i]) begin
        if (x.cones[i].tile != t) begin
          continue;
        end
        foreach (x.tracks[k]) begin
          if (x.tracks[k].tile == t && !x.tracks[k].paired && x.tracks[k].lane == x.cones[i].lane &&
              x.tracks[k].index == x.cones[i].index) begin
            x.tracks[k].paired = 1;
            x.cones[i].paired = 1;
            x.cones[i].track = x.tracks[k].count;
            break;
          end
        end
        if (!x.cones[i].paired) begin
          count_up(COUNTER_UNMATCHED_CONES, 1);
        end
      end
      foreach (x.tracks[k]) begin
        if (x.tracks[k].tile == t && !x.tracks[k].paired) begin
          count_up(COUNTER_UNMATCHED_TRACKS, 1);
        end
      end
      if (x.tiles_done == TILES) begin
        int expected;
        expected = (newest_done < 0) ? first_seq : newest_done + 1;
        if (x.seq != expected) begin
          fault($sformatf("model: crossing %0d closed out of order", xid_of(x.seq)));
        end
        x.done = 1;
        x.done_cycle = cycle;
        newest_done = x.seq;
        done_seq_history.push_back(x.seq);
        done_cycle_history.push_back(cycle);
        prune();
      end
    endfunction

    function void prune();
      int old[$];
      foreach (crossings[s]) begin
        if (s < newest_done - 2 * AGE_LIMIT) begin
          old.push_back(s);
        end
      end
      foreach (old[i]) begin
        crossings.delete(old[i]);
      end
      if (old.size() > 0) begin
        for (int t = 0; t < TILES; t++) begin
          frame_wide[t].forget_before(newest_done - 16);
          frame_local[t].forget_before(newest_done - 16);
        end
      end
      while (done_seq_history.size() > 4 * AGE_LIMIT) begin
        void'(done_seq_history.pop_front());
        void'(done_cycle_history.pop_front());
      end
      while (started_seq_history.size() > 4 * AGE_LIMIT) begin
        void'(started_seq_history.pop_front());
        void'(started_cycle_history.pop_front());
      end
      while (start_seq.size() > 12 * AGE_LIMIT) begin
        void'(start_stream.pop_front());
        void'(start_seq.pop_front());
        void'(start_cycle.pop_front());
      end
      for (int s = 0; s < 3; s++) begin
        while (stream_seq_history[s].size() > 4 * AGE_LIMIT) begin
          void'(stream_seq_history[s].pop_front());
          void'(stream_cycle_history[s].pop_front());
        end
      end
    endfunction

    // Newest crossing closed in every tile at or before a cycle, -1 if none
    function int done_by(int cycle);
      int result;
      result = -1;
      foreach (done_cycle_history[i]) begin
        if (done_cycle_history[i] <= cycle) begin
          result = done_seq_history[i];
        end
      end
      return result;
    endfunction

    function int started_by(int cycle);
      int result;
      result = -1;
      foreach (started_cycle_history[i]) begin
        if (started_cycle_history[i] <= cycle) begin
          result = started_seq_history[i];
        end
      end
      return result;
    endfunction

    // Oldest of the three streams' newest crossings at or before a cycle, -1 if a stream has shown none
    function int all_started_by(int cycle);
      int result;
      result = 1 << 30;
      for (int s = 0; s < 3; s++) begin
        int newest;
        newest = -1;
        foreach (stream_cycle_history[s][i]) begin
          if (stream_cycle_history[s][i] <= cycle) begin
            newest = stream_seq_history[s][i];
          end
        end
        if (newest < result) begin
          result = newest;
        end
      end
      return result;
    endfunction

    function djt_settings settings_for(int seq);
      for (int i = applied.size() - 1; i >= 0; i--) begin
        if (applied_from[i] <= seq) begin
          return applied[i];
        end
      end
      return applied[0];
    endfunction

    // Features, match, the tiles' four best, the merge and the record
    function void evaluate(djt_crossing x);
      djt_settings settings;
      candidate_t merged[$];
      logic [63:0] header;
      logic [SETS-1:0] fire;

      settings = settings_for(x.seq);
      x.candidate_count = 0;
      for (int k = 0; k < SETS; k++) begin
        x.set_count[k] = 0;
      end
      for (int t = 0; t < TILES; t++) begin
        candidate_t list[$];
        foreach (x.cones[i]) begin
          features_t f;
          logic [SETS-1:0] mask;
          candidate_t c;
          if (x.cones[i].tile != t || !x.cones[i].paired) begin
            continue;
          end
          f = cone_features(x.cones[i].cells, settings);
          mask = match_mask(f, x.cones[i].track, settings);
          if (mask == 0) begin
            continue;
          end
          x.candidate_count++;
          for (int k = 0; k < SETS; k++) begin
            x.set_count[k] += int'(mask[k]);
          end
          c.sum = f.sum;
          c.tile = t[3:0];
          c.index = x.cones[i].index[INDEX_W-1:0];
          c.word = candidate_word(f, x.cones[i].index, mask);
          list.push_back(c);
        end
        rank_sort(list);
        for (int s = 0; s < TILE_SLOTS; s++) begin
          x.tile_word[t][s] = (s < list.size()) ? list[s].word : '0;
          if (s < list.size()) begin
            merged.push_back(list[s]);
          end
        end
      end
      rank_sort(merged);

      fire = '0;
      for (int k = 0; k < SETS; k++) begin
        fire[k] = x.set_count[k] >= int'(settings.mult[k][9:0]);
      end
      header = '0;
      header[11:0] = xid_of(x.seq);
      header[21:12] = x.candidate_count[9:0];
      header[25:22] = fire;
      header[29:26] = (merged.size() > TOP_SLOTS) ? 4'(TOP_SLOTS) : 4'(merged.size());
      for (int s = 0; s < TOP_SLOTS && s < merged.size(); s++) begin
        header[30 + 3*s +: 3] = merged[s].tile[2:0];
      end
      x.record[0] = header;
      for (int b = 1; b <= 4; b++) begin
        logic [31:0] low;
        logic [31:0] high;
        low = (2*b - 2 < merged.size()) ? merged[2*b - 2].word : '0;
        high = (2*b - 1 < merged.size()) ? merged[2*b - 1].word : '0;
        x.record[b] = {high, low};
      end
      x.evaluated = 1;
    endfunction

    function djt_crossing done_crossing(int seq);
      djt_crossing x;
      if (!crossings.exists(seq) || !crossings[seq].done) begin
        return null;
      end
      x = crossings[seq];
      if (!x.evaluated) begin
        evaluate(x);
      end
      return x;
    endfunction

    // Readout response for a request, given the N of its header
    function void readout(logic [XID_W-1:0] xid, int newest_seq, output int status, output logic [63:0] data[16]);
      int age;
      int seq;
      djt_crossing x;
      for (int b = 0; b < 16; b++) begin
        data[b] = '0;
      end
      age = (xid_of(newest_seq) - int'(xid) + XID_WRAP) % XID_WRAP;
      if (age > AGE_LIMIT) begin
        status = 2;
        return;
      end
      seq = newest_seq - age;
      if (seq < first_seq) begin
        status = 3;
        return;
      end
      if (seq == newest_seq && ((seq - first_seq) % 2) == 0) begin
        status = 1;
        return;
      end
      x = done_crossing(seq);
      if (x == null) begin
        fault($sformatf("model: crossing %0d is not kept for the readout", xid_of(seq)));
        status = 0;
        return;
      end
      status = 0;
      for (int t = 0; t < TILES; t++) begin
        data[2*t] = {x.tile_word[t][1], x.tile_word[t][0]};
        data[2*t + 1] = {x.tile_word[t][3], x.tile_word[t][2]};
      end
    endfunction

    // Register accesses
    function bit writable(logic [11:0] addr);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      return a == ADDR_COMMIT || a == ADDR_QUALIFIER || a == ADDR_LATE_TIME ||
             (a >= ADDR_SET0 && a < ADDR_SET0 + 4 * SETS) || (a >= ADDR_MULT0 && a < ADDR_MULT0 + 4 * SETS) ||
             (a >= ADDR_COUNTER0 && a < ADDR_COUNTER0 + 4 * COUNTERS);
    endfunction

    function bit readable(logic [11:0] addr);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      return a == ADDR_ID || a == ADDR_STATUS || a == ADDR_NEWEST || (writable(a) && a != ADDR_COMMIT);
    endfunction

    function logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strb, logic [31:0] mask);
      logic [31:0] result;
      result = old;
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) begin
          result[8*b +: 8] = data[8*b +: 8];
        end
      end
      return result & mask;
    endfunction

    // A write that the slave took; returns the response it must give
    function logic [1:0] register_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      if (!writable(a)) begin
        return RESP_SLVERR;
      end
      if (a == ADDR_QUALIFIER) begin
        written.qualifier = merge_bytes(written.qualifier, data, strb, QUALIFIER_MASK);
      end else if (a == ADDR_LATE_TIME) begin
        written.late_time = merge_bytes(written.late_time, data, strb, LATE_TIME_MASK);
      end else if (a >= ADDR_SET0 && a < ADDR_SET0 + 4 * SETS) begin
        int k;
        k = int'(a - ADDR_SET0) / 4;
        written.set_word[k] = merge_bytes(written.set_word[k], data, strb, 32'hFFFF_FFFF);
      end else if (a >= ADDR_MULT0 && a < ADDR_MULT0 + 4 * SETS) begin
        int k;
        k = int'(a - ADDR_MULT0) / 4;
        written.mult[k] = merge_bytes(written.mult[k], data, strb, MULT_MASK);
      end else if (a >= ADDR_COUNTER0) begin
        counter[int'(a - ADDR_COUNTER0) / 4] = 0;
      end
      return RESP_OKAY;
    endfunction

    // Value a read must return for registers whose value the model holds exactly
    function bit register_value(logic [11:0] addr, output logic [31:0] value, output logic [1:0] resp);
      logic [11:0] a;
      a = {addr[11:2], 2'b00};
      value = '0;
      resp = RESP_OKAY;
      if (!readable(a)) begin
        if (a == ADDR_COMMIT) begin
          return 0;
        end
        resp = RESP_SLVERR;
        return 1;
      end
      if (a == ADDR_ID) begin
        value = ID_VALUE;
      end else if (a == ADDR_STATUS || a == ADDR_NEWEST) begin
        return 0;
      end else if (a == ADDR_QUALIFIER) begin
        value = written.qualifier;
      end else if (a == ADDR_LATE_TIME) begin
        value = written.late_time;
      end else if (a >= ADDR_SET0 && a < ADDR_SET0 + 4 * SETS) begin
        value = written.set_word[int'(a - ADDR_SET0) / 4];
      end else if (a >= ADDR_MULT0 && a < ADDR_MULT0 + 4 * SETS) begin
        value = written.mult[int'(a - ADDR_MULT0) / 4];
      end else begin
        value = counter[int'(a - ADDR_COUNTER0) / 4][31:0];
      end
      return 1;
    endfunction

    // Commit: the settings are taken when the write is. C is the newest crossing that any
    // stream started three or more cycles before, plus 14, or F for a commit written before F
    // was chosen. A commit held behind a pending one takes its C when it is released, which the
    // ports do not show, so only a range is known for it.
    //
    // A COMMIT taken while the open commit is still held (after an AXI reset dropped the held
    // one's response) joins it, and the joined commit applies the settings written before the
    // later write. A COMMIT taken after the release waits behind the open one with its own
    // settings, as any second commit does.
    function void commit_taken(int cycle);
      int previous;
      int ready;
      previous = applied_from[applied_from.size() - 1];
      if (commit_open) begin
        ready = pending_until(previous);
        if (previous >= 0 && (ready < 0 || cycle < ready + 3)) begin
          commit_snapshot = written.copy();
          return;
        end
        if (previous >= 0 && cycle <= ready + HOLD_MARGIN) begin
          fault($sformatf("stimulus: COMMIT taken at cycle %0d, when the held commit may be released (cycles %0d to %0d)",
                          cycle, ready + 3, ready + HOLD_MARGIN));
        end
        later_snapshot.push_back(written.copy());
        later_cycle.push_back(cycle);
        later_before_start.push_back(waiting_start);
        return;
      end
      open_commit(written.copy(), cycle, waiting_start,
                  previous >= 0 && (all_started_by(cycle - HOLD_MARGIN) < previous ||
                                    done_by(cycle - HOLD_MARGIN) < previous - 1));
    endfunction

    function void open_commit(djt_settings snapshot, int cycle, bit before_start, bit maybe_held);
      commit_snapshot = snapshot;
      commit_open = 1;
      commit_before_start = before_start;
      commit_min_seq = started_by(cycle - 3) + (before_start ? 2 : COMMIT_AHEAD);
      commit_maybe_held = maybe_held;
    endfunction

    // The open commit applies from seq, and the next one waiting behind it opens, held
    function void apply_open(int seq);
      commit_open = 0;
      applied.push_back(commit_snapshot);
      applied_from.push_back(seq);
      if (later_snapshot.size() > 0) begin
        open_commit(later_snapshot.pop_front(), later_cycle.pop_front(), later_before_start.pop_front(), 1);
      end
    endfunction

    function bit commit_resolve(logic [XID_W-1:0] from_xid, int taken_cycle, int seen_cycle, output string message);
      int exact;
      int high;
      int seq;
      bit ok;
      bit maybe_held;
      exact = started_by(taken_cycle - 3) + COMMIT_AHEAD;
      high = started_by(seen_cycle) + COMMIT_AHEAD;
      seq = seq_near(from_xid, high);
      maybe_held = commit_maybe_held;
      if (commit_maybe_held) begin
        ok = seq >= exact && seq <= high;
      end else if (commit_before_start) begin
        ok = seq == exact || seq == first_seq;
      end else begin
        ok = seq == exact;
      end
      apply_open(seq);
      message = "";
      if (!ok) begin
        message = $sformatf("commit taken at cycle %0d applies from %0d, the newest crossing started three cycles before plus %0d is %0d%s",
                            taken_cycle, from_xid, COMMIT_AHEAD, xid_of(exact),
                            maybe_held ? $sformatf(", and %0d when STATUS was read", xid_of(high)) : "");
        return 0;
      end
      if (applied_from.size() > 1 && seq <= applied_from[applied_from.size() - 2]) begin
        message = $sformatf("commit applies from %0d, not after the previous commit's %0d",
                            from_xid, xid_of(applied_from[applied_from.size() - 2]));
        return 0;
      end
      return 1;
    endfunction

    // First cycle at which every stream had shown seq or a later crossing, -1 if one has not yet
    function int all_reached(int seq);
      int result;
      result = -1;
      for (int s = 0; s < 3; s++) begin
        int shown;
        shown = -1;
        foreach (start_seq[i]) begin
          if (start_stream[i] == s && start_seq[i] >= seq) begin
            shown = start_cycle[i];
            break;
          end
        end
        if (shown < 0) begin
          return -1;
        end
        result = (shown > result) ? shown : result;
      end
      return result;
    endfunction

    // First cycle at which seq or a later crossing had closed in every tile, -1 if none has yet
    function int done_reached(int seq);
      foreach (done_seq_history[i]) begin
        if (done_seq_history[i] >= seq) begin
          return done_cycle_history[i];
        end
      end
      return -1;
    endfunction

    // First cycle at which every stream had started seq and every tile had closed the crossing
    // before it, -1 if that has not happened yet. A commit that applies from seq is pending for a
    // few cycles more, and one held behind it is released then.
    function int pending_until(int seq);
      int closed;
      int started;
      closed = done_reached(seq - 1);
      started = all_reached(seq);
      if (closed < 0 || started < 0) begin
        return -1;
      end
      return (started > closed) ? started : closed;
    endfunction

    // The open commit, held behind the last one applied, resolved from the streams alone, for a
    // bench that cannot read STATUS between its release and a later commit's. It is released once
    // the last commit is no longer pending, and it applies from the newest crossing started by
    // then plus 14. Every release cycle within the model's margin must give the same crossing.
    function bit commit_release(output int seq, output string message);
      int previous;
      int ready;
      int high;
      seq = -1;
      message = "";
      previous = applied_from[applied_from.size() - 1];
      if (!commit_open || previous < 0) begin
        message = "model: no commit is held behind an applied one";
        return 0;
      end
      ready = pending_until(previous);
      if (ready < 0) begin
        message = $sformatf("the commit that applies from %0d is still pending, so the commit held behind it has not been released",
                            xid_of(previous));
        return 0;
      end
      seq = started_by(ready + 3) + COMMIT_AHEAD;
      high = started_by(ready + HOLD_MARGIN) + COMMIT_AHEAD;
      apply_open(seq);
      if (high != seq) begin
        message = $sformatf("stimulus: the held commit may be released from cycle %0d to %0d, so it applies from %0d or %0d",
                            ready + 3, ready + HOLD_MARGIN, xid_of(seq), xid_of(high));
        return 0;
      end
      return 1;
    endfunction

    // A record for seq can be judged once no open commit could apply to it
    function bit settled(int seq);
      return !commit_open || seq < commit_min_seq;
    endfunction
  endclass

endpackage
