#!/usr/bin/env bash
# Four-state RTL runs of the top-level testbench, judged on djt_top's control outputs.
# Usage: check_xstate.sh OUT_DIR FILE_LIST [TEST ...], with SIM_RTL in the environment
set -uo pipefail

out=$1
file_list=$2
shift 2
tests=${*:-workload reset_core reset_axi}
failures=0
mkdir -p "$out"

if [ -z "${SIM_RTL:-}" ]; then
  echo "check_xstate: FAIL (no simulator given in SIM_RTL)"
  exit 1
fi

# RTL in its compile order, the models of the kit cells it instantiates, then the bench
mapfile -t rtl < <(sed -e 's|//.*||' "$file_list" | tr -s ' \t' '\n' | grep -v '^$')
sources=("${rtl[@]}" tb/cells/icg_model.sv tb/cells/fakeram7_256x256.sv
         model/djt_model.sv tb/djt_tb_pkg.sv tb/djt_tb.sv scripts/xstate_tb.sv)

for test in $tests; do
  log=$out/$test.log
  $SIM_RTL xstate_tb "${sources[@]}" "+test=$test" +seed=1 > "$log" 2>&1
  status=$?
  samples=$(awk '$1 == "FIGURE" && $2 == "control_samples" { print $3 }' "$log")
  unknown=$(awk '$1 == "FIGURE" && $2 == "control_unknown" { print $3 }' "$log")
  echo "FIGURE xstate_${test}_samples ${samples:-none}"
  echo "FIGURE xstate_${test}_unknown ${unknown:-none}"
  if [ "$status" -ne 0 ]; then
    echo "$test: the simulator stopped with status $status, see $log"
    failures=$((failures + 1))
  fi
  if ! grep -q '^XSTATE PASS' "$log"; then
    grep -E '^(unknown:|XSTATE FAIL)| unknown in ' "$log" | sed "s/^/$test: /"
    grep -q '^XSTATE' "$log" || echo "$test: no verdict from the monitor"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -eq 0 ]; then
  echo "check_xstate: PASS"
else
  echo "check_xstate: FAIL ($failures)"
  exit 1
fi
