// Settings of the tile. Broadcast words fill the shadow image, the start message puts it in force
// and an apply message makes it the pending image from crossing C on, until the tile's current
// crossing reaches C and it is put in force. The lanes choose between the two qualifier images
// cone by cone, from the cone's own crossing. The threshold sets are read at the match, so each
// sorter bank has its own set copy, loaded when the tile closes the bank's previous crossing.
module djt_tile_config
  import djt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Broadcast from the top
  input  logic cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_data,

  // Start message
  output logic start,
  output logic [XID_W-1:0] start_xid,

  // Tile's current crossing, after an advance
  input  logic advance,
  input  logic [XID_W-1:0] current,
  input  logic [XID_W-1:0] current_next,

  // Qualifier images of each lane, before C and from C on, and the crossings that take the second
  output qual_cfg_t qual_cfg [LANES][2],
  output logic [XID_W-1:0] from_first,
  output logic [XID_W-1:0] from_last,
  output logic from_flip,

  // Threshold set copies of each sorter bank
  output set_cfg_t [SETS-1:0] set_bank [2]
);

  // Reset image: every cell passes, late time 0, sets disabled
  localparam qual_cfg_t QUAL_RESET = '{
    late_time: 8'sd0,
    window_high: 8'sd127,
    window_low: -8'sd128,
    cell_threshold: '0
  };
  localparam tile_cfg_t CFG_RESET = '{sets: '0, qual: QUAL_RESET};

  // Input register
  logic cfg_valid_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [CFG_DATA_W-1:0] cfg_data_q;
  logic cfg_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  djt_clock_gate u_input_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  logic apply;
  logic [XID_W-1:0] apply_xid;

  assign start = cfg_valid_q && (cfg_addr_q == CFG_START);
  assign start_xid = cfg_data_q[XID_W-1:0];
  assign apply = cfg_valid_q && (cfg_addr_q == CFG_APPLY);
  assign apply_xid = cfg_data_q[XID_W-1:0];

  // Shadow image
  tile_cfg_t shadow_q;
  logic shadow_clk;

  djt_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(cfg_valid_q || reset),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      shadow_q <= CFG_RESET;
    end else if (cfg_valid_q) begin
      case (cfg_addr_q)
        3'd0: shadow_q.qual[25:0] <= cfg_data_q[25:0];
        3'd1: shadow_q.qual.late_time <= cfg_data_q[TIME_W-1:0];
        3'd2: shadow_q.sets[0] <= cfg_data_q;
        3'd3: shadow_q.sets[1] <= cfg_data_q;
        3'd4: shadow_q.sets[2] <= cfg_data_q;
        3'd5: shadow_q.sets[3] <= cfg_data_q;
        default: ;
      endcase
    end
  end

  // Crossing C of the pending image
  logic pending_valid_q;
  logic [XID_W-1:0] pending_xid_q;
  logic apply_q;
  logic current_pending;
  logic current_reached_q;
  logic hand_over;

  // Taken as xid - C rather than through xid_before, which saves an adder: xid is before C when
  // the difference is -1781 to -1, or 1783 and above.
  localparam logic signed [XID_W:0] HALF_ORBIT = (XID_W + 1)'(XID_WRAP / 2);

  function automatic logic from_pending(input logic [XID_W-1:0] xid);
    logic signed [XID_W:0] difference;
    difference = $signed({1'b0, xid}) - $signed({1'b0, pending_xid_q});
    return pending_valid_q && !(((difference < 0) && (difference > -HALF_ORBIT)) || (difference > HALF_ORBIT));
  endfunction

  assign current_pending = from_pending(current);

  // Set copies loaded in the cycle of an apply were chosen against the previous C, so those of
  // crossings at or after the new C are loaded again in the next cycle, and the image is not put
  // in force on a compare of that cycle either.
  assign hand_over = pending_valid_q && current_reached_q && !apply_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid_q <= 1'b0;
      pending_xid_q <= '0;
      apply_q <= 1'b0;
      current_reached_q <= 1'b0;
    end else begin
      apply_q <= apply;
      current_reached_q <= current_pending;
      if (start) begin
        pending_valid_q <= 1'b0;
      end else if (apply) begin
        pending_valid_q <= 1'b1;
        pending_xid_q <= apply_xid;
      end else if (hand_over) begin
        pending_valid_q <= 1'b0;
      end
    end
  end

  // Pending image and image in force. The qualifier's part of each is kept once a lane, below.
  set_cfg_t [SETS-1:0] pending_sets_q;
  set_cfg_t [SETS-1:0] active_sets_q;
  qual_cfg_t qual_before_q [LANES];
  qual_cfg_t qual_from_q [LANES];
  logic pending_clk;
  logic active_clk;
  logic put_in_force;

  assign put_in_force = (apply && pending_valid_q) || hand_over;

  djt_clock_gate u_pending_gate (
    .clk(clk),
    .enable(cfg_valid_q),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  djt_clock_gate u_active_gate (
    .clk(clk),
    .enable(cfg_valid_q || current_reached_q || reset),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (apply) begin
      pending_sets_q <= shadow_q.sets;
    end
  end

  always_ff @(posedge active_clk) begin
    if (start) begin
      active_sets_q <= shadow_q.sets;
    end else if (put_in_force) begin
      active_sets_q <= pending_sets_q;
    end
  end

  // Each lane has a copy of both qualifier images next to its cells, since every bit feeds the
  // lane's 16 cell qualifiers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_image
    always_ff @(posedge pending_clk) begin
      if (apply) begin
        qual_from_q[lane] <= shadow_q.qual;
      end
    end

    always_ff @(posedge active_clk) begin
      if (reset) begin
        qual_before_q[lane] <= QUAL_RESET;
      end else if (start) begin
        qual_before_q[lane] <= shadow_q.qual;
      end else if (put_in_force) begin
        qual_before_q[lane] <= qual_from_q[lane];
      end
    end

    assign qual_cfg[lane][0] = qual_before_q[lane];
    assign qual_cfg[lane][1] = qual_from_q[lane];
  end

  // Crossings on the pending qualifier image. A lane takes it when
  // (xid >= first) ^ (xid > last) ^ flip. While a commit is pending, first is C, last is C plus
  // half an orbit and flip marks a span that wraps. Otherwise first 0, last 4095 and flip set
  // make the term false for every crossing.
  logic [XID_W-1:0] apply_last;
  logic [XID_W-1:0] from_first_q;
  logic [XID_W-1:0] from_last_q;
  logic from_flip_q;

  assign apply_last = xid_add(apply_xid, XID_W'(XID_WRAP / 2));

  always_ff @(posedge clk) begin
    if (reset || start || (hand_over && !apply)) begin
      from_first_q <= '0;
      from_last_q <= '1;
      from_flip_q <= 1'b1;
    end else if (apply) begin
      from_first_q <= apply_xid;
      from_last_q <= apply_last;
      from_flip_q <= apply_last < apply_xid;
    end
  end

  assign from_first = from_first_q;
  assign from_last = from_last_q;
  assign from_flip = from_flip_q;

  // Set targets: the tile's current crossing and the one after it
  logic set_step_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      set_step_q <= 1'b1;
    end else begin
      set_step_q <= advance;
    end
  end

  logic next_pending;

  assign next_pending = current_pending || (pending_valid_q && (current_next == pending_xid_q));

  logic [XID_W-1:0] set_target_q [2];
  set_cfg_t [SETS-1:0] set_bank_q [2];
  logic set_clk;

  djt_clock_gate u_set_gate (
    .clk(clk),
    .enable(cfg_valid_q || set_step_q || apply_q),
    .test_enable(scan_en),
    .gated_clk(set_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_set
    logic [XID_W-1:0] target;
    logic target_pending;
    logic changed;

    assign target = (current[0] == b[0]) ? current : current_next;
    assign target_pending = (current[0] == b[0]) ? current_pending : next_pending;
    assign changed = set_step_q && (target != set_target_q[b]);

    always_ff @(posedge set_clk) begin
      if (reset) begin
        set_target_q[b] <= XID_W'(b);
        set_bank_q[b] <= '0;
      end else if (start) begin
        set_target_q[b] <= (start_xid[0] == b[0]) ? start_xid : xid_add(start_xid, XID_W'(1));
        set_bank_q[b] <= shadow_q.sets;
      end else if (changed) begin
        set_target_q[b] <= target;
        set_bank_q[b] <= target_pending ? pending_sets_q : active_sets_q;
      end else if (apply_q && target_pending) begin
        set_bank_q[b] <= pending_sets_q;
      end
    end
  end

  assign set_bank = set_bank_q;

endmodule
