# djt_tile scan shift mode (ps, fF)

set period 10000

# Clock at the shift rate
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift: every flop takes SI, and the clock gates are held open by their test enable
set_case_analysis 1 [get_ports scan_en]

# Neighbours, as in the functional mode
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets: a fifth of the shift period outside the tile, on the chain ends and on every
# other port, which holds its value while the chains shift
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]

# Scan chain ends
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
set other_inputs [delete_from_list $inputs [get_ports scan_in*]]
set other_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 2000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
