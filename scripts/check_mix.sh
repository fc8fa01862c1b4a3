#!/usr/bin/env bash
# Share of flops behind clock gates and share of SLVT cells, over the top and its eight
# tiles, and the tile's utilization, from the DEFs.
# Usage: check_mix.sh OUT_DIR TILE_DEF TOP_DEF TILE_LEF, with CHECK_PNR in the environment
set -uo pipefail

out=$1
tile_def=$2
top_def=$3
tile_lef=$4
tiles=8
gated_least=90
slvt_most=28
failures=0
mkdir -p "$out"

fail() {
  echo "check_mix: FAIL ($1)"
  exit 1
}

[ -n "${CHECK_PNR:-}" ] || fail "CHECK_PNR is not set"
for file in "$tile_def" "$top_def" "$tile_lef"; do
  [ -s "$file" ] || fail "no file $file"
done

# Copies of the inputs, which the flow may rewrite meanwhile
inputs=$out/inputs
mkdir -p "$inputs"
cp "$tile_def" "$inputs/djt_tile.def" && cp "$top_def" "$inputs/djt_top.def" && cp "$tile_lef" "$inputs/djt_tile.lef" \
  || fail "inputs not copied"
tile_def=$inputs/djt_tile.def
top_def=$inputs/djt_top.def
tile_lef=$inputs/djt_tile.lef

# One session a level
CHECK_LEVEL=djt_tile CHECK_DEF=$tile_def env $CHECK_PNR "$out/mix_tile.log" scripts/check_mix.tcl > /dev/null 2>&1
CHECK_LEVEL=djt_top CHECK_DEF=$top_def CHECK_TILE_LEF=$tile_lef env $CHECK_PNR "$out/mix_top.log" scripts/check_mix.tcl > /dev/null 2>&1
for level in tile top; do
  grep -q "^check_mix djt_$level: PASS" "$out/mix_$level.log" || fail "no figures for djt_$level, see $out/mix_$level.log"
done

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/mix_tile.log" "$out/mix_top.log"
}

# Per level, then the whole design with eight copies of the tile
shares=$(awk -v tiles="$tiles" \
  -v tile_flops="$(figure djt_tile_flops)" -v tile_gated="$(figure djt_tile_gated_flops)" \
  -v tile_cells="$(figure djt_tile_cells)" -v tile_slvt="$(figure djt_tile_slvt_cells)" \
  -v top_flops="$(figure djt_top_flops)" -v top_gated="$(figure djt_top_gated_flops)" \
  -v top_cells="$(figure djt_top_cells)" -v top_slvt="$(figure djt_top_slvt_cells)" 'BEGIN {
    printf "FIGURE gated_flops_tile_pct %.1f\n", 100 * tile_gated / tile_flops
    printf "FIGURE gated_flops_top_pct %.1f\n", 100 * top_gated / top_flops
    printf "FIGURE gated_flops_pct %.1f\n", 100 * (top_gated + tiles * tile_gated) / (top_flops + tiles * tile_flops)
    printf "FIGURE slvt_cells_tile_pct %.1f\n", 100 * tile_slvt / tile_cells
    printf "FIGURE slvt_cells_top_pct %.1f\n", 100 * top_slvt / top_cells
    printf "FIGURE slvt_cells_pct %.1f\n", 100 * (top_slvt + tiles * tile_slvt) / (top_cells + tiles * tile_cells)
  }')
grep -h '^FIGURE\|^ungated' "$out/mix_tile.log" "$out/mix_top.log"
echo "$shares"

gated=$(echo "$shares" | awk '$2 == "gated_flops_pct" { print $3 }')
slvt=$(echo "$shares" | awk '$2 == "slvt_cells_pct" { print $3 }')
if awk -v x="$gated" -v limit="$gated_least" 'BEGIN { exit !(x < limit) }'; then
  echo "$gated% of flops behind clock gates, under $gated_least%"
  failures=$((failures + 1))
fi
if awk -v x="$slvt" -v limit="$slvt_most" 'BEGIN { exit !(x > limit) }'; then
  echo "$slvt% of cells are SLVT, over $slvt_most%"
  failures=$((failures + 1))
fi

if [ "$failures" -eq 0 ]; then
  echo "check_mix: PASS"
else
  echo "check_mix: FAIL ($failures)"
  exit 1
fi
