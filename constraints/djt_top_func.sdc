# djt_top functional mode (ps, fF)

set period 735

# Clocks. axi_aclk is clk divided by two outside the block, so each of its rising edges
# coincides with a rising edge of clk. Both start at 0 and paths between them are timed as
# ordinary synchronous paths: no exception and no synchronizer.
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_aclk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports axi_aclk]
set_clock_uncertainty -setup 22 [get_clocks {clk axi_aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_aclk}]

# Scan enable is held low in functional use. The shift paths into SI stay timed, since the
# scan flops' SI checks carry no condition on SE, so hold repair still covers them.
set_case_analysis 0 [get_ports scan_en]

# Neighbours: every input, the clocks too, is driven by a BUFx2, every output drives 5 fF. The
# hand-off timing views are written without the drivers, which write_timing_model would count
# into every arc.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram7_256x256]

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_aclk]

# Cones, north and south edges
set_input_delay {*}$core -max 330 [get_ports cone_*]
set_input_delay {*}$core -min 0 [get_ports cone_*]

# Track counts
set_input_delay {*}$core -max 370 [get_ports trk_*]
set_input_delay {*}$core -min 0 [get_ports trk_*]

# Trigger stream
set_output_delay {*}$core -max 295 [get_ports trig_*]
set_output_delay {*}$core -min 0 [get_ports trig_*]

# Level-1 accept and readout
set_input_delay {*}$core -max 295 [get_ports {l1a_valid l1a_xid* ro_ready}]
set_input_delay {*}$core -min 0 [get_ports {l1a_valid l1a_xid* ro_ready}]
set_output_delay {*}$core -max 295 [get_ports {l1a_ready ro_valid ro_last ro_data*}]
set_output_delay {*}$core -min 0 [get_ports {l1a_ready ro_valid ro_last ro_data*}]

# AXI4-Lite
set_input_delay {*}$axi -max 735 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 735 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" s_axi_*]

# Scan chain ends, on the core clock. They carry data only while the chains shift, which the
# shift mode times; here a small budget leaves the whole cycle to the long runs from the far
# tiles to the west edge.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Resets. Both are asynchronous: they clear the first and second stages of their reset
# synchronizers at once and force the ports' valid and ready outputs low, and their release
# is retimed by the synchronizers. The bound keeps the reset net within one core cycle of
# the pins; the hold check has no meaning for an asynchronous assertion.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
