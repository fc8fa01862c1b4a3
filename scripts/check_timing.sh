#!/usr/bin/env bash
# Flat timing of the top with its eight tiles in both modes, and the clock figures.
# Usage: check_timing.sh OUT_DIR TILE_NETLIST TOP_NETLIST [TOP_SPEF TILE_SPEF], with CHECK_PNR
# in the environment. A SPEF name with CORNER in it stands for one file a corner.
set -uo pipefail

out=$1
tile_netlist=$2
top_netlist=$3
top_spef=${4:-}
tile_spef=${5:-}
failures=0
mkdir -p "$out"

fail() {
  echo "check_timing: FAIL ($1)"
  exit 1
}

[ -n "${CHECK_PNR:-}" ] || fail "CHECK_PNR is not set"
if [ -z "$top_spef" ] && [ -n "$tile_spef" ]; then
  fail "parasitics for the tile only"
fi
if [ -n "$top_spef" ] && [ -z "$tile_spef" ]; then
  fail "parasitics for the top only"
fi
for file in "$tile_netlist" "$top_netlist"; do
  [ -s "$file" ] || fail "no netlist $file"
done
for corner in SS TT FF; do
  for spef in ${top_spef:+"${top_spef/CORNER/$corner}"} ${tile_spef:+"${tile_spef/CORNER/$corner}"}; do
    [ -s "$spef" ] || fail "no parasitics $spef"
  done
done

# Copies of the inputs, so that every session reads the same ones while the flow goes on
inputs=$out/inputs
mkdir -p "$inputs"
cp "$tile_netlist" "$inputs/djt_tile.v" && cp "$top_netlist" "$inputs/djt_top.v" || fail "inputs not copied"
tile_netlist=$inputs/djt_tile.v
top_netlist=$inputs/djt_top.v
if [ -n "$top_spef" ]; then
  for corner in SS TT FF; do
    cp "${top_spef/CORNER/$corner}" "$inputs/djt_top_$corner.spef" || fail "inputs not copied"
    cp "${tile_spef/CORNER/$corner}" "$inputs/djt_tile_$corner.spef" || fail "inputs not copied"
  done
  top_spef=$inputs/djt_top_CORNER.spef
  tile_spef=$inputs/djt_tile_CORNER.spef
fi

# One session a mode and corner: setup and hold at SS and FF in both modes, the clock
# figures at every corner in the functional mode
for run in func:SS func:TT func:FF scan_shift:SS scan_shift:FF; do
  mode=${run%:*}
  corner=${run#*:}
  log=$out/timing_${mode}_$corner.log
  CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_OUT=$out CHECK_TOP_NETLIST=$top_netlist \
    CHECK_TILE_NETLIST=$tile_netlist CHECK_TOP_SPEF=$top_spef CHECK_TILE_SPEF=$tile_spef \
    env $CHECK_PNR "$log" scripts/check_timing.tcl > /dev/null 2>&1
  status=$?
  grep -E '^(FIGURE|miss:|parasitics:|check_timing)' "$log"
  if ! grep -q "^check_timing $mode $corner: PASS" "$log"; then
    grep -q "^check_timing $mode $corner: FAIL" "$log" || echo "$mode $corner: no verdict (status $status), see $log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -eq 0 ]; then
  echo "check_timing: PASS"
else
  echo "check_timing: FAIL ($failures)"
  exit 1
fi
