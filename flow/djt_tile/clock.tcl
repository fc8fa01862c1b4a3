# djt_tile clock tree, then setup repair on the built tree and hold repair at FF

set corners {SS TT FF}
source flow/djt_tile/setup.tcl

flow_load 2_place
flow_read_constraints $sdc_files

# Tree of LVT buffers. The sink slew bound holds at SS, where edges are about 1.5 times as
# slow as at TT, so 60 ps there keeps the registers near 40 ps at TT, against the limit of 60.
# The skew bound leaves most of the hierarchy's 120 ps to the top's tree.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
flow_clock_tree 30 60 -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers
report_cts -out_file $stage_dir/3_cts.cts.rpt

# The port budgets follow the tree from here on
flow_read_constraints_on_tree $sdc_files placement

# Setup, then hold with a margin of 5 ps, since flat timing across the hierarchy reads hold
# inside the tile 4 to 6 ps worse than the tile alone. Most hold ends are scan links between
# neighbouring flops, and the cone inputs, whose registers sit behind the lane gates about
# 30 ps after the mean arrival that their budget of 0 counts from.
flow_repair_design
flow_repair_options
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
flow_report_timing 3_cts
set misses [flow_check 3_cts {setup hold placement supply ports clock_slew}]
flow_save 3_cts
flow_fail_on 3_cts $misses
