#!/usr/bin/env bash
# The tile's Liberty at SS against flat timing: slack through the worst tile pins, both ways.
# The LEF is read from beside the Liberty.
# Usage: compare_views.sh OUT_DIR TILE_LIB TILE_NETLIST TOP_NETLIST TOP_SPEF TILE_SPEF, with
# CHECK_PNR in the environment.
set -uo pipefail

out=$1
export COMPARE_TILE_LIB=$2 COMPARE_TILE_NETLIST=$3 COMPARE_TOP_NETLIST=$4 COMPARE_TOP_SPEF=$5 COMPARE_TILE_SPEF=$6
export COMPARE_TILE_LEF=${COMPARE_TILE_LIB%/*}/djt_tile.lef COMPARE_PINS=$out/pins.tsv

fail() {
  echo "compare_views: FAIL ($1)"
  exit 1
}

[ -n "${CHECK_PNR:-}" ] || fail "CHECK_PNR is not set"
for file in "$COMPARE_TILE_LIB" "$COMPARE_TILE_LEF" "$COMPARE_TILE_NETLIST" "$COMPARE_TOP_NETLIST" "$COMPARE_TOP_SPEF" "$COMPARE_TILE_SPEF"; do
  [ -s "$file" ] || fail "no file $file"
done
mkdir -p "$out"
rm -f "$out"/*.tsv

for view in liberty flat; do
  COMPARE_VIEW=$view COMPARE_OUT=$out/$view.tsv env $CHECK_PNR "$out/$view.log" scripts/compare_views.tcl > /dev/null 2>&1
  grep -q "^compare_views $view: " "$out/$view.log" || fail "the $view session ended without its result, see $out/$view.log"
done

# One row a pin and check: the slack with the Liberty view, the flat slack, and the view's error
awk -F'\t' 'NR == FNR { flat[$1 FS $3] = $4; next }
  { key = $1 FS $3; if (!(key in flat)) { print "missing " key > "/dev/stderr"; exit 1 }
    print $1 FS $2 FS $3 FS $4 FS flat[key] FS $4 - flat[key] }' "$out/flat.tsv" "$out/liberty.tsv" \
  > "$out/joined.tsv" || fail "the sessions did not report the same pins"
rows=$(wc -l < "$out/pins.tsv")
[ "$rows" -gt 0 ] && [ "$(wc -l < "$out/joined.tsv")" -eq "$rows" ] || fail "the sessions did not report the same pins"
printf "%-44s %-6s %-5s %9s %9s %9s\n" pin dir check liberty flat error
sort -t $'\t' -k3,3 -k2,2 -k4,4n "$out/joined.tsv" \
  | awk -F'\t' '{ printf "%-44s %-6s %-5s %9.1f %9.1f %9.1f\n", $1, $2, $3, $4, $5, $6 }'
awk -F'\t' '{ key = $2 "_" $3; if (!(key in worst) || $6 > worst[key]) worst[key] = $6 }
  END { for (key in worst) printf "FIGURE liberty_optimism_%s_ps %.1f\n", key, worst[key] }' "$out/joined.tsv" | sort

# The top leans on the view, so a view that is more than 5 ps kinder than flat timing fails
misses=$(awk -F'\t' -v limit=5 '$6 > limit { printf "miss: %s %s %s slack %.1f ps with the Liberty, %.1f ps flat\n", $1, $2, $3, $4, $5 }' "$out/joined.tsv")
if [ -n "$misses" ]; then
  echo "$misses"
  echo "compare_views: FAIL ($(echo "$misses" | wc -l) pins where the Liberty is over 5 ps optimistic)"
  exit 1
fi
echo "compare_views: PASS ($rows pins, the slack error is the Liberty's slack minus the flat one)"
