# djt_top scan shift mode (ps, fF)

set period 10000

# Both clocks at the shift rate, in step
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_aclk -period $period [get_ports axi_aclk]
set_clock_uncertainty -setup 22 [get_clocks {clk axi_aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_aclk}]

# Shift: every flop takes SI, and the clock gates are held open by their test enable
set_case_analysis 1 [get_ports scan_en]

# Neighbours, as in the functional mode
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram7_256x256]

# Port budgets: a fifth of the shift period outside the block, on the chain ends and on the
# functional ports, which hold their values while the chains shift
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_aclk]
set resets [get_ports {rst_n axi_aresetn}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat [get_ports scan_en] $resets $axi_inputs]]
set core_outputs [delete_from_list [all_outputs] $axi_outputs]

# Core clock ports, the scan chain ends among them
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Resets, asynchronous as in the functional mode: a bound of one core cycle of the functional
# clock on the reset nets, and no hold check on an asynchronous assertion
set_max_delay 735 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 735 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
