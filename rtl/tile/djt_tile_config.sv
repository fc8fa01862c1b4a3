// Settings of the tile. Broadcast words fill the shadow image, an apply message makes it the
// pending image from crossing C on, and the start message puts it in force. Each sorter bank has
// its own copy, loaded for the crossing that will use the bank next: the pending image for C and
// later, else the image in force. The lanes read the qualifier settings one cycle after the port,
// before the tile could see a crossing start, so a bank's qualifier copy is loaded as soon as the
// cone stream has closed the bank's previous crossing. The threshold sets are read at the match,
// so a bank's set copy is loaded when the tile closes the bank's previous crossing.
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
  input  logic newest_jump,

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
  logic [XID_W-1:0] apply_after;

  assign start = cfg_valid_q && (cfg_addr_q == CFG_START);
  assign start_xid = cfg_data_q[XID_W-1:0];
  assign apply = cfg_valid_q && (cfg_addr_q == CFG_APPLY);
  assign apply_xid = cfg_data_q[XID_W-1:0];
  assign apply_after = xid_add(apply_xid, XID_W'(1));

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

  // Pending image and the crossing it applies from
  tile_cfg_t pending_q;
  logic pending_valid_q;
  logic [XID_W-1:0] pending_xid_q;
  logic [XID_W-1:0] pending_after_q;
  logic transition;

  // The crossing that starts is at or after C when it is C or C+1, since C had not started when
  // the apply arrived; a jump of the stream state is taken to pass C.
  assign transition = pending_valid_q && newest_advance &&
                      ((newest == pending_xid_q) || (newest == pending_after_q) || newest_jump);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid_q <= 1'b0;
      pending_xid_q <= '0;
      pending_after_q <= '0;
    end else if (start) begin
      pending_valid_q <= 1'b0;
    end else if (apply) begin
      pending_valid_q <= 1'b1;
      pending_xid_q <= apply_xid;
      pending_after_q <= apply_after;
    end else if (transition) begin
      pending_valid_q <= 1'b0;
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
    .enable(cfg_valid_q || newest_advance),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (start) begin
      active_q <= shadow_q;
    end else if (transition) begin
      active_q <= pending_q;
    end
  end

  // Image for a crossing, taking an apply of this cycle into account
  logic chosen_valid;
  logic [XID_W-1:0] chosen_xid;
  logic [XID_W-1:0] chosen_after;
  tile_cfg_t chosen;

  assign chosen_valid = apply || pending_valid_q;
  assign chosen_xid = apply ? apply_xid : pending_xid_q;
  assign chosen_after = apply ? apply_after : pending_after_q;
  assign chosen = apply ? shadow_q : pending_q;

  function automatic logic from_pending(input logic [XID_W-1:0] xid, input logic valid,
                                        input logic [XID_W-1:0] first, input logic [XID_W-1:0] after);
    return valid && ((xid == first) || (xid == after));
  endfunction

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

  logic [XID_W-1:0] qual_target_q [2];
  qual_cfg_t qual_bank_q [2];
  logic qual_clk;

  djt_clock_gate u_qual_gate (
    .clk(clk),
    .enable(cfg_valid_q || qual_step_q),
    .test_enable(scan_en),
    .gated_clk(qual_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_qual
    logic [XID_W-1:0] target;
    logic changed;
    logic pending_hit;

    assign target = (closed_plus1_q[0] == b[0]) ? closed_plus1_q : closed_plus2_q;
    assign changed = qual_step_q && (target != qual_target_q[b]);
    assign pending_hit = from_pending(changed ? target : qual_target_q[b], chosen_valid, chosen_xid, chosen_after);

    always_ff @(posedge qual_clk) begin
      if (reset) begin
        qual_target_q[b] <= XID_W'(b);
        qual_bank_q[b] <= QUAL_RESET;
      end else if (start) begin
        qual_target_q[b] <= (start_xid[0] == b[0]) ? start_xid : xid_add(start_xid, XID_W'(1));
        qual_bank_q[b] <= shadow_q.qual;
      end else if (changed) begin
        qual_target_q[b] <= target;
        qual_bank_q[b] <= pending_hit ? chosen.qual : active_q.qual;
      end else if (apply && pending_hit) begin
        qual_bank_q[b] <= shadow_q.qual;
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

  logic [XID_W-1:0] set_target_q [2];
  set_cfg_t [SETS-1:0] set_bank_q [2];
  logic set_clk;

  djt_clock_gate u_set_gate (
    .clk(clk),
    .enable(cfg_valid_q || set_step_q),
    .test_enable(scan_en),
    .gated_clk(set_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_set
    logic [XID_W-1:0] target;
    logic changed;
    logic pending_hit;

    assign target = (current[0] == b[0]) ? current : current_next;
    assign changed = set_step_q && (target != set_target_q[b]);
    assign pending_hit = from_pending(changed ? target : set_target_q[b], chosen_valid, chosen_xid, chosen_after);

    always_ff @(posedge set_clk) begin
      if (reset) begin
        set_target_q[b] <= XID_W'(b);
        set_bank_q[b] <= '0;
      end else if (start) begin
        set_target_q[b] <= (start_xid[0] == b[0]) ? start_xid : xid_add(start_xid, XID_W'(1));
        set_bank_q[b] <= shadow_q.sets;
      end else if (changed) begin
        set_target_q[b] <= target;
        set_bank_q[b] <= pending_hit ? chosen.sets : active_q.sets;
      end else if (apply && pending_hit) begin
        set_bank_q[b] <= shadow_q.sets;
      end
    end
  end

  assign set_bank = set_bank_q;

endmodule
