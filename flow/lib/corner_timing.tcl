# Timing of a routed level at one corner alone (BLOCK, CORNER), as sign-off times it: the
# database, the extracted parasitics, then the constraints on the built tree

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
