# Parasitics of a routed level (BLOCK, STAGE's DEF) by OpenROAD's extraction, into SPEF (SPEF_OUT).
#
# Sign-off extracts with OpenROAD, with the kit's rules and the cut resistances set. The layout
# tool's own extractor read the top's worst input path 9 ps and a clock leaf's slew 2.5 ps
# better than sign-off on the same layout, so the flow's timing, views and checks take this
# extraction.

set block $::env(BLOCK)
source flow/$block/setup.tcl

read_def $stage_dir/$::env(STAGE).def
flow_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

# The SPEF's date goes, so that a rebuild gives the same bytes
exec sed -i {1,20s/^\*DATE .*/*DATE ""/} $::env(SPEF_OUT)
