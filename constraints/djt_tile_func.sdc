# djt_tile functional mode (ps, fF)

set period 735

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional use. The shift paths into SI stay timed, since the
# scan flops' SI checks carry no condition on SE, so hold repair still covers them.
set_case_analysis 0 [get_ports scan_en]

# Port groups
set cone_inputs    [get_ports cone_*]
set track_inputs   [get_ports trk_*]
set config_inputs  [get_ports cfg_*]
set result_outputs [get_ports res_*]
set scan_inputs    [get_ports scan_in*]
set scan_outputs   [get_ports scan_out*]

# Neighbours: every input, the clock too, is driven by a BUFx2, every output drives 5 fF. The
# abstract views are written without the drivers, which write_timing_model would count into
# every arc; the top adds its own.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, against the mean clock arrival at the tile's registers.
# The top's feeder, track and result registers sit in the strip over the tile, at most 30 um from
# the tile edge and one tile width along it, so each tile port is one wire run of about 100 um from
# a top register. Time outside the tile on an input: clk-to-QN of DFFHQNx2 (56) + BUFx4 into 20 fF
# (57) + 100 um of M4/M5 (19), with the 5% late derate 139, plus 120 of skew between the top's and
# the tile's registers, 259, so 260. On an output: BUFx4 at the top (57) + wire (19) + setup of the
# top's register (20), with derate 101, plus 120 of skew, 221, so 230. The configuration bus and
# the reset come from the top's registers in the centre channel, at the same distance.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cone and track lanes
set_input_delay {*}$outside -max 260 $cone_inputs
set_input_delay {*}$outside -min 0 $cone_inputs
set_input_delay {*}$outside -max 260 $track_inputs
set_input_delay {*}$outside -min 0 $track_inputs

# Configuration bus and reset
set_input_delay {*}$outside -max 260 [concat $config_inputs [get_ports rst_n]]
set_input_delay {*}$outside -min 0 [concat $config_inputs [get_ports rst_n]]

# Results
set_output_delay {*}$outside -max 230 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan chain ends, which run to the neighbouring tile's chain in the centre channel, one wire
# run away like the other ports
set_input_delay {*}$outside -max 260 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 230 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
