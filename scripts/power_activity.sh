#!/usr/bin/env bash
# Activity of one testbench run on the netlists, cut to the run's load window.
# Usage: power_activity.sh RUN OUT_DIR CELL_DIR TILE_NETLIST TOP_NETLIST BENCH_DIR, with
# SIM_NETLIST, SIM_DUMP and VCD_WINDOW in the environment. Writes OUT_DIR/RUN.vcd and
# OUT_DIR/RUN.window (start and end of the window in ns).
set -uo pipefail

run=$1
out=$2
cells=$3
tile_netlist=$4
top_netlist=$5
bench=$6

fail() {
  echo "power_activity $run: FAIL ($1)"
  exit 1
}

for tool in SIM_NETLIST SIM_DUMP VCD_WINDOW; do
  [ -n "${!tool:-}" ] || fail "$tool is not set"
done
mkdir -p "$out"
log=$out/$run.sim.log
pipe=$out/$run.dump.fifo
whole=$out/$run.whole.vcd
window=$out/$run.vcd
rm -f "$window" "$out/$run.window" "$pipe"
models=("$cells"/*.v)

# The simulator writes its dump into a pipe, and only the design's pins are kept. A full dump
# of the workload is about 7 GB, mostly the cell models' inner wires, and the window is known
# only once the run has printed it.
mkfifo "$pipe" || fail "no pipe $pipe"
"$VCD_WINDOW" djt_tb.dut 0 end < "$pipe" > "$whole" 2> "$out/$run.whole.log" &
cutter=$!
$SIM_NETLIST djt_tb "$bench"/{djt_pkg,djt_model,djt_tb_pkg}.sv "${models[@]}" \
  tb/cells/icg_model.sv tb/cells/fakeram7_256x256.sv "$tile_netlist" "$top_netlist" "$bench/djt_tb.sv" \
  "+test=$run" +seed=1 $SIM_DUMP "$pipe" > "$log" 2>&1
status=$?

# A simulator that stopped before it opened the dump leaves the cutter waiting on the pipe
if kill -0 "$cutter" 2> /dev/null; then
  timeout 10 sh -c ": > '$pipe'"
fi
wait "$cutter"
cut_status=$?
rm -f "$pipe"
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
  rm -f "$whole"
  fail "the bench did not pass on the netlist (status $status), see $log"
fi
[ "$cut_status" -eq 0 ] || fail "$(cat "$out/$run.whole.log")"

# Load window
start_ns=$(awk '$1 == "FIGURE" && $2 == "load_start_ns" { print $3 }' "$log")
end_ns=$(awk '$1 == "FIGURE" && $2 == "load_end_ns" { print $3 }' "$log")
[ -n "$start_ns" ] && [ -n "$end_ns" ] || fail "no load window in $log"
grep -m1 -A1 '^\$timescale' "$whole" | tr -s ' \n' ' ' | grep -q '\$timescale 1 \?ps' \
  || fail "the dump's time unit is not 1 ps"
"$VCD_WINDOW" djt_tb.dut "$((start_ns * 1000))" "$((end_ns * 1000))" < "$whole" > "$window" 2> "$out/$run.window.log" \
  || fail "$(cat "$out/$run.window.log")"
rm -f "$whole"
echo "$start_ns $end_ns" > "$out/$run.window"
echo "power_activity $run: window $start_ns to $end_ns ns, $(cat "$out/$run.window.log")"
