// Unit testbench of the cone lane against its own reference: directed cones, then random traffic
module djt_lane_tb;
  import djt_pkg::*;

  localparam int RANDOM_CONES = 20000;
  localparam int MAX_REPORTS = 20;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic in_valid;
  logic [INDEX_W-1:0] in_index;
  logic [LANE_CELLS_W-1:0] in_cells;
  logic [XID_W-1:0] in_xid;
  qual_cfg_t bank_cfg [2];
  logic [XID_W-1:0] from_first;
  logic [XID_W-1:0] from_last;
  logic from_flip;
  logic out_valid;
  logic [INDEX_W-1:0] out_index;
  logic [XID_W-1:0] out_xid;
  logic [SUM_W-1:0] out_sum;
  logic signed [TIME_W-1:0] out_time;
  logic [FRACTION_W-1:0] out_fraction;

  djt_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_index(in_index),
    .in_cells(in_cells),
    .in_xid(in_xid),
    .qual_cfg(bank_cfg),
    .from_first(from_first),
    .from_last(from_last),
    .from_flip(from_flip),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_xid(out_xid),
    .out_sum(out_sum),
    .out_time(out_time),
    .out_fraction(out_fraction)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Expected features of the words in flight
  typedef struct {
    int cycle;
    int index;
    int xid;
    int sum;
    int median;
    int fraction;
  } expected_t;

  expected_t expected [$];
  int cycle;
  int errors;
  int checked;
  int empty_cones;
  int all_late_cones;
  int boundary_medians;
  int last_word_cycle [2];
  int directed_bank;
  logic reset_release;

  qual_cfg_t pass_all;
  logic from_valid;
  int from_xid;

  // Settings from crossing C on take bank 1, as in the tile: C to half an orbit after it
  task automatic set_from(input logic valid, input int xid);
    from_valid = valid;
    from_xid = xid;
    if (valid) begin
      from_first = XID_W'(xid);
      from_last = xid_add(XID_W'(xid), XID_W'(XID_WRAP / 2));
      from_flip = from_last < from_first;
    end else begin
      from_first = '0;
      from_last = '1;
      from_flip = 1'b1;
    end
  endtask

  function automatic int bank_of(input int xid);
    return (from_valid && xid_distance(XID_W'(xid), XID_W'(from_xid)) <= XID_W'(XID_WRAP / 2)) ? 1 : 0;
  endfunction

  // Reference features of one cone
  function automatic void reference(input logic [LANE_CELLS_W-1:0] cells, input qual_cfg_t cfg,
                                    output int sum, output int median, output int fraction);
    int energy [CONE_CELLS];
    int cell_time [CONE_CELLS];
    int order [CONE_CELLS];
    int late_sum;
    int running;
    int raw;
    int moving;
    int j;
    logic found;

    sum = 0;
    late_sum = 0;
    for (int x = 0; x < CONE_CELLS; x++) begin
      raw = int'(cells[CELL_W*x +: ENERGY_W]);
      cell_time[x] = int'($signed(cells[CELL_W*x+ENERGY_W +: TIME_W]));
      if (raw >= int'(cfg.cell_threshold) && cell_time[x] >= int'($signed(cfg.window_low))
          && cell_time[x] <= int'($signed(cfg.window_high))) begin
        energy[x] = raw;
      end else begin
        energy[x] = 0;
      end
      sum += energy[x];
      if (cell_time[x] > int'($signed(cfg.late_time))) begin
        late_sum += energy[x];
      end
      order[x] = x;
    end

    // Insertion sort on time keeps equal times in cell order
    for (int i = 1; i < CONE_CELLS; i++) begin
      moving = order[i];
      j = i - 1;
      while (j >= 0 && cell_time[order[j]] > cell_time[moving]) begin
        order[j+1] = order[j];
        j--;
      end
      order[j+1] = moving;
    end

    median = 0;
    running = 0;
    found = 1'b0;
    for (int p = 0; p < CONE_CELLS; p++) begin
      running += energy[order[p]];
      if (!found && 2 * running >= sum) begin
        median = cell_time[order[p]];
        found = 1'b1;
      end
    end

    fraction = (sum == 0) ? 0 : 16 * late_sum / sum;
  endfunction

  function automatic logic [LANE_CELLS_W-1:0] make_cone(input int energy [CONE_CELLS], input int cell_time [CONE_CELLS]);
    logic [LANE_CELLS_W-1:0] cells;
    for (int x = 0; x < CONE_CELLS; x++) begin
      cells[CELL_W*x +: ENERGY_W] = ENERGY_W'(energy[x]);
      cells[CELL_W*x+ENERGY_W +: TIME_W] = TIME_W'(cell_time[x]);
    end
    return cells;
  endfunction

  function automatic qual_cfg_t make_cfg(input int threshold, input int low, input int high, input int late);
    qual_cfg_t cfg;
    cfg.cell_threshold = ENERGY_W'(threshold);
    cfg.window_low = TIME_W'(low);
    cfg.window_high = TIME_W'(high);
    cfg.late_time = TIME_W'(late);
    return cfg;
  endfunction

  function automatic qual_cfg_t random_cfg();
    int low;
    int high;
    case ($urandom_range(3))
      0: return pass_all;
      1: return make_cfg(0, -128, 127, $urandom_range(255) - 128);
      default: begin
        low = $urandom_range(255) - 128;
        high = $urandom_range(255) - 128;
        // Now and then an empty window
        if (low > high && $urandom_range(7) != 0) begin
          return make_cfg($urandom_range(200), high, low, $urandom_range(255) - 128);
        end
        return make_cfg($urandom_range(200), low, high, $urandom_range(255) - 128);
      end
    endcase
  endfunction

  // Output check, half a cycle after each clock edge
  task automatic check_outputs();
    expected_t want;
    if (out_valid === 1'b1) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: unexpected output word, index %0d", cycle, out_index);
      end else begin
        want = expected.pop_front();
        checked++;
        if (want.sum == 0) begin
          empty_cones++;
        end
        if (want.fraction == 16) begin
          all_late_cones++;
        end
        if (want.sum != 0 && (want.median == -128 || want.median == 127)) begin
          boundary_medians++;
        end
        if (cycle != want.cycle + LANE_LATENCY || int'(out_index) != want.index || int'(out_xid) != want.xid
            || int'(out_sum) != want.sum || int'(out_fraction) != want.fraction
            || (want.sum != 0 && int'(out_time) != want.median)) begin
          errors++;
          if (errors <= MAX_REPORTS) begin
            $display("ERROR cycle %0d: word of cycle %0d index %0d xid %0d gave index %0d xid %0d sum %0d time %0d fraction %0d, expected sum %0d time %0d fraction %0d",
                     cycle, want.cycle, want.index, want.xid, out_index, out_xid, out_sum, out_time, out_fraction,
                     want.sum, want.median, want.fraction);
          end
        end
      end
    end else if (out_valid !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: out_valid is %b", cycle, out_valid);
    end
  endtask

  // One cycle: check the outputs and drive the inputs and the reset, on the falling edge
  task automatic send(input logic valid, input logic [LANE_CELLS_W-1:0] cells, input int index, input int xid);
    expected_t word;
    int bank;
    @(negedge clk);
    cycle++;
    check_outputs();
    rst_n = reset_release;
    in_valid = valid;
    in_cells = cells;
    in_index = INDEX_W'(index);
    in_xid = XID_W'(xid);
    if (valid && rst_n) begin
      bank = bank_of(xid);
      word.cycle = cycle;
      word.index = index;
      word.xid = xid;
      reference(cells, bank_cfg[bank], word.sum, word.median, word.fraction);
      expected.push_back(word);
      last_word_cycle[bank] = cycle;
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      send(1'b0, 'x, 0, 0);
    end
  endtask

  // Directed cones alternate between the banks, the other bank passing every cell
  task automatic directed(input int energy [CONE_CELLS], input int cell_time [CONE_CELLS], input qual_cfg_t cfg);
    directed_bank = 1 - directed_bank;
    bank_cfg[directed_bank] = cfg;
    bank_cfg[1-directed_bank] = pass_all;
    send(1'b1, make_cone(energy, cell_time), 67, 3562 + directed_bank);
    idle(LANE_LATENCY + 1);
  endtask

  // Random cone of one of several kinds: any cell, sparse, narrow times for ties, large energies
  function automatic logic [LANE_CELLS_W-1:0] random_cone();
    int energy [CONE_CELLS];
    int cell_time [CONE_CELLS];
    int kind;
    kind = $urandom_range(4);
    for (int x = 0; x < CONE_CELLS; x++) begin
      energy[x] = $urandom_range(1023);
      cell_time[x] = $urandom_range(255) - 128;
      case (kind)
        1: begin
          if ($urandom_range(1) == 0) begin
            energy[x] = 0;
          end
        end
        2: cell_time[x] = $urandom_range(4) - 2;
        3: energy[x] = 1023 - $urandom_range(3);
        4: begin
          if ($urandom_range(3) == 0) begin
            cell_time[x] = ($urandom_range(1) == 0) ? -128 : 127;
          end
          energy[x] = $urandom_range(15);
        end
        default: ;
      endcase
    end
    return make_cone(energy, cell_time);
  endfunction

  int energy [CONE_CELLS];
  int cell_time [CONE_CELLS];
  int load;
  int from_step;
  int xid;
  int index;
  int bank;

  initial begin
    pass_all = make_cfg(0, -128, 127, 0);
    cycle = 0;
    errors = 0;
    checked = 0;
    empty_cones = 0;
    all_late_cones = 0;
    boundary_medians = 0;
    last_word_cycle[0] = 0;
    last_word_cycle[1] = 0;
    directed_bank = 0;
    scan_en = 1'b0;
    reset_release = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_cells = '0;
    in_index = '0;
    in_xid = '0;
    bank_cfg[0] = pass_all;
    bank_cfg[1] = pass_all;
    set_from(1'b1, 3563);
    idle(4);
    reset_release = 1'b1;

    // Example of the specification: -4 and +4 at 10 each give -4
    energy = '{default: 0};
    cell_time = '{default: 0};
    energy[0] = 10;
    cell_time[0] = -4;
    energy[1] = 10;
    cell_time[1] = 4;
    directed(energy, cell_time, pass_all);

    // Mixed signs, the median on the negative side and on the positive side
    energy = '{default: 0};
    for (int x = 0; x < CONE_CELLS; x++) begin
      cell_time[x] = (x % 2 == 0) ? -8 * x : 8 * x;
      energy[x] = 10 + x;
    end
    directed(energy, cell_time, pass_all);
    energy[14] = 600;
    directed(energy, cell_time, pass_all);

    // Equal times, and ties exactly at half the sum
    energy = '{default: 0};
    cell_time = '{default: 5};
    for (int x = 0; x < CONE_CELLS; x++) begin
      energy[x] = 3 * x;
    end
    directed(energy, cell_time, pass_all);
    energy = '{default: 0};
    energy[3] = 10;
    cell_time[3] = 1;
    energy[7] = 10;
    cell_time[7] = 2;
    directed(energy, cell_time, pass_all);
    energy[7] = 11;
    directed(energy, cell_time, pass_all);

    // No energy at all
    energy = '{default: 0};
    cell_time = '{default: -3};
    directed(energy, cell_time, pass_all);

    // One cell
    energy = '{default: 0};
    cell_time = '{default: 100};
    energy[9] = 1;
    cell_time[9] = -77;
    directed(energy, cell_time, pass_all);

    // Boundary times in the window, the late compare and the sort
    energy = '{default: 0};
    cell_time = '{default: 0};
    energy[0] = 100;
    cell_time[0] = 127;
    energy[15] = 10;
    cell_time[15] = -128;
    directed(energy, cell_time, make_cfg(0, -128, 127, -128));
    directed(energy, cell_time, make_cfg(0, -128, 127, 127));
    energy[15] = 100;
    directed(energy, cell_time, make_cfg(0, -128, 127, 126));
    directed(energy, cell_time, make_cfg(0, -127, 127, 0));
    directed(energy, cell_time, make_cfg(0, -128, 126, 0));

    // Full cone, all late and none late
    energy = '{default: 1023};
    cell_time = '{default: 127};
    directed(energy, cell_time, make_cfg(0, -128, 127, -128));
    cell_time = '{default: -128};
    directed(energy, cell_time, make_cfg(0, -128, 127, -128));

    // Threshold and window edges
    for (int x = 0; x < CONE_CELLS; x++) begin
      energy[x] = 98 + (x % 4);
      cell_time[x] = -11 + 2 * (x / 4) + (x % 2);
    end
    energy[2] = 100;
    cell_time[2] = -10;
    energy[13] = 100;
    cell_time[13] = 10;
    energy[14] = 100;
    cell_time[14] = 11;
    directed(energy, cell_time, make_cfg(100, -10, 10, 0));
    directed(energy, cell_time, make_cfg(99, -10, 10, 10));
    directed(energy, cell_time, make_cfg(1023, -128, 127, 0));

    // Late fraction 16, and a late time equal to a cell's time
    energy = '{default: 0};
    cell_time = '{default: 0};
    for (int x = 0; x < 5; x++) begin
      energy[x] = 200 + x;
      cell_time[x] = 20 + x;
    end
    directed(energy, cell_time, make_cfg(0, -128, 127, 19));
    directed(energy, cell_time, make_cfg(0, -128, 127, 20));

    // Random traffic at several loads, each bank on its own settings, with C moving every 3,000
    // cones: just ahead of the crossing on the lane, off, and far ahead
    xid = 3500;
    index = 0;
    from_step = 0;
    set_from(1'b1, 236);
    for (int n = 0; n < RANDOM_CONES;) begin
      if (n % 2000 == 0) begin
        load = $urandom_range(3);
      end
      if (n >= 3000 * (from_step + 1)) begin
        from_step++;
        idle(2);
        case (from_step % 3)
          0: set_from(1'b1, int'(xid_add(XID_W'(xid), 12'd2)));
          1: set_from(1'b0, 0);
          default: set_from(1'b1, int'(xid_add(XID_W'(xid), 12'd1700)));
        endcase
      end
      if ($urandom_range(33) == 0) begin
        xid = int'(xid_add(XID_W'(xid), 12'd1));
        index = 0;
      end
      bank = bank_of(xid);

      // Settings change only while no word of that bank is in flight
      if (cycle - last_word_cycle[bank] > LANE_LATENCY && $urandom_range(15) == 0) begin
        bank_cfg[bank] = random_cfg();
      end

      if (load == 3 || $urandom_range(3) < load) begin
        send(1'b1, random_cone(), index, xid);
        index = (index + 1) % CONES_PER_TILE;
        n++;
      end else begin
        send(1'b0, random_cone(), 0, 0);
      end
    end
    idle(LANE_LATENCY + 2);

    // Reset in mid-traffic drops the words in flight, and a word in the first cycle after it passes
    for (int n = 0; n < 6; n++) begin
      send(1'b1, random_cone(), n, xid);
    end
    reset_release = 1'b0;
    send(1'b1, random_cone(), 10, xid);
    expected.delete();
    send(1'b1, random_cone(), 11, xid);
    send(1'b1, random_cone(), 12, xid);
    reset_release = 1'b1;
    send(1'b1, random_cone(), 20, xid);
    send(1'b1, random_cone(), 21, xid);
    idle(LANE_LATENCY + 2);

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d words never came out", expected.size());
    end
    $display("djt_lane_tb: %0d words checked (%0d with S = 0, %0d with fraction 16, %0d with median -128 or 127), %0d errors",
             checked, empty_cones, all_late_cones, boundary_medians, errors);
    if (errors != 0) begin
      $fatal(1, "djt_lane_tb FAILED");
    end
    $display("djt_lane_tb PASSED");
    $finish;
  end

endmodule
