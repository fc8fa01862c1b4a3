// Settings of the tile. Broadcast words fill the shadow image, the start message puts it in force
// and an apply message makes it the pending image from crossing C on. Each sorter bank has its own
// copy, loaded for the crossing that will use the bank next: the pending image when that crossing
// is C or later, else the image in force. The pending image is put in force once the tile's
// current crossing has reached C, since no copy can be loaded for an earlier crossing after that.
//
// The lanes read the qualifier settings one cycle after the port, before the tile could see a
// crossing start, so a bank's qualifier copy is loaded as soon as the cone stream has closed the
// bank's previous crossing, and again as soon as the tile's newest crossing moves to the bank's
// parity. The threshold sets are read at the match, so a bank's set copy is loaded when the tile
// closes the bank's previous crossing.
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

  // Newest crossing started in the tile
  input  logic [XID_W-1:0] newest,
  input  logic newest_advance,

  // Cone stream's closed crossing
  input  logic cone_update,
  input  logic [XID_W-1:0] cone_closed,

  // Tile's current crossing, after an advance
  input  logic advance,
  input  logic [XID_W-1:0] current,
  input  logic [XID_W-1:0] current_next,

  // Bank copies
  output qual_cfg_t qual_bank [2],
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

  // Pending image and the crossing C it applies from
  tile_cfg_t pending_q;
  logic pending_valid_q;
  logic [XID_W-1:0] pending_xid_q;
  logic apply_q;
  logic current_pending;
  logic current_reached_q;
  logic hand_over;

  // Taken as xid - C rather than through xid_before, which saves an adder for each of the five
  // compares: xid is before C when the difference is -1781 to -1, or 1783 and above.
  localparam logic signed [XID_W:0] HALF_ORBIT = (XID_W + 1)'(XID_WRAP / 2);

  function automatic logic from_pending(input logic [XID_W-1:0] xid);
    logic signed [XID_W:0] difference;
    difference = $signed({1'b0, xid}) - $signed({1'b0, pending_xid_q});
    return pending_valid_q && !(((difference < 0) && (difference > -HALF_ORBIT)) || (difference > HALF_ORBIT));
  endfunction

  assign current_pending = from_pending(current);

  // Copies loaded in the cycle of an apply were chosen against the previous C, so the copies of
  // crossings at or after the new C are loaded again in the next cycle, and the image is not
  // put in force on a compare of that cycle either.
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

  logic pending_clk;

  djt_clock_gate u_pending_gate (
    .clk(clk),
    .enable(cfg_valid_q),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (apply) begin
      pending_q <= shadow_q;
    end
  end

  // Image in force
  tile_cfg_t active_q;
  logic active_clk;

  djt_clock_gate u_active_gate (
    .clk(clk),
    .enable(cfg_valid_q || current_reached_q),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (start) begin
      active_q <= shadow_q;
    end else if ((apply && pending_valid_q) || hand_over) begin
      active_q <= pending_q;
    end
  end

  // Qualifier targets: the two crossings after the cone stream's closed one
  logic qual_step_q;
  logic [XID_W-1:0] closed_plus1_q;
  logic [XID_W-1:0] closed_plus2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      qual_step_q <= 1'b1;
      closed_plus1_q <= XID_W'(1);
      closed_plus2_q <= XID_W'(2);
    end else begin
      qual_step_q <= cone_update;
      if (cone_update) begin
        closed_plus1_q <= xid_add(cone_closed, XID_W'(1));
        closed_plus2_q <= xid_add(cone_closed, XID_W'(2));
      end
    end
  end

  logic plus1_pending;
  logic plus2_pending;
  logic newest_pending;

  assign plus1_pending = from_pending(closed_plus1_q);
  assign plus2_pending = plus1_pending || (pending_valid_q && (closed_plus2_q == pending_xid_q));
  assign newest_pending = from_pending(newest);

  logic [XID_W-1:0] qual_target_q [2];
  qual_cfg_t qual_bank_q [2];
  logic [1:0] qual_moved_q;
  logic qual_clk;

  djt_clock_gate u_qual_gate (
    .clk(clk),
    .enable(cfg_valid_q || qual_step_q || newest_advance || apply_q),
    .test_enable(scan_en),
    .gated_clk(qual_clk)
  );

  // A move to the newest crossing comes two cycles ahead of the same step of the cone stream's
  // closed crossing, so the steps that arrive with the move and in the cycle after it are older
  // and are not taken for that copy.
  always_ff @(posedge clk) begin
    if (reset) begin
      qual_moved_q <= '0;
    end else begin
      qual_moved_q[0] <= newest_advance && !newest[0];
      qual_moved_q[1] <= newest_advance && newest[0];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_qual
    logic [XID_W-1:0] target;
    logic target_pending;
    logic moved;
    logic changed;

    assign moved = newest_advance && (newest[0] == b[0]);
    assign target = (closed_plus1_q[0] == b[0]) ? closed_plus1_q : closed_plus2_q;
    assign target_pending = (closed_plus1_q[0] == b[0]) ? plus1_pending : plus2_pending;
    assign changed = qual_step_q && !qual_moved_q[b] && (target != qual_target_q[b]);

    always_ff @(posedge qual_clk) begin
      if (reset) begin
        qual_target_q[b] <= XID_W'(b);
        qual_bank_q[b] <= QUAL_RESET;
      end else if (start) begin
        qual_target_q[b] <= (start_xid[0] == b[0]) ? start_xid : xid_add(start_xid, XID_W'(1));
        qual_bank_q[b] <= shadow_q.qual;
      end else if (moved) begin
        qual_target_q[b] <= newest;
        qual_bank_q[b] <= newest_pending ? pending_q.qual : active_q.qual;
      end else if (changed) begin
        qual_target_q[b] <= target;
        qual_bank_q[b] <= target_pending ? pending_q.qual : active_q.qual;
      end else if (apply_q && from_pending(qual_target_q[b])) begin
        qual_bank_q[b] <= pending_q.qual;
      end
    end
  end

  assign qual_bank = qual_bank_q;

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
        set_bank_q[b] <= target_pending ? pending_q.sets : active_q.sets;
      end else if (apply_q && target_pending) begin
        set_bank_q[b] <= pending_q.sets;
      end
    end
  end

  assign set_bank = set_bank_q;

endmodule
