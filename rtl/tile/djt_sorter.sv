// Per-crossing sorter: two banks by crossing parity, each holding the four best candidates of
// its crossing by sum, ties to the lower cone index, and the crossing's counts. Up to LANES
// candidates enter a bank in one cycle. Every held slot and every new candidate is ranked
// against all the others at once, and the slots are refilled by rank. A bank is clocked only
// when a candidate or a dropped word reaches it in the next cycle, or when it is cleared.
module djt_sorter
  import djt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Candidates and dropped words, announced a cycle ahead
  input  logic [1:0] touch_soon [LANES],
  input  logic cand_valid [LANES],
  input  logic cand_bank [LANES],
  input  logic [INDEX_W-1:0] cand_index [LANES],
  input  logic [SUM_W-1:0] cand_sum [LANES],
  input  logic signed [TIME_W-1:0] cand_time [LANES],
  input  logic [SETS-1:0] cand_mask [LANES],
  input  logic [1:0] cand_cone_drops [LANES][2],
  input  logic [TRACK_DROPS_W-1:0] cand_track_drops [LANES][2],

  // Bank cleared at the end of the next cycle, after it has been read, and bank written at the
  // end of this cycle
  input  logic [1:0] clear_soon,
  output logic [1:0] bank_busy,

  // Banks
  output logic [SUM_W-1:0] slot_sum [2][TILE_SLOTS],
  output logic [INDEX_W-1:0] slot_index [2][TILE_SLOTS],
  output logic [TIME_W-1:0] slot_time [2][TILE_SLOTS],
  output logic [SETS-1:0] slot_mask [2][TILE_SLOTS],
  output logic [COUNT_W-1:0] candidates [2],
  output logic [COUNT_W-1:0] set_matches [2][SETS],
  output logic [ERROR_COUNT_W-1:0] unmatched_cones [2],
  output logic [ERROR_COUNT_W-1:0] unmatched_tracks [2]
);

  localparam int ELEMENTS = TILE_SLOTS + LANES;
  localparam int RANK_W = $clog2(ELEMENTS + 1);

  typedef struct packed {
    logic [SUM_W-1:0] sum;
    logic [INDEX_W-1:0] index;
    logic [TIME_W-1:0] median;
    logic [SETS-1:0] mask;
  } slot_t;

  function automatic logic better(input logic [SUM_W+INDEX_W-1:0] a, input logic [SUM_W+INDEX_W-1:0] b);
    return (a[SUM_W+INDEX_W-1:INDEX_W] > b[SUM_W+INDEX_W-1:INDEX_W]) ||
           ((a[SUM_W+INDEX_W-1:INDEX_W] == b[SUM_W+INDEX_W-1:INDEX_W]) && (a[INDEX_W-1:0] < b[INDEX_W-1:0]));
  endfunction

  function automatic logic [COUNT_W-1:0] saturate(input logic [COUNT_W-1:0] count, input logic [2:0] step);
    logic [COUNT_W:0] total;
    total = (COUNT_W+1)'(count) + (COUNT_W+1)'(step);
    return total[COUNT_W] ? '1 : total[COUNT_W-1:0];
  endfunction

  slot_t fresh [LANES];
  logic [SUM_W+INDEX_W-1:0] fresh_key [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_fresh
    assign fresh[l] = '{sum: cand_sum[l], index: cand_index[l], median: cand_time[l], mask: cand_mask[l]};
    assign fresh_key[l] = {cand_sum[l], cand_index[l]};
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    // Clock gate, open for an insertion, a drop, a clear or the reset
    logic enable_q;
    logic clear_q;
    logic bank_clk;

    always_ff @(posedge clk) begin
      logic touched;
      touched = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        touched = touched || touch_soon[l][b];
      end
      if (reset) begin
        enable_q <= 1'b1;
        clear_q <= 1'b0;
      end else begin
        enable_q <= touched || clear_soon[b];
        clear_q <= clear_soon[b];
      end
    end

    djt_clock_gate u_gate (
      .clk(clk),
      .enable(enable_q || reset),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    assign bank_busy[b] = enable_q;

    // Held state. A bank is cleared two cycles after its crossing closes at the join, and the
    // next crossing of the same parity reaches the sorter no sooner than a cycle after that, so
    // the clear empties the bank at the end of the path instead of ahead of the compares.
    slot_t slot_q [TILE_SLOTS];
    logic [COUNT_W-1:0] candidates_q;
    logic [COUNT_W-1:0] set_matches_q [SETS];
    logic [ERROR_COUNT_W-1:0] unmatched_cones_q;
    logic [ERROR_COUNT_W-1:0] unmatched_tracks_q;
    slot_t held [TILE_SLOTS];
    logic [SUM_W+INDEX_W-1:0] held_key [TILE_SLOTS];
    logic [LANES-1:0] entering;

    for (genvar i = 0; i < TILE_SLOTS; i++) begin : g_held
      assign held[i] = slot_q[i];
      assign held_key[i] = {held[i].sum, held[i].index};
    end

    for (genvar l = 0; l < LANES; l++) begin : g_entering
      assign entering[l] = cand_valid[l] && (cand_bank[l] == b[0]);
    end

    // Ranks: a held slot keeps its place against an equal new candidate, and a lower lane
    // goes first between two equal new ones
    logic [RANK_W-1:0] held_rank [TILE_SLOTS];
    logic [RANK_W-1:0] fresh_rank [LANES];

    always_comb begin
      for (int i = 0; i < TILE_SLOTS; i++) begin
        held_rank[i] = RANK_W'(i);
        for (int l = 0; l < LANES; l++) begin
          held_rank[i] = held_rank[i] + RANK_W'(entering[l] && better(fresh_key[l], held_key[i]));
        end
      end
      for (int l = 0; l < LANES; l++) begin
        fresh_rank[l] = '0;
        for (int i = 0; i < TILE_SLOTS; i++) begin
          fresh_rank[l] = fresh_rank[l] + RANK_W'(!better(fresh_key[l], held_key[i]));
        end
        for (int m = 0; m < LANES; m++) begin
          if (m < l) begin
            fresh_rank[l] = fresh_rank[l] + RANK_W'(entering[m] && !better(fresh_key[l], fresh_key[m]));
          end else if (m > l) begin
            fresh_rank[l] = fresh_rank[l] + RANK_W'(entering[m] && better(fresh_key[m], fresh_key[l]));
          end
        end
      end
    end

    // Refill by rank
    slot_t filled [TILE_SLOTS];

    always_comb begin
      for (int k = 0; k < TILE_SLOTS; k++) begin
        filled[k] = '0;
        for (int i = 0; i < TILE_SLOTS; i++) begin
          if (held_rank[i] == RANK_W'(k)) begin
            filled[k] = filled[k] | held[i];
          end
        end
        for (int l = 0; l < LANES; l++) begin
          if (entering[l] && (fresh_rank[l] == RANK_W'(k))) begin
            filled[k] = filled[k] | fresh[l];
          end
        end
      end
    end

    // Counts
    logic [2:0] entered;
    logic [2:0] entered_set [SETS];
    logic [2:0] cone_dropped;
    logic [TRACK_DROPS_W:0] track_dropped;
    logic [ERROR_COUNT_W:0] tracks_total;

    always_comb begin
      entered = '0;
      cone_dropped = '0;
      track_dropped = '0;
      for (int k = 0; k < SETS; k++) begin
        entered_set[k] = '0;
      end
      for (int l = 0; l < LANES; l++) begin
        entered = entered + 3'(entering[l]);
        cone_dropped = cone_dropped + 3'(cand_cone_drops[l][b]);
        track_dropped = track_dropped + (TRACK_DROPS_W+1)'(cand_track_drops[l][b]);
        for (int k = 0; k < SETS; k++) begin
          entered_set[k] = entered_set[k] + 3'(entering[l] && cand_mask[l][k]);
        end
      end
    end

    // A lane drops up to 31 track words at once when its join skips the rest of a crossing
    assign tracks_total = (ERROR_COUNT_W+1)'(unmatched_tracks_q) + (ERROR_COUNT_W+1)'(track_dropped);

    always_ff @(posedge bank_clk) begin
      if (reset) begin
        for (int i = 0; i < TILE_SLOTS; i++) begin
          slot_q[i] <= '0;
        end
        candidates_q <= '0;
        for (int k = 0; k < SETS; k++) begin
          set_matches_q[k] <= '0;
        end
        unmatched_cones_q <= '0;
        unmatched_tracks_q <= '0;
      end else if (clear_q) begin
        for (int i = 0; i < TILE_SLOTS; i++) begin
          slot_q[i] <= '0;
        end
        candidates_q <= '0;
        for (int k = 0; k < SETS; k++) begin
          set_matches_q[k] <= '0;
        end
        unmatched_cones_q <= '0;
        unmatched_tracks_q <= '0;
      end else begin
        slot_q <= filled;
        candidates_q <= saturate(candidates_q, entered);
        for (int k = 0; k < SETS; k++) begin
          set_matches_q[k] <= saturate(set_matches_q[k], entered_set[k]);
        end
        unmatched_cones_q <= saturate(unmatched_cones_q, cone_dropped);
        unmatched_tracks_q <= tracks_total[ERROR_COUNT_W] ? '1 : tracks_total[ERROR_COUNT_W-1:0];
      end
    end

`ifndef SYNTHESIS
    // Checks start after seven cycles of reset, because the state before a reset is
    // arbitrary and the reset pipeline itself starts from a random value
    logic [2:0] reset_cycles = 3'd0;
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (!reset) begin
        reset_cycles <= 3'd0;
      end else if (reset_cycles != 3'd7) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
      if (reset_cycles == 3'd7) begin
        checks_armed <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !reset && clear_q) begin
        assert ((entering == '0) && (cone_dropped == '0) && (track_dropped == '0))
          else $error("sorter bank %0d reached in the cycle of its clear", b);
      end
    end
`endif

    for (genvar i = 0; i < TILE_SLOTS; i++) begin : g_out
      assign slot_sum[b][i] = slot_q[i].sum;
      assign slot_index[b][i] = slot_q[i].index;
      assign slot_time[b][i] = slot_q[i].median;
      assign slot_mask[b][i] = slot_q[i].mask;
    end

    assign candidates[b] = candidates_q;
    assign set_matches[b] = set_matches_q;
    assign unmatched_cones[b] = unmatched_cones_q;
    assign unmatched_tracks[b] = unmatched_tracks_q;
  end

endmodule
