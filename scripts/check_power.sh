#!/usr/bin/env bash
# Standard-cell power at idle, quarter load and full load, from the testbench's own runs on
# the netlists, and the two ratios to full load.
# Usage: check_power.sh OUT_DIR CELL_DIR TILE_NETLIST TOP_NETLIST [TOP_SPEF TILE_SPEF], with
# SIM_NETLIST, SIM_DUMP, CHECK_PNR and VCD_WINDOW in the environment
set -uo pipefail

out=$1
cells=$2
tile_netlist=$3
top_netlist=$4
top_spef=${5:-}
tile_spef=${6:-}
runs="workload quarter idle"
idle_limit=15
quarter_limit=40
failures=0
mkdir -p "$out"

fail() {
  echo "check_power: FAIL ($1)"
  exit 1
}

for tool in SIM_NETLIST SIM_DUMP CHECK_PNR VCD_WINDOW; do
  [ -n "${!tool:-}" ] || fail "$tool is not set"
done
for file in "$tile_netlist" "$top_netlist" ${top_spef:+"${top_spef/CORNER/TT}"} ${tile_spef:+"${tile_spef/CORNER/TT}"}; do
  [ -s "$file" ] || fail "no file $file"
done
models=("$cells"/*.v)

# Copies of the inputs and the bench, so that all three runs and their power sessions read the
# same ones
inputs=$out/inputs
mkdir -p "$inputs"
cp "$tile_netlist" "$inputs/djt_tile.v" && cp "$top_netlist" "$inputs/djt_top.v" || fail "inputs not copied"
tile_netlist=$inputs/djt_tile.v
top_netlist=$inputs/djt_top.v
bench=(rtl/djt_pkg.sv model/djt_model.sv tb/djt_tb_pkg.sv tb/djt_tb.sv)
mkdir -p "$inputs/bench"
cp "${bench[@]}" "$inputs/bench/" || fail "inputs not copied"
if [ -n "$top_spef" ]; then
  cp "${top_spef/CORNER/TT}" "$inputs/djt_top_TT.spef" && cp "${tile_spef/CORNER/TT}" "$inputs/djt_tile_TT.spef" \
    || fail "inputs not copied"
  top_spef=$inputs/djt_top_CORNER.spef
  tile_spef=$inputs/djt_tile_CORNER.spef
fi

declare -A power
for run in $runs; do
  log=$out/$run.sim.log
  dump=$out/$run.vcd
  window=$out/$run.window.vcd

  # The bench's run as it is, with the whole design dumped
  $SIM_NETLIST djt_tb "$inputs"/bench/{djt_pkg,djt_model,djt_tb_pkg}.sv "${models[@]}" \
    tb/cells/icg_model.sv tb/cells/fakeram7_256x256.sv "$tile_netlist" "$top_netlist" "$inputs/bench/djt_tb.sv" \
    "+test=$run" +seed=1 $SIM_DUMP "$dump" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    fail "$run: the bench did not pass on the netlist (status $status), see $log"
  fi

  # The load window that the bench prints, in the dump's picoseconds
  start_ns=$(awk '$1 == "FIGURE" && $2 == "load_start_ns" { print $3 }' "$log")
  end_ns=$(awk '$1 == "FIGURE" && $2 == "load_end_ns" { print $3 }' "$log")
  [ -n "$start_ns" ] && [ -n "$end_ns" ] || fail "$run: no load window in $log"
  grep -m1 -A1 '^\$timescale' "$dump" | tr -s ' \n' ' ' | grep -q '\$timescale 1 \?ps' \
    || fail "$run: the dump's time unit is not 1 ps"
  echo "FIGURE power_${run}_window_ns $start_ns $end_ns"
  "$VCD_WINDOW" djt_tb.dut "$((start_ns * 1000))" "$((end_ns * 1000))" < "$dump" > "$window" 2> "$out/$run.window.log" \
    || fail "$run: $(cat "$out/$run.window.log")"
  rm -f "$dump"

  CHECK_RUN=$run CHECK_VCD=$window CHECK_OUT=$out CHECK_TOP_NETLIST=$top_netlist CHECK_TILE_NETLIST=$tile_netlist \
    CHECK_TOP_SPEF=$top_spef CHECK_TILE_SPEF=$tile_spef \
    env $CHECK_PNR "$out/$run.power.log" scripts/check_power.tcl > /dev/null 2>&1
  status=$?
  grep -E '^(FIGURE|parasitics|check_power)' "$out/$run.power.log"
  grep -q "^check_power $run: PASS" "$out/$run.power.log" || fail "$run: no power figure (status $status)"
  power[$run]=$(awk -v run="$run" '$1 == "FIGURE" && $2 == "power_" run "_cells_mw" { print $3 }' "$out/$run.power.log")
  rm -f "$window"
done

# Ratios to full load
ratio() {
  awk -v part="$1" -v full="${power[workload]}" 'BEGIN { if (full > 0) printf "%.1f", 100 * part / full; else print "none" }'
}
idle_pct=$(ratio "${power[idle]}")
quarter_pct=$(ratio "${power[quarter]}")
echo "FIGURE power_idle_pct $idle_pct"
echo "FIGURE power_quarter_pct $quarter_pct"
[ "$idle_pct" != none ] || fail "no full-load power"
if awk -v x="$idle_pct" -v limit="$idle_limit" 'BEGIN { exit !(x > limit) }'; then
  echo "idle power is $idle_pct% of full load, over $idle_limit%"
  failures=$((failures + 1))
fi
if awk -v x="$quarter_pct" -v limit="$quarter_limit" 'BEGIN { exit !(x > limit) }'; then
  echo "quarter-load power is $quarter_pct% of full load, over $quarter_limit%"
  failures=$((failures + 1))
fi

if [ "$failures" -eq 0 ]; then
  echo "check_power: PASS"
else
  echo "check_power: FAIL ($failures)"
  exit 1
fi
