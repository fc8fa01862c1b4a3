#!/usr/bin/env bash
# Scan shift through every chain of one level's netlist, with the kit's cell models.
# Usage: check_scan.sh LEVEL OUT_DIR CELL_DIR TILE_NETLIST [TOP_NETLIST], with SIM_NETLIST
# and SIM_DEFINE in the environment. LEVEL is djt_tile or djt_top; the top needs the tile's netlist too.
set -uo pipefail

level=$1
out=$2
cells=$3
tile_netlist=$4
top_netlist=${5:-}
mkdir -p "$out"
log=$out/$level.log

fail() {
  echo "check_scan $level: FAIL ($1)"
  exit 1
}

[ -n "${SIM_NETLIST:-}" ] && [ -n "${SIM_DEFINE:-}" ] || fail "no simulator given in SIM_NETLIST and SIM_DEFINE"
for file in "$tile_netlist" ${top_netlist:+"$top_netlist"}; do
  [ -s "$file" ] || fail "no netlist $file"
done
models=("$cells"/*.v)
[ -s "${models[0]}" ] || fail "no cell models in $cells"

# Every scan flop must sit on a chain: the tile's count, eight times at the top
tile_flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_' "$tile_netlist")
case $level in
  djt_tile)
    flops=$tile_flops
    netlists=("$tile_netlist")
    defines=()
    ;;
  djt_top)
    [ -n "$top_netlist" ] || fail "no top netlist"
    top_flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_' "$top_netlist")
    flops=$((top_flops + 8 * tile_flops))
    netlists=("$tile_netlist" "$top_netlist")
    defines=($SIM_DEFINE SCAN_TOP)
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
[ "$flops" -gt 0 ] || fail "no scan flops in the netlist"

$SIM_NETLIST scan_shift_tb "${defines[@]}" "${models[@]}" tb/cells/icg_model.sv tb/cells/fakeram7_256x256.sv \
  "${netlists[@]}" scripts/scan_shift_tb.sv "+flops=$flops" > "$log" 2>&1
status=$?

grep '^FIGURE ' "$log"
grep '^chain\|^chains' "$log"
[ "$status" -eq 0 ] || fail "the simulator stopped with status $status, see $log"
grep -q '^SCAN PASS' "$log" || fail "$(grep -m1 '^SCAN FAIL' "$log" || echo "no verdict in $log")"
echo "check_scan $level: PASS"
