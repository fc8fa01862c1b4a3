# Shared steps of the layout flow. The block's setup.tcl sets block, stage_dir and sdc_files first.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Technology, cells and macros. LVT is the base, SLVT the fast logic.
proc flow_read_lefs {macro_lefs} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $macro_lefs { read_lef $lef }
}

# Liberty of one corner (SS, TT or FF). SLVT sequential cells are left out, so flops stay LVT.
proc flow_read_liberty {corner macro_libs} {
  global lib_dir
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  foreach lib $macro_libs { read_liberty $lib }
}

# Constraints, wire values and the cells that repair may not use
proc flow_read_constraints {sdc_files} {
  global platform
  foreach sdc $sdc_files { read_sdc $sdc }
  source $platform/setRC.tcl
  set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Every stage leaves a database, which the next one starts from, and a DEF for OpenROAD.
proc flow_save {stage} {
  global stage_dir
  file mkdir $stage_dir
  write_db $stage_dir/$stage.odb
  write_def $stage_dir/$stage.def
  write_verilog $stage_dir/$stage.v
}

proc flow_load {stage} {
  global stage_dir
  read_db $stage_dir/$stage.odb
}

# Slow-corner timing of a stage, on the parasitics estimated so far
proc flow_report_timing {stage} {
  global stage_dir
  set report $stage_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_logic_depth_histogram >> $report
  set summary $stage_dir/$stage.summary.rpt
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set fh [open $summary w]
  puts $fh [format "setup_wns_ps %.1f" $setup_wns]
  puts $fh [format "setup_tns_ps %.1f" $setup_tns]
  puts $fh [format "hold_wns_ps %.1f" $hold_wns]
  puts $fh "cells [llength [get_cells *]]"
  puts $fh [flow_vt_mix]
  close $fh
  puts "$stage: setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps, hold WNS [format %.1f $hold_wns] ps"
}

# Share of SLVT among the standard cells, taps and fill aside
proc flow_vt_mix {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [format "slvt_cells %d of %d (%.1f%%)" $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0}]]
}

# Area of the standard cells in um2
proc flow_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
