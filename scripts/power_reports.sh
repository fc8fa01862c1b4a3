#!/usr/bin/env bash
# Power reports at full load, quarter load and idle, on the routed netlists of both levels with
# their parasitics, from the testbench's own runs.
# Usage: power_reports.sh OUT_DIR CELL_DIR TILE_NETLIST TOP_NETLIST TOP_SPEF TILE_SPEF, with
# SIM_NETLIST, SIM_DUMP, CHECK_PNR and VCD_WINDOW in the environment
set -uo pipefail

out=$1
cells=$2
tile_netlist=$3
top_netlist=$4
top_spef=${5:-}
tile_spef=${6:-}
summary=$out/summary.rpt
failures=0

fail() {
  echo "power_reports: FAIL ($1)"
  exit 1
}

for tool in SIM_NETLIST SIM_DUMP CHECK_PNR VCD_WINDOW; do
  [ -n "${!tool:-}" ] || fail "$tool is not set"
done
for file in "$tile_netlist" "$top_netlist"; do
  [ -s "$file" ] || fail "no netlist $file"
done
for file in "$top_spef" "$tile_spef"; do
  [ -n "$file" ] && [ -s "$file" ] || fail "no parasitics '$file'"
done
mkdir -p "$out"
rm -f "$summary" "$out"/power_*.rpt "$out"/power_*.figures "$out"/{workload,quarter,idle}.*

# Copies of the inputs and the bench, so that every run and its power session read the same
inputs=$out/inputs
mkdir -p "$inputs/bench"
cp "$tile_netlist" "$inputs/djt_tile.v" && cp "$top_netlist" "$inputs/djt_top.v" \
  && cp "$top_spef" "$inputs/djt_top.spef" && cp "$tile_spef" "$inputs/djt_tile.spef" \
  && cp rtl/djt_pkg.sv model/djt_model.sv tb/djt_tb_pkg.sv tb/djt_tb.sv "$inputs/bench/" \
  || fail "inputs not copied"

# Full load first, since the other two reports give their ratio to it
figure() {
  awk -v name="$2" '$1 == name { print $2 }' "$out/power_$1.figures"
}
full_cells=
full_total=
for run in workload quarter idle; do
  scripts/power_activity.sh "$run" "$out" "$cells" "$inputs/djt_tile.v" "$inputs/djt_top.v" "$inputs/bench" \
    || fail "$run: no activity"
  POWER_RUN=$run POWER_OUT=$out POWER_VCD=$out/$run.vcd POWER_WINDOW_NS="$(cat "$out/$run.window")" \
    POWER_TOP_NETLIST=$inputs/djt_top.v POWER_TILE_NETLIST=$inputs/djt_tile.v \
    POWER_TOP_SPEF=$inputs/djt_top.spef POWER_TILE_SPEF=$inputs/djt_tile.spef \
    POWER_FULL_CELLS_MW=$full_cells POWER_FULL_TOTAL_MW=$full_total \
    env $CHECK_PNR "$out/$run.power.log" scripts/power_report.tcl > /dev/null 2>&1
  status=$?
  grep '^power_report' "$out/$run.power.log"
  [ -s "$out/power_$run.rpt" ] && [ -s "$out/power_$run.figures" ] || fail "$run: no report (status $status)"
  [ "$(figure "$run" verdict)" = PASS ] || failures=$((failures + 1))
  if [ "$run" = workload ]; then
    full_cells=$(figure workload cells_mw)
    full_total=$(figure workload total_mw)
  fi
  rm -f "$out/$run.vcd"
done

# Summary
{
  echo "djt_top power, routed, TT, from the testbench runs workload, quarter and idle"
  echo
  printf "%-9s %-13s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s  %s\n" Load "Window (ns)" Cycles Pins \
    Clock Regs Comb Tiles Top Cells SRAMs Total Ratio Limit Verdict
  for run in workload quarter idle; do
    window=$(awk '$1 == "window_ns" { print $2 " to " $3 }' "$out/power_$run.figures")
    ratio=$(figure "$run" cells_pct)
    limit=$(figure "$run" limit_pct)
    printf "%-9s %-13s %6s %5s%% %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %6s %6s  %s\n" "$run" "$window" \
      "$(figure "$run" cycles)" "$(figure "$run" annotated_pct)" "$(figure "$run" clock_mw)" \
      "$(figure "$run" registers_mw)" "$(figure "$run" combinational_mw)" "$(figure "$run" tiles_mw)" \
      "$(figure "$run" top_mw)" "$(figure "$run" cells_mw)" "$(figure "$run" sram_mw)" "$(figure "$run" total_mw)" \
      "${ratio:+$ratio%}" "${limit:+$limit%}" "$( [ -n "$limit" ] && figure "$run" verdict)"
  done
  echo
  echo "Power in mW. Pins is the share annotated from the run. Cells is the standard-cell power, the"
  echo "clock network included, on which the ratio to full load is taken and judged. Tiles and Top split"
  echo "it into the eight tiles and the top's own logic. SRAMs is an estimate of 5 mW for each of the"
  echo "eight, since the SRAM has a typical-only view and no power model that activity can drive, and"
  echo "Total includes it."
} > "$summary"
cat "$summary"

if [ "$failures" -eq 0 ]; then
  echo "power_reports: PASS"
else
  echo "power_reports: FAIL ($failures)"
  exit 1
fi
