// Cell qualifier: energy threshold, time window and late flag of one cell
module djt_cell_qualifier
  import djt_pkg::*;
(
  input  logic [CELL_W-1:0] in_cell,
  input  qual_cfg_t cfg,
  output logic qualified,
  output logic late
);

  logic [ENERGY_W-1:0] raw_energy;
  logic signed [TIME_W-1:0] cell_time;
  logic above_threshold;
  logic in_window;

  assign raw_energy = in_cell[ENERGY_W-1:0];
  assign cell_time = $signed(in_cell[CELL_W-1:ENERGY_W]);

  assign above_threshold = raw_energy >= cfg.cell_threshold;
  assign in_window = (cell_time >= $signed(cfg.window_low)) && (cell_time <= $signed(cfg.window_high));
  assign qualified = above_threshold && in_window;

  // Raw flag, since an unqualified cell already carries zero energy
  assign late = cell_time > $signed(cfg.late_time);

endmodule
