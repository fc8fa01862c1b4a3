# Synthesis of one level with gatesyn
#   gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR [BLACK_BOX ...]
# The file list holds one source a line, with +incdir+DIR and // comments allowed.

lassign $argv top file_list sdc_file out_dir
set black_boxes [lrange $argv 4 end]
file mkdir $out_dir

set threads 8
if {[info exists env(SYNTH_THREADS)]} { set threads $env(SYNTH_THREADS) }
set_thread_count $threads

# Libraries: the slow corner, LVT first so that it gives the units, then SLVT logic.
# SLVT sequential cells are not read, so flops, latches and clock gates stay LVT.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  if {$vt eq "LVT"} { read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib }
}
read_liberty $lib_dir/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Cells kept out
#   DFFHQx4 and DFFLQx4 have no scan twin; the scan flops go in after the floorplan;
#   clock gates come only from the RTL's wrapper; the smallest x1p and xp cells crowd the pins.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources from the file list
set sources {}
set include_dirs {}
set list_fh [open $file_list]
foreach line [split [read $list_fh] "\n"] {
  regsub {//.*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)$} $word -> dirs]} {
      foreach dir [split [string trimright $dirs +] +] { lappend include_dirs $dir }
    } else {
      lappend sources $word
    }
  }
}
close $list_fh
# Bits of unpacked arrays are named as Yosys with slang names them (a whole array counted as one
# vector, element 0 highest, or memory rows counted from bit 0), since the sign-off register check
# reads the RTL so and pairs registers by name. Names by element paired it with the wrong bits.
set read_options [list -top $top -arrays bits]
foreach dir $include_dirs { lappend read_options -include $dir }
foreach box $black_boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources

# A leakage price on the fast cells holds SLVT well under its 28% of cells, leaving room for the
# threshold swaps of timing repair in layout
set leak_price [expr {[info exists env(SYNTH_LEAK_PRICE)] ? $env(SYNTH_LEAK_PRICE) : 0.1}]
set_layout_estimate -figures [list leak_price $leak_price]

# Registers as written, for the sign-off's register-level checks and for scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' clock, as the SDC's do once the tree is built. A given
# latency ends the estimate of the tree ahead of the registers; one above 0 keeps the part
# behind the clock gates, whose enables must arrive that much earlier.
set_clock_latency 1 [all_clocks]

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Threshold mix and flops, for the floorplan and the Vt limit
set total 0
set slvt 0
set flops 0
set area 0.0
set flop_area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro]} continue
  incr total
  set cell_area [get_property $cell area]
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $ref]} { incr slvt }
  if {[string match DFF* $ref]} {
    incr flops
    set flop_area [expr {$flop_area + $cell_area}]
  }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $total"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" [expr {$total ? 100.0 * $slvt / $total : 0}]]
puts $summary "flops $flops"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "flop_area_um2 %.1f" $flop_area]
close $summary
puts [read [open $out_dir/summary.txt]]
