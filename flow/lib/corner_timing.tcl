# Timing of a routed level at one corner alone (BLOCK, CORNER), in the order sign-off takes:
# the database, the constraints on the built tree, then the extracted parasitics.
#
# The port budgets count from the register at the mean clock arrival when the constraints are
# read. A session with all three corners picks another register, whose arrival at the top's SS
# corner was 11 ps earlier, so the stages' own reports read input paths that much better than
# sign-off did. These single-corner figures are the ones to compare with sign-off.

set block $::env(BLOCK)
set corners [list $::env(CORNER)]
source flow/$block/setup.tcl

flow_load 6_final
flow_read_constraints_on_tree $sdc_files [list spef $stage_dir/final.spef]

set stage 6_final_$corner
flow_report_timing $stage
set checks {setup hold}
if {$corner eq "TT"} { lappend checks clock_slew }
flow_fail_on $stage [flow_check $stage $checks]
