// Merger: waits for every tile's result of a crossing, then ranks the 32 tile
// candidates in three merge levels (pairs of tiles, quarters, halves) on the
// first beats, one level a cycle, while the second beats give the candidate
// words and the counts. Each level carries only the sum and the tile slot of
// every place; the formatter picks the words by tile slot. A merge starts at
// most every five cycles, the length of a record on the trigger port.
module djt_output_merger
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic gate_force,

  // Tile results
  input  logic [TILES-1:0] res_valid,
  input  logic [TILES-1:0] res_first,
  input  logic [TILES*RESULT_W-1:0] res_data,

  // Tiles whose result of the next merge's crossing is known to be empty, and a merge
  input  logic [TILES-1:0] blind,
  output logic merge_step,

  // Start and multiplicities
  input  logic start_valid,
  input  logic [XID_W-1:0] start_xid,
  input  logic mult_apply_valid,
  input  logic [XID_W-1:0] mult_apply_xid,
  input  logic [SETS*10-1:0] mult_image,

  // Crossing report
  output logic closed_valid,
  output logic [XID_W-1:0] closed_xid,
  output logic closed_missing_north,
  output logic closed_missing_south,
  output logic closed_missing_track,
  output logic [10:0] closed_unmatched_cones,
  output logic [10:0] closed_unmatched_tracks,
  output logic [10:0] closed_stale,

  // Crossing words: loaded at the edge ending a cycle with capture_load, new in the cycle with capture_valid
  output logic capture_load,
  output logic capture_valid,
  output logic [XID_W-1:0] capture_xid,
  output logic [TILES*TILE_SLOTS*CAND_W-1:0] capture_words,

  // Ranked crossing, valid in the cycle with merged_valid, announced one cycle earlier
  output logic merged_valid_next,
  output logic merged_valid,
  output logic [XID_W-1:0] merged_xid,
  output logic [TOP_SLOTS*5-1:0] merged_source,
  output logic [TOP_SLOTS-1:0] merged_filled,
  output logic [9:0] merged_count,
  output logic [SETS*10-1:0] merged_set_count,
  output logic [SETS*10-1:0] merged_multiplicity
);

  localparam int FIRST_W = RES0_TRACK_MISSING_BIT + 1;
  localparam int TAG_W = 5;
  localparam int LIST_KEYS = TOP_SLOTS * SUM_W;
  localparam int LIST_TAGS = TOP_SLOTS * TAG_W;
  localparam int COUNTS = 1 + SETS + 3;

  // Results a tile can be ahead of the slowest tile, the head included. Empty
  // results share the entry of the result that follows them, and a run of them
  // at the end of a queue waits in a count-only entry.
  localparam int QUEUE_DEPTH = 3;

  // Start crossing F. A result is kept when the engine has started and its
  // crossing is not before F, that is, not in F-1781 to F-1.
  logic start_pending_q;
  logic started_q;
  logic [XID_W-1:0] first_xid_q;
  logic [XID_W-1:0] window_low_q;
  logic window_wraps_q;
  logic start_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
      started_q <= 1'b0;
    end else begin
      start_pending_q <= start_valid;
      if (start_pending_q) begin
        started_q <= 1'b1;
      end
    end
  end

  djt_clock_gate u_start_gate (
    .clk(clk),
    .enable(start_valid | start_pending_q),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (start_valid) begin
      first_xid_q <= start_xid;
    end else begin
      window_wraps_q <= first_xid_q < XID_W'(XID_WRAP / 2 - 1);
      if (first_xid_q < XID_W'(XID_WRAP / 2 - 1)) begin
        window_low_q <= first_xid_q + XID_W'(XID_WRAP - XID_WRAP / 2 + 1);
      end else begin
        window_low_q <= first_xid_q - XID_W'(XID_WRAP / 2 - 1);
      end
    end
  end

  // Result queues
  logic go_q;
  logic release_q;
  logic release_gate_q;
  logic [TILES-1:0] ready_next;
  logic [TILES-1:0] ready_q;
  logic [FIRST_W-1:0] head_first [TILES];
  logic [RESULT_W-1:0] head_second [TILES];
  logic s2_valid_q;
  logic s3_valid_q;

  // Empty results taken ahead of a tile that has seen nothing of the next merge's crossing. The
  // blind flags follow the merge crossing a few cycles late, so they are taken only outside a
  // merge and the three cycles after it, when they have caught up.
  logic [TILES-1:0] phantom_q;
  logic merge_quiet;

  assign merge_quiet = started_q & ~go_q & ~release_q & ~s2_valid_q & ~s3_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phantom_q <= '0;
    end else begin
      phantom_q <= blind;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [XID_W-1:0] in_xid;
    logic at_or_above_low;
    logic below_first;
    logic before_first;

    assign in_xid = res_data[t*RESULT_W+RES0_XID_LSB +: XID_W];
    assign at_or_above_low = in_xid >= window_low_q;
    assign below_first = in_xid < first_xid_q;
    assign before_first = window_wraps_q ? (at_or_above_low | below_first) : (at_or_above_low & below_first);

    // The half-orbit window only sorts out results from before F. Once the tile has
    // given its first kept result, every later one is a later crossing and is kept,
    // because the window would otherwise close again 1,783 crossings after F.
    logic keep;
    logic kept_once_q;

    assign keep = started_q & (kept_once_q | ~before_first);

    always_ff @(posedge clk) begin
      if (!rst_n || start_valid) begin
        kept_once_q <= 1'b0;
      end else if (res_valid[t] && res_first[t] && keep) begin
        kept_once_q <= 1'b1;
      end
    end

    // Tile 0 keeps its marker flags, tile 4 its cone marker flag
    localparam int KEPT_LSB = RES0_SLOT_LSB;
    localparam int KEPT_MSB = (t == 0) ? RES0_TRACK_MISSING_BIT
                            : (t == 4) ? RES0_CONE_MISSING_BIT : RES0_SLOT_LSB + TILE_SLOTS * RES0_SLOT_W - 1;
    logic [KEPT_MSB:KEPT_LSB] kept_first;

    djt_output_queue #(
      .DEPTH(QUEUE_DEPTH),
      .FIRST_LSB(KEPT_LSB),
      .FIRST_MSB(KEPT_MSB)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(res_valid[t]),
      .in_first(res_first[t]),
      .in_data(res_data[t*RESULT_W +: RESULT_W]),
      .in_keep(keep),
      .phantom(phantom_q[t] & merge_quiet),
      .release_head(release_q),
      .release_gate(release_gate_q),
      .ready_next(ready_next[t]),
      .head_first(kept_first),
      .head_second(head_second[t])
    );

    always_comb begin
      head_first[t] = '0;
      head_first[t][KEPT_MSB:KEPT_LSB] = kept_first;
    end
  end

  // Merge start. A merge starts once every head holds a first beat, at most
  // every fifth cycle. The queues' ready flags are registered where they are
  // made, because the queues lie spread over the east band and the flags
  // would otherwise carry the keep compare across it. A flag that is still
  // high from before a release is masked by release_q.
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      go_q <= 1'b0;
      release_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      go_q <= (&ready_q) & ~go_q & ~release_q & ~s2_valid_q & ~s3_valid_q;
      release_q <= go_q;
      s2_valid_q <= release_q;
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    release_gate_q <= go_q | ~rst_n;
  end

  // Crossing of the next merge. Every crossing from the first one gives a
  // result in every tile, in order, so the merges count the crossings.
  logic [XID_W-1:0] merge_xid_q;
  logic merge_xid_clk;

  djt_clock_gate u_merge_xid_gate (
    .clk(clk),
    .enable(start_valid | go_q),
    .test_enable(scan_en),
    .gated_clk(merge_xid_clk)
  );

  always_ff @(posedge merge_xid_clk) begin
    if (start_valid) begin
      merge_xid_q <= start_xid;
    end else if (go_q) begin
      merge_xid_q <= xid_add(merge_xid_q, XID_W'(1));
    end
  end

  assign merge_step = go_q;

  // Stage 1: pairs of tiles, from the first beats
  logic [SUM_W-1:0] head_sum [TILES][TILE_SLOTS];
  logic [TILES*TILE_SLOTS*SUM_W-1:0] tile_keys;
  logic [TILES*TILE_SLOTS*TAG_W-1:0] tile_tags;
  logic [4*LIST_KEYS-1:0] pair_keys;
  logic [4*LIST_TAGS-1:0] pair_tags;
  logic [4*LIST_KEYS-1:0] pair_keys_q;
  logic [4*LIST_TAGS-1:0] pair_tags_q;
  logic [XID_W-1:0] s1_xid_q;
  logic [2:0] s1_missing_q;

  for (genvar t = 0; t < TILES; t++) begin : g_tile_list
    for (genvar s = 0; s < TILE_SLOTS; s++) begin : g_slot
      assign head_sum[t][s] = head_first[t][RES0_SLOT_LSB+s*RES0_SLOT_W +: SUM_W];
      assign tile_keys[(t*TILE_SLOTS+s)*SUM_W +: SUM_W] = head_sum[t][s];
      assign tile_tags[(t*TILE_SLOTS+s)*TAG_W +: TAG_W] = TAG_W'(t * TILE_SLOTS + s);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair
    djt_output_merge #(
      .A_COUNT(TILE_SLOTS),
      .B_COUNT(TILE_SLOTS),
      .OUT_COUNT(TOP_SLOTS),
      .KEY_W(SUM_W),
      .TAG_W(TAG_W)
    ) u_merge (
      .a_key(tile_keys[(2*k)*TILE_SLOTS*SUM_W +: TILE_SLOTS*SUM_W]),
      .a_tag(tile_tags[(2*k)*TILE_SLOTS*TAG_W +: TILE_SLOTS*TAG_W]),
      .b_key(tile_keys[(2*k+1)*TILE_SLOTS*SUM_W +: TILE_SLOTS*SUM_W]),
      .b_tag(tile_tags[(2*k+1)*TILE_SLOTS*TAG_W +: TILE_SLOTS*TAG_W]),
      .out_key(pair_keys[k*LIST_KEYS +: LIST_KEYS]),
      .out_tag(pair_tags[k*LIST_TAGS +: LIST_TAGS])
    );
  end

  djt_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(go_q),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    pair_keys_q <= pair_keys;
    pair_tags_q <= pair_tags;
    s1_xid_q <= merge_xid_q;
    s1_missing_q <= {head_first[0][RES0_TRACK_MISSING_BIT], head_first[4][RES0_CONE_MISSING_BIT],
                     head_first[0][RES0_CONE_MISSING_BIT]};
  end

  // Stage 2: quarters, the crossing words and the first half of the count sums
  logic [2*LIST_KEYS-1:0] quarter_keys;
  logic [2*LIST_TAGS-1:0] quarter_tags;
  logic [2*LIST_KEYS-1:0] quarter_keys_q;
  logic [2*LIST_TAGS-1:0] quarter_tags_q;
  logic [TILES*TILE_SLOTS*CAND_W-1:0] words;
  logic [8:0] half_count [2][COUNTS];
  logic [8:0] half_count_q [2][COUNTS];
  logic [XID_W-1:0] s2_xid_q;
  logic [2:0] s2_missing_q;

  for (genvar k = 0; k < 2; k++) begin : g_quarter
    djt_output_merge #(
      .A_COUNT(TOP_SLOTS),
      .B_COUNT(TOP_SLOTS),
      .OUT_COUNT(TOP_SLOTS),
      .KEY_W(SUM_W),
      .TAG_W(TAG_W)
    ) u_merge (
      .a_key(pair_keys_q[(2*k)*LIST_KEYS +: LIST_KEYS]),
      .a_tag(pair_tags_q[(2*k)*LIST_TAGS +: LIST_TAGS]),
      .b_key(pair_keys_q[(2*k+1)*LIST_KEYS +: LIST_KEYS]),
      .b_tag(pair_tags_q[(2*k+1)*LIST_TAGS +: LIST_TAGS]),
      .out_key(quarter_keys[k*LIST_KEYS +: LIST_KEYS]),
      .out_tag(quarter_tags[k*LIST_TAGS +: LIST_TAGS])
    );
  end

  // Candidate word: E = (S+1)>>1, median time, index, mask; an empty slot is all zeros
  for (genvar t = 0; t < TILES; t++) begin : g_word_tile
    for (genvar s = 0; s < TILE_SLOTS; s++) begin : g_word_slot
      logic [CAND_ENERGY_W-1:0] energy;
      logic [CAND_W-1:0] word;
      assign energy = head_sum[t][s][SUM_W-1:1] + CAND_ENERGY_W'(head_sum[t][s][0]);
      assign word = {energy,
                     head_second[t][RES1_TIME_LSB+s*TIME_W +: TIME_W],
                     head_first[t][RES0_SLOT_LSB+s*RES0_SLOT_W+SUM_W +: INDEX_W],
                     head_second[t][RES1_MASK_LSB+s*SETS +: SETS]};
      assign words[(t*TILE_SLOTS+s)*CAND_W +: CAND_W] = (head_sum[t][s] != '0) ? word : '0;
    end
  end

  // Counts: candidates, the four sets, then unmatched cones, unmatched tracks, stale words
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < COUNTS; c++) begin
        half_count[h][c] = '0;
        for (int t = 4 * h; t < 4 * h + 4; t++) begin
          case (c)
            0: half_count[h][c] += 9'(head_second[t][RES1_CAND_COUNT_LSB +: COUNT_W]);
            1, 2, 3, 4: half_count[h][c] += 9'(head_second[t][RES1_SET_COUNT_LSB+(c-1)*COUNT_W +: COUNT_W]);
            5: half_count[h][c] += 9'(head_second[t][RES1_UNMATCHED_CONES_LSB +: ERROR_COUNT_W]);
            6: half_count[h][c] += 9'(head_second[t][RES1_UNMATCHED_TRACKS_LSB +: ERROR_COUNT_W]);
            default: half_count[h][c] += 9'(head_second[t][RES1_STALE_LSB +: ERROR_COUNT_W]);
          endcase
        end
      end
    end
  end

  djt_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(release_q),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    quarter_keys_q <= quarter_keys;
    quarter_tags_q <= quarter_tags;
    capture_words <= words;
    half_count_q <= half_count;
    s2_xid_q <= s1_xid_q;
    s2_missing_q <= s1_missing_q;
  end

  assign capture_load = release_q;
  assign capture_valid = s2_valid_q;
  assign capture_xid = s2_xid_q;

  // Stage 3: halves, and the count totals
  logic [LIST_KEYS-1:0] final_keys;
  logic [LIST_TAGS-1:0] final_tags;
  logic [TOP_SLOTS-1:0] final_filled;
  logic [9:0] total [COUNTS];

  djt_output_merge #(
    .A_COUNT(TOP_SLOTS),
    .B_COUNT(TOP_SLOTS),
    .OUT_COUNT(TOP_SLOTS),
    .KEY_W(SUM_W),
    .TAG_W(TAG_W)
  ) u_final_merge (
    .a_key(quarter_keys_q[0 +: LIST_KEYS]),
    .a_tag(quarter_tags_q[0 +: LIST_TAGS]),
    .b_key(quarter_keys_q[LIST_KEYS +: LIST_KEYS]),
    .b_tag(quarter_tags_q[LIST_TAGS +: LIST_TAGS]),
    .out_key(final_keys),
    .out_tag(final_tags)
  );

  for (genvar p = 0; p < TOP_SLOTS; p++) begin : g_filled
    assign final_filled[p] = final_keys[p*SUM_W +: SUM_W] != '0;
  end

  always_comb begin
    for (int c = 0; c < COUNTS; c++) begin
      total[c] = 10'(half_count_q[0][c]) + 10'(half_count_q[1][c]);
    end
  end

  djt_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(s2_valid_q),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    closed_xid <= s2_xid_q;
    {closed_missing_track, closed_missing_south, closed_missing_north} <= s2_missing_q;
    closed_unmatched_cones <= 11'(total[5]);
    closed_unmatched_tracks <= 11'(total[6]);
    closed_stale <= 11'(total[7]);
    merged_source <= final_tags;
    merged_filled <= final_filled;
    merged_count <= total[0];
    for (int k = 0; k < SETS; k++) begin
      merged_set_count[k*10 +: 10] <= total[1+k];
    end
  end

  assign closed_valid = s3_valid_q;
  assign merged_valid_next = s2_valid_q;
  assign merged_valid = s3_valid_q;
  assign merged_xid = closed_xid;

  // Multiplicities in force
  djt_output_multiplicity #(
    .DEPTH(3)
  ) u_multiplicity (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .apply_valid(mult_apply_valid),
    .apply_xid(mult_apply_xid),
    .image(mult_image),
    .check_valid(go_q),
    .check_xid(merge_xid_q),
    .decide_valid(release_q),
    .multiplicity(merged_multiplicity)
  );

endmodule
