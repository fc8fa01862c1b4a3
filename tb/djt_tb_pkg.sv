// Stimulus for the engine's testbench: crossings planned on the three streams
package djt_tb_pkg;
  import djt_pkg::*;
  import djt_model_pkg::*;

  // Own generator, so that every simulator gets the same stimulus from a seed
  class djt_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
      if (state == 0) begin
        state = 1;
      end
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int n);
      return (n <= 1) ? 0 : int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // One crossing: where it starts on each stream and the words it carries.
  // Relative cycles count from the stream's start.
  class djt_plan;
    int seq;
    int start[3];
    bit drop_marker[3];
    bit skip[3];
    int lone_rel[3];
    bit relaxed;

    int cone_edge[$];
    int cone_lane[$];
    int cone_index[$];
    int cone_rel[$];
    logic [LANE_CELLS_W-1:0] cone_cells[$];

    int track_lane[$];
    int track_index[$];
    int track_rel[$];
    logic [TRACK_W-1:0] track_count[$];

    function new(int seq);
      this.seq = seq;
      for (int s = 0; s < 3; s++) begin
        start[s] = 0;
        drop_marker[s] = 0;
        skip[s] = 0;
        lone_rel[s] = 0;
      end
      relaxed = 0;
    endfunction

    function void add_cone(int lane, int index, int rel, logic [LANE_CELLS_W-1:0] cells);
      cone_edge.push_back(lane / EDGE_LANES);
      cone_lane.push_back(lane % EDGE_LANES);
      cone_index.push_back(index);
      cone_rel.push_back(rel);
      cone_cells.push_back(cells);
    endfunction

    function void add_track(int lane, int index, int rel, logic [TRACK_W-1:0] count);
      track_lane.push_back(lane);
      track_index.push_back(index);
      track_rel.push_back(rel);
      track_count.push_back(count);
    endfunction

    // Cone and its track word on lane 0 to 15 (north 0 to 7, south 8 to 15)
    function void add_pair(int lane, int index, int rel, logic [LANE_CELLS_W-1:0] cells, logic [TRACK_W-1:0] count);
      add_cone(lane, index, rel, cells);
      add_track(lane, index, rel, count);
    endfunction

    // Move each stream's words so that its first word is at relative cycle 0
    function void align_starts();
      int first[3];
      for (int s = 0; s < 3; s++) begin
        first[s] = 1 << 30;
      end
      foreach (cone_rel[i]) begin
        if (cone_rel[i] < first[cone_edge[i]]) begin
          first[cone_edge[i]] = cone_rel[i];
        end
      end
      foreach (track_rel[i]) begin
        if (track_rel[i] < first[TRACK]) begin
          first[TRACK] = track_rel[i];
        end
      end
      foreach (cone_rel[i]) begin
        cone_rel[i] -= first[cone_edge[i]];
      end
      foreach (track_rel[i]) begin
        track_rel[i] -= first[TRACK];
      end
    endfunction
  endclass

  // The three streams, cycle by cycle, with the link layer's rules checked as crossings are added
  class djt_stimulus;
    cone_beat_t north[int];
    cone_beat_t south[int];
    track_beat_t track[int];
    int previous_start[3];
    int previous_end[3];
    bit started[3];
    int first_seq;
    int last_seq;
    int last_cycle;
    bit pair_rule;
    int far_pairs;
    string errors[$];

    function new();
      for (int s = 0; s < 3; s++) begin
        started[s] = 0;
      end
      pair_rule = 0;
      far_pairs = 0;
      first_seq = -1;
      last_seq = -1;
      last_cycle = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void put_cone(int stream, int cycle, logic [XID_W-1:0] xid, int lane, int index,
                           logic [LANE_CELLS_W-1:0] cells, bit last_flag, bit with_word);
      cone_beat_t beat;
      bit present;
      present = (stream == NORTH) ? north.exists(cycle) : south.exists(cycle);
      beat = '0;
      beat.xid = xid;
      if (present && stream == NORTH) begin
        beat = north[cycle];
      end
      if (present && stream == SOUTH) begin
        beat = south[cycle];
      end
      if (beat.xid != xid) begin
        error($sformatf("stream %0d cycle %0d carries crossings %0d and %0d", stream, cycle, beat.xid, xid));
      end
      if (with_word) begin
        if (beat.valid[lane]) begin
          error($sformatf("stream %0d cycle %0d lane %0d is used twice", stream, cycle, lane));
        end
        beat.valid[lane] = 1;
        beat.index[INDEX_W*lane +: INDEX_W] = index[INDEX_W-1:0];
        beat.cells[LANE_CELLS_W*lane +: LANE_CELLS_W] = cells;
      end
      beat.last |= last_flag;
      if (stream == NORTH) begin
        north[cycle] = beat;
      end else begin
        south[cycle] = beat;
      end
      if (cycle > last_cycle) begin
        last_cycle = cycle;
      end
    endfunction

    function void put_track(int cycle, logic [XID_W-1:0] xid, int lane, int index, logic [TRACK_W-1:0] count,
                            bit last_flag, bit with_word);
      track_beat_t beat;
      beat = '0;
      beat.xid = xid;
      if (track.exists(cycle)) begin
        beat = track[cycle];
      end
      if (beat.xid != xid) begin
        error($sformatf("track cycle %0d carries crossings %0d and %0d", cycle, beat.xid, xid));
      end
      if (with_word) begin
        if (beat.valid[lane]) begin
          error($sformatf("track cycle %0d lane %0d is used twice", cycle, lane));
        end
        beat.valid[lane] = 1;
        beat.index[INDEX_W*lane +: INDEX_W] = index[INDEX_W-1:0];
        beat.count[TRACK_W*lane +: TRACK_W] = count;
      end
      beat.last |= last_flag;
      track[cycle] = beat;
      if (cycle > last_cycle) begin
        last_cycle = cycle;
      end
    endfunction

    function void add(djt_plan p);
      logic [XID_W-1:0] xid;
      int first_at[3];
      int last_at[3];
      int word_count[3];
      bit shown[3];
      int latest_word;
      bit any_words;

      xid = xid_of(p.seq);
      for (int s = 0; s < 3; s++) begin
        first_at[s] = 1 << 30;
        last_at[s] = -1;
        word_count[s] = 0;
      end
      foreach (p.cone_rel[i]) begin
        int s;
        int at;
        s = p.cone_edge[i];
        at = p.start[s] + p.cone_rel[i];
        word_count[s]++;
        first_at[s] = (at < first_at[s]) ? at : first_at[s];
        last_at[s] = (at > last_at[s]) ? at : last_at[s];
      end
      foreach (p.track_rel[i]) begin
        int at;
        at = p.start[TRACK] + p.track_rel[i];
        word_count[TRACK]++;
        first_at[TRACK] = (at < first_at[TRACK]) ? at : first_at[TRACK];
        last_at[TRACK] = (at > last_at[TRACK]) ? at : last_at[TRACK];
      end

      // Words, then markers
      foreach (p.cone_rel[i]) begin
        int s;
        s = p.cone_edge[i];
        if (p.skip[s]) begin
          error($sformatf("crossing %0d skips stream %0d but has words on it", xid, s));
        end
        put_cone(s, p.start[s] + p.cone_rel[i], xid, p.cone_lane[i], p.cone_index[i], p.cone_cells[i], 0, 1);
      end
      foreach (p.track_rel[i]) begin
        if (p.skip[TRACK]) begin
          error($sformatf("crossing %0d skips the track stream but has words on it", xid));
        end
        put_track(p.start[TRACK] + p.track_rel[i], xid, p.track_lane[i], p.track_index[i], p.track_count[i], 0, 1);
      end
      for (int s = 0; s < 3; s++) begin
        int at;
        shown[s] = 0;
        if (p.skip[s]) begin
          continue;
        end
        if (word_count[s] == 0) begin
          at = p.start[s] + p.lone_rel[s];
          first_at[s] = at;
          last_at[s] = at;
        end else begin
          at = last_at[s];
        end
        shown[s] = (word_count[s] > 0) || !p.drop_marker[s];
        if (!p.drop_marker[s]) begin
          if (s == TRACK) begin
            put_track(at, xid, 0, 0, '0, 1, 0);
          end else begin
            put_cone(s, at, xid, 0, 0, '0, 1, 0);
          end
        end
      end

      // Link-layer rules
      latest_word = -1;
      any_words = 0;
      for (int s = 0; s < 3; s++) begin
        if (word_count[s] > 0) begin
          any_words = 1;
          latest_word = (last_at[s] > latest_word) ? last_at[s] : latest_word;
        end
      end
      if (!p.relaxed) begin
        for (int s = 0; s < 3; s++) begin
          if (!shown[s]) begin
            error($sformatf("crossing %0d is not framed on stream %0d", xid, s));
            continue;
          end
          if (last_at[s] - first_at[s] > 33) begin
            error($sformatf("crossing %0d spans %0d cycles on stream %0d", xid, last_at[s] - first_at[s] + 1, s));
          end
          if (started[s] && first_at[s] < previous_start[s] + 34) begin
            error($sformatf("crossing %0d starts %0d cycles after the previous one on stream %0d",
                            xid, first_at[s] - previous_start[s], s));
          end
          if (started[s] && first_at[s] <= previous_end[s]) begin
            error($sformatf("crossing %0d overlaps the previous one on stream %0d", xid, s));
          end
          if (word_count[s] == 0 && any_words) begin
            int others;
            others = -1;
            for (int o = 0; o < 3; o++) begin
              if (o != s && word_count[o] > 0 && last_at[o] > others) begin
                others = last_at[o];
              end
            end
            if (first_at[s] > others) begin
              error($sformatf("crossing %0d: lone marker on stream %0d after the other streams' last word", xid, s));
            end
          end
          for (int o = 0; o < 3; o++) begin
            if (shown[o] && (first_at[s] - first_at[o] > 16)) begin
              error($sformatf("crossing %0d: streams %0d and %0d start %0d cycles apart", xid, s, o,
                              first_at[s] - first_at[o]));
            end
          end
        end
        check_lanes(p);
        if (pair_rule) begin
          check_pairs(p);
        end
      end
      for (int s = 0; s < 3; s++) begin
        if (shown[s]) begin
          previous_start[s] = first_at[s];
          previous_end[s] = last_at[s];
          started[s] = 1;
        end
      end

      if (first_seq < 0) begin
        first_seq = p.seq;
      end
      last_seq = p.seq;
    endfunction

    // Indices strictly increase on each lane, one word a lane a cycle
    function void check_lanes(djt_plan p);
      for (int lane = 0; lane < TRACK_LANES; lane++) begin
        int rel[$];
        int index[$];
        int track_rel[$];
        int track_index[$];
        foreach (p.cone_rel[i]) begin
          if (p.cone_edge[i] * EDGE_LANES + p.cone_lane[i] == lane) begin
            rel.push_back(p.cone_rel[i]);
            index.push_back(p.cone_index[i]);
          end
        end
        foreach (p.track_rel[i]) begin
          if (p.track_lane[i] == lane) begin
            track_rel.push_back(p.track_rel[i]);
            track_index.push_back(p.track_index[i]);
          end
        end
        for (int a = 0; a < rel.size(); a++) begin
          for (int b = 0; b < rel.size(); b++) begin
            if (rel[a] < rel[b] && index[a] >= index[b]) begin
              error($sformatf("crossing %0d lane %0d: cone indices do not increase", xid_of(p.seq), lane));
            end
          end
          if (index[a] >= CONES_PER_TILE) begin
            error($sformatf("crossing %0d lane %0d: cone index %0d", xid_of(p.seq), lane, index[a]));
          end
        end
        for (int a = 0; a < track_rel.size(); a++) begin
          for (int b = 0; b < track_rel.size(); b++) begin
            if (track_rel[a] < track_rel[b] && track_index[a] >= track_index[b]) begin
              error($sformatf("crossing %0d track lane %0d: indices do not increase", xid_of(p.seq), lane));
            end
          end
        end
      end
    endfunction

    // A cone and its track word reach the block at most 16 cycles apart
    function void check_pairs(djt_plan p);
      int cone_at[int];
      foreach (p.cone_rel[i]) begin
        cone_at[(p.cone_edge[i] * EDGE_LANES + p.cone_lane[i]) * 128 + p.cone_index[i]] =
            p.start[p.cone_edge[i]] + p.cone_rel[i];
      end
      foreach (p.track_rel[i]) begin
        int key;
        int apart;
        key = p.track_lane[i] * 128 + p.track_index[i];
        if (!cone_at.exists(key)) begin
          continue;
        end
        apart = p.start[TRACK] + p.track_rel[i] - cone_at[key];
        if (apart > 16 || apart < -16) begin
          far_pairs++;
          error($sformatf("crossing %0d lane %0d index %0d: cone and track word %0d cycles apart", xid_of(p.seq),
                          p.track_lane[i], p.track_index[i], (apart < 0) ? -apart : apart));
        end
      end
    endfunction

    // A word of an old crossing, put into a free cycle of a stream
    function void add_stale_cone(int stream, int cycle, logic [XID_W-1:0] xid, int lane, int index,
                                 logic [LANE_CELLS_W-1:0] cells);
      if ((stream == NORTH && north.exists(cycle)) || (stream == SOUTH && south.exists(cycle))) begin
        error($sformatf("stale cone at cycle %0d: the cycle is taken", cycle));
      end
      put_cone(stream, cycle, xid, lane, index, cells, 0, 1);
    endfunction

    function void add_stale_track(int cycle, logic [XID_W-1:0] xid, int lane, int index, logic [TRACK_W-1:0] count);
      if (track.exists(cycle)) begin
        error($sformatf("stale track word at cycle %0d: the cycle is taken", cycle));
      end
      put_track(cycle, xid, lane, index, count, 0, 1);
    endfunction

  endclass

  // Cone contents
  localparam int STYLE_WORKLOAD = 0;
  localparam int STYLE_EDGE = 1;

  class djt_content;
    djt_random rng;
    int loss;

    function new(djt_random rng);
      this.rng = rng;
      loss = 0;
    endfunction

    function logic [LANE_CELLS_W-1:0] cells_of(int energy[CONE_CELLS], int cell_time[CONE_CELLS]);
      logic [LANE_CELLS_W-1:0] cells;
      for (int j = 0; j < CONE_CELLS; j++) begin
        cells[CELL_W*j +: ENERGY_W] = energy[j][ENERGY_W-1:0];
        cells[CELL_W*j + ENERGY_W +: TIME_W] = cell_time[j][TIME_W-1:0];
      end
      return cells;
    endfunction

    function int edge_energy();
      if (!rng.chance(70)) begin
        return rng.range(0, 1023);
      end
      case (rng.below(10))
        0: return 0;
        1: return 1;
        2: return 2;
        3: return 3;
        4: return 511;
        5: return 512;
        6: return 1022;
        7: return 1023;
        8: return 100;
        default: return 7;
      endcase
    endfunction

    function int edge_time();
      if (!rng.chance(70)) begin
        return rng.range(-128, 127);
      end
      case (rng.below(12))
        0: return -128;
        1: return -127;
        2: return -1;
        3: return 0;
        4: return 1;
        5: return 126;
        6: return 127;
        7: return -5;
        8: return 5;
        9: return 4;
        10: return -4;
        default: return 10;
      endcase
    endfunction

    function logic [LANE_CELLS_W-1:0] random_cells(int style);
      int energy[CONE_CELLS];
      int cell_time[CONE_CELLS];
      int active;
      int shift;
      int centre;
      active = rng.range(2, CONE_CELLS);
      shift = rng.range(0, 4);
      centre = rng.range(-40, 40);
      for (int j = 0; j < CONE_CELLS; j++) begin
        if (style == STYLE_EDGE) begin
          energy[j] = edge_energy();
          cell_time[j] = edge_time();
        end else begin
          energy[j] = (rng.below(CONE_CELLS) < active) ? (rng.range(0, 1023) >> shift) : rng.range(0, 3);
          cell_time[j] = centre + rng.range(-30, 30) + (rng.chance(15) ? rng.range(0, 60) : 0);
        end
        if (cell_time[j] > 127) begin
          cell_time[j] = 127;
        end
        if (cell_time[j] < -128) begin
          cell_time[j] = -128;
        end
      end
      return cells_of(energy, cell_time);
    endfunction

    function logic [TRACK_W-1:0] random_count(int style);
      int prompt;
      int displaced;
      if (style == STYLE_EDGE) begin
        prompt = rng.chance(50) ? 0 : (rng.chance(50) ? 15 : rng.range(1, 14));
        displaced = rng.chance(50) ? (rng.chance(50) ? 15 : 14) : rng.range(0, 15);
      end else begin
        prompt = rng.chance(60) ? 0 : rng.range(1, 3);
        displaced = rng.range(0, 15);
      end
      return {displaced[3:0], prompt[3:0]};
    endfunction

    // A pair, or with the chance given by loss a cone or a track word alone
    function void add_slot(djt_plan p, int lane, int index, int rel, int style);
      if (loss > 0 && rng.chance(loss)) begin
        if (rng.chance(50)) begin
          p.add_cone(lane, index, rel, random_cells(style));
        end else begin
          p.add_track(lane, index, rel, random_count(style));
        end
      end else begin
        p.add_pair(lane, index, rel, random_cells(style), random_count(style));
      end
    endfunction

    // Random slots: each lane and cycle carries a cone with the given chance, with its track word
    function void fill(djt_plan p, int percent, int style);
      bit edge_used[2];
      edge_used = '{0, 0};
      for (int rel = 0; rel < 34; rel++) begin
        for (int lane = 0; lane < TRACK_LANES; lane++) begin
          if (percent >= 100 || rng.chance(percent)) begin
            add_slot(p, lane, 2 * rel + lane % LANES, rel, style);
            edge_used[lane / EDGE_LANES] = 1;
          end
        end
      end
      // A crossing has words on both edges or on none, so that no lone marker trails a word
      for (int e = 0; e < 2; e++) begin
        if (edge_used[1 - e] && !edge_used[e]) begin
          int lane;
          lane = e * EDGE_LANES + rng.below(EDGE_LANES);
          p.add_pair(lane, lane % LANES, 0, random_cells(style), random_count(style));
        end
      end
      p.align_starts();
    endfunction
  endclass

  // What the bench keeps of a record, a request and a response
  class djt_record;
    int seq;
    int header_cycle;
    int end_cycle;
    logic [63:0] beat[5];
  endclass

  class djt_request;
    logic [XID_W-1:0] xid;
    int taken_cycle;
    int lower_seq;
  endclass

  class djt_response;
    djt_request request;
    int first_cycle;
    int done_at_first;
    logic [63:0] beat[17];
  endclass

endpackage
