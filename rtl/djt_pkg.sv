// Design package: sizes, field layouts and crossing arithmetic
package djt_pkg;

  // Sizing
  localparam int LANES = 2;
  localparam int TILES = 8;
  localparam int EDGE_LANES = 8;
  localparam int TRACK_LANES = 16;
  localparam int SETS = 4;
  localparam int TILE_SLOTS = 4;
  localparam int TOP_SLOTS = 8;

  // Cone and cell fields
  localparam int CONE_CELLS = 16;
  localparam int ENERGY_W = 10;
  localparam int TIME_W = 8;
  localparam int CELL_W = ENERGY_W + TIME_W;
  localparam int LANE_CELLS_W = CONE_CELLS * CELL_W;
  localparam int INDEX_W = 7;
  localparam int CONES_PER_TILE = 68;
  localparam int TRACK_W = 8;

  // Crossing identifier, which counts 0 to XID_WRAP-1 and then restarts at 0
  localparam int XID_W = 12;
  localparam int XID_WRAP = 3564;

  // Sums and candidates
  localparam int SUM_W = 14;
  localparam int CAND_ENERGY_W = 13;
  localparam int FRACTION_W = 5;
  localparam int COUNT_W = 7;
  localparam int CAND_W = 32;

  // Candidate word: energy 31:19, median time 18:11, cone index 10:4, match mask 3:0
  localparam int CAND_ENERGY_LSB = 19;
  localparam int CAND_TIME_LSB = 11;
  localparam int CAND_INDEX_LSB = 4;
  localparam int CAND_MASK_LSB = 0;

  // Tile result, two beats of RESULT_W bits on consecutive cycles.
  // First beat: crossing ID 11:0, then for slot s (0 best) the sum at 12+21s and the index at 26+21s,
  // then the flags of a crossing that closed without its cone or track marker, and the flag of an
  // empty crossing, which has neither marker and nothing in its counts or slots.
  // Second beat: for slot s the median time at 8s and the mask at 32+4s, then the counts,
  // which saturate at their all-ones value.
  localparam int RESULT_W = 104;
  localparam int RES0_XID_LSB = 0;
  localparam int RES0_SLOT_LSB = 12;
  localparam int RES0_SLOT_W = SUM_W + INDEX_W;
  localparam int RES0_CONE_MISSING_BIT = 96;
  localparam int RES0_TRACK_MISSING_BIT = 97;
  localparam int RES0_EMPTY_BIT = 98;
  localparam int RES1_TIME_LSB = 0;
  localparam int RES1_MASK_LSB = 32;
  localparam int RES1_CAND_COUNT_LSB = 48;
  localparam int RES1_SET_COUNT_LSB = 55;
  localparam int RES1_UNMATCHED_CONES_LSB = 83;
  localparam int RES1_UNMATCHED_TRACKS_LSB = 90;
  localparam int RES1_STALE_LSB = 97;
  localparam int ERROR_COUNT_W = 7;
  // Width of the track words one lane drops from one bank in a cycle
  localparam int TRACK_DROPS_W = 5;

  // Pipeline depths: a cone at the tile port in cycle t leaves the lane in cycle t + LANE_LATENCY
  localparam int LANE_LATENCY = 11;

  // Configuration broadcast: words 0 to 5 fill the tile's shadow image,
  // word 6 applies the image from the crossing in data 11:0,
  // word 7 starts the tile at the crossing in data 11:0 after a core reset.
  localparam int CFG_ADDR_W = 3;
  localparam int CFG_DATA_W = 32;
  localparam int CFG_WORDS = 6;
  localparam logic [CFG_ADDR_W-1:0] CFG_APPLY = 3'd6;
  localparam logic [CFG_ADDR_W-1:0] CFG_START = 3'd7;

  // Scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_CHAINS = TILES / 2 * TILE_CHAINS + TOP_CORE_CHAINS + 1;

  // Qualifier settings, broadcast word 0 and 1
  typedef struct packed {
    logic signed [TIME_W-1:0] late_time;
    logic signed [TIME_W-1:0] window_high;
    logic signed [TIME_W-1:0] window_low;
    logic [ENERGY_W-1:0] cell_threshold;
  } qual_cfg_t;

  // Threshold set, broadcast words 2 to 5
  typedef struct packed {
    logic enable;
    logic no_prompt;
    logic [3:0] displaced_min;
    logic [FRACTION_W-1:0] fraction_min;
    logic signed [TIME_W-1:0] time_min;
    logic [CAND_ENERGY_W-1:0] energy_min;
  } set_cfg_t;

  typedef struct packed {
    set_cfg_t [SETS-1:0] sets;
    qual_cfg_t qual;
  } tile_cfg_t;

  // Crossing arithmetic, modulo XID_WRAP
  function automatic logic [XID_W-1:0] xid_add(input logic [XID_W-1:0] xid, input logic [XID_W-1:0] step);
    logic [XID_W:0] sum;
    sum = {1'b0, xid} + {1'b0, step};
    if (sum >= (XID_W + 1)'(XID_WRAP)) begin
      sum = sum - (XID_W + 1)'(XID_WRAP);
    end
    return sum[XID_W-1:0];
  endfunction

  function automatic logic [XID_W-1:0] xid_distance(input logic [XID_W-1:0] later, input logic [XID_W-1:0] earlier);
    logic [XID_W:0] diff;
    diff = {1'b0, later} - {1'b0, earlier};
    if (diff[XID_W]) begin
      diff = diff + (XID_W + 1)'(XID_WRAP);
    end
    return diff[XID_W-1:0];
  endfunction

  // True when a comes before b within half an orbit
  function automatic logic xid_before(input logic [XID_W-1:0] a, input logic [XID_W-1:0] b);
    logic [XID_W-1:0] distance;
    distance = xid_distance(b, a);
    return (distance != 0) && (distance < XID_W'(XID_WRAP / 2));
  endfunction

endpackage
