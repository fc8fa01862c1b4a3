// Cone lane: the features of one cone a cycle, LANE_LATENCY cycles after the tile port.
// The qualifier zeroes the cells that miss the energy threshold or the time window. The
// energy sums feed the late-fraction divider, and beside them the sorting network, the
// prefix sums and the median select find the energy-weighted median time. Each register
// stage has its own clock gate, opened by the valid of the word that enters it, so a
// cone drains in a fixed number of cycles whatever follows it.
module djt_lane
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Cone from the tile ports
  input  logic in_valid,
  input  logic [INDEX_W-1:0] in_index,
  input  logic [LANE_CELLS_W-1:0] in_cells,
  input  logic [XID_W-1:0] in_xid,

  // Qualifier images before crossing C and from C on. A cone takes the second when
  // (xid >= from_first) ^ (xid > from_last) ^ from_flip.
  input  qual_cfg_t qual_cfg [2],
  input  logic [XID_W-1:0] from_first,
  input  logic [XID_W-1:0] from_last,
  input  logic from_flip,

  // Cone features
  output logic out_valid,
  output logic [INDEX_W-1:0] out_index,
  output logic [XID_W-1:0] out_xid,
  output logic [INDEX_W-1:0] out_index_soon,
  output logic [XID_W-1:0] out_xid_soon,
  output logic [INDEX_W-1:0] ahead_index [LANE_LATENCY-4],
  output logic ahead_parity [LANE_LATENCY-4],
  output logic [SUM_W-1:0] out_sum,
  output logic signed [TIME_W-1:0] out_time,
  output logic [FRACTION_W-1:0] out_fraction
);

  localparam int STAGES = LANE_LATENCY;
  localparam int KEY_W = TIME_W + 4;
  localparam int ELEMENT_W = KEY_W + ENERGY_W;

  // Valid bits on the free clock
  logic [STAGES:1] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = valid_q[STAGES];

  // Stage clock gates, held open in reset
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;

  assign stage_enable = {valid_q[STAGES-1:1], in_valid} | {STAGES{!rst_n}};

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    djt_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[s]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // Cone index and crossing through every stage
  for (genvar s = 1; s <= STAGES; s++) begin : g_tag
    logic [INDEX_W-1:0] index_q;
    logic [XID_W-1:0] xid_q;

    if (s == 1) begin : g_port
      always_ff @(posedge stage_clk[s]) begin
        index_q <= in_index;
        xid_q <= in_xid;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk[s]) begin
        index_q <= g_tag[s-1].index_q;
        xid_q <= g_tag[s-1].xid_q;
      end
    end
  end

  assign out_index = g_tag[STAGES].index_q;
  assign out_xid = g_tag[STAGES].xid_q;
  assign out_index_soon = g_tag[STAGES-1].index_q;
  assign out_xid_soon = g_tag[STAGES-1].xid_q;

  // Tags from stage 3 on, for the join's look-ahead
  for (genvar s = 3; s < STAGES - 1; s++) begin : g_ahead
    assign ahead_index[s-3] = g_tag[s].index_q;
    assign ahead_parity[s-3] = g_tag[s].xid_q[0];
  end

  // Input register
  logic [LANE_CELLS_W-1:0] cells_q;

  always_ff @(posedge stage_clk[1]) begin
    cells_q <= in_cells;
  end

  // Qualifier. Each cell is qualified on both images and the cone's own crossing picks the result,
  // which keeps the compare against C out of the path into the qualifiers.
  logic after_first;
  logic after_last;
  logic from_new;
  logic [ENERGY_W-1:0] energy_q [CONE_CELLS];
  logic [CONE_CELLS-1:0] late_q;
  logic [CONE_CELLS-1:0][TIME_W-1:0] cell_time_q;

  // Each compare is written as two halves of six bits, since synthesis builds a 12-bit compare as
  // one long ripple chain
  localparam int HALF_W = XID_W / 2;

  logic [HALF_W-1:0] xid_high;
  logic [HALF_W-1:0] xid_low;

  assign xid_high = g_tag[1].xid_q[XID_W-1:HALF_W];
  assign xid_low = g_tag[1].xid_q[HALF_W-1:0];
  assign after_first = (xid_high > from_first[XID_W-1:HALF_W]) ||
                       ((xid_high == from_first[XID_W-1:HALF_W]) && (xid_low >= from_first[HALF_W-1:0]));
  assign after_last = (xid_high > from_last[XID_W-1:HALF_W]) ||
                      ((xid_high == from_last[XID_W-1:HALF_W]) && (xid_low > from_last[HALF_W-1:0]));
  assign from_new = after_first ^ after_last ^ from_flip;

  for (genvar x = 0; x < CONE_CELLS; x++) begin : g_cell
    logic [1:0] qualified;
    logic [1:0] late;

    for (genvar image = 0; image < 2; image++) begin : g_image
      djt_cell_qualifier u_qualifier (
        .in_cell(cells_q[CELL_W*x +: CELL_W]),
        .cfg(qual_cfg[image]),
        .qualified(qualified[image]),
        .late(late[image])
      );
    end

    always_ff @(posedge stage_clk[2]) begin
      energy_q[x] <= qualified[from_new] ? cells_q[CELL_W*x +: ENERGY_W] : '0;
      late_q[x] <= late[from_new];
      cell_time_q[x] <= cells_q[CELL_W*x+ENERGY_W +: TIME_W];
    end
  end

  // Total and late sums
  logic [ENERGY_W-1:0] late_energy [CONE_CELLS];
  logic [SUM_W-1:0] total_sum;
  logic [SUM_W-1:0] late_sum;

  for (genvar x = 0; x < CONE_CELLS; x++) begin : g_late
    assign late_energy[x] = energy_q[x] & {ENERGY_W{late_q[x]}};
  end

  djt_energy_sum u_total_sum (
    .stage_clk(stage_clk[4:3]),
    .energy(energy_q),
    .sum(total_sum)
  );

  djt_energy_sum u_late_sum (
    .stage_clk(stage_clk[4:3]),
    .energy(late_energy),
    .sum(late_sum)
  );

  // Late fraction
  logic [FRACTION_W-1:0] fraction;
  logic [SUM_W-1:0] divided_total;

  djt_fraction_divider u_divider (
    .stage_clk(stage_clk[9:5]),
    .in_late(late_sum),
    .in_total(total_sum),
    .out_fraction(fraction),
    .out_total(divided_total)
  );

  // Sort on time, ties to the lower cell. Inverting the sign bit makes the signed
  // time order an unsigned one, so that -128 sorts first and 127 last.
  logic [ELEMENT_W-1:0] unsorted [CONE_CELLS];
  logic [ELEMENT_W-1:0] sorted [CONE_CELLS];

  for (genvar x = 0; x < CONE_CELLS; x++) begin : g_key
    assign unsorted[x] = {~cell_time_q[x][TIME_W-1], cell_time_q[x][TIME_W-2:0], 4'(x), energy_q[x]};
  end

  djt_sort_network #(
    .KEY_W(KEY_W),
    .DATA_W(ENERGY_W)
  ) u_sort (
    .stage_clk(stage_clk[7:3]),
    .in_element(unsorted),
    .out_element(sorted)
  );

  // Running sums of the sorted energies, with the sorted times alongside
  logic [ENERGY_W-1:0] sorted_energy [CONE_CELLS];
  logic [TIME_W-1:0] sorted_time [CONE_CELLS];
  logic [TIME_W-1:0] sorted_time_s8_q [CONE_CELLS];
  logic [TIME_W-1:0] sorted_time_s9_q [CONE_CELLS];
  logic [SUM_W-1:0] prefix [CONE_CELLS];

  for (genvar x = 0; x < CONE_CELLS; x++) begin : g_sorted
    assign sorted_energy[x] = sorted[x][ENERGY_W-1:0];
    assign sorted_time[x] = {~sorted[x][ELEMENT_W-1], sorted[x][ELEMENT_W-2:ENERGY_W+4]};
  end

  djt_prefix_sum u_prefix (
    .stage_clk(stage_clk[9:8]),
    .energy(sorted_energy),
    .prefix(prefix)
  );

  always_ff @(posedge stage_clk[8]) begin
    sorted_time_s8_q <= sorted_time;
  end

  always_ff @(posedge stage_clk[9]) begin
    sorted_time_s9_q <= sorted_time_s8_q;
  end

  // Median time
  logic [TIME_W-1:0] median_time;

  djt_median_select u_median (
    .stage_clk(stage_clk[11:10]),
    .prefix(prefix),
    .sorted_time(sorted_time_s9_q),
    .total(divided_total),
    .median_time(median_time)
  );

  assign out_time = $signed(median_time);

  // Sum and fraction to the output register
  logic [SUM_W-1:0] total_s10_q;
  logic [FRACTION_W-1:0] fraction_s10_q;

  always_ff @(posedge stage_clk[10]) begin
    total_s10_q <= divided_total;
    fraction_s10_q <= fraction;
  end

  always_ff @(posedge stage_clk[11]) begin
    out_sum <= total_s10_q;
    out_fraction <= fraction_s10_q;
  end

endmodule
