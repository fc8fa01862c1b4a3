#!/bin/bash
# Checks that CI runs on every landing. The function checks of both levels run
# beside the layout flow, which keeps 8 of the 15 cores, each level's in two runs side
# by side (its bench with coverage, and its mutants), since a level's mutants alone
# take about as long as its bench. The checks on each level's layout start as soon as
# that level is laid out.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failed_steps=()

# Runs one step into its log and records the verdict in build/ci/NAME.status
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "build/ci/$name.status"
  else
    echo "failed $((SECONDS - start))" > "build/ci/$name.status"
  fi
}

# Prints a finished step's verdict and counts it; a step that left no verdict failed
report_step() {
  local name=$1
  local verdict=failed
  local seconds=0
  if [ -f "build/ci/$name.status" ]; then
    read -r verdict seconds < "build/ci/$name.status"
  fi
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
    echo "== $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "== $name: FAILED in $seconds s, last lines of build/ci/$name.log:"
    tail -15 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# A sign-off group passes on PASS, PARTIAL or OPEN; anything else fails
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

rm -f build/ci/*.status

# Function checks of both levels, beside the flow
run_step function_tile signoff_step signoff/djt_tile.toml --only lock,design,bench,coverage --out build/signoff/ci_tile -j 2 &
function_jobs=($!)
run_step mutants_tile signoff_step signoff/djt_tile.toml --only mutants --out build/signoff/ci_tile_mutants -j 2 &
function_jobs+=($!)
run_step function_top signoff_step signoff/djt_top.toml --only lock,design,bench,coverage --out build/signoff/ci_top -j 3 &
function_jobs+=($!)
run_step mutants_top signoff_step signoff/djt_top.toml --only mutants --out build/signoff/ci_top_mutants -j 3 &
function_jobs+=($!)

# Layout flow at full size, the tile first, as far as each level goes
run_step flow_tile make ci-flow-tile

# The tile's checks on its layout, beside the top's flow: its last netlist against the RTL, a
# flipped gate that must be refused, its early sign-off, and the floorplan check's bad input
tile_checks() {
  run_step equivalence_tile make equiv-tile
  run_step equivalence_refuses make test-equiv
  run_step early_tile signoff_step signoff/djt_tile.toml --early build/flow/djt_tile/2_place.def --out build/signoff/ci_tile_early -j 2
  run_step floorplan_check_refuses make test-check-floorplan
}
tile_checks &
tile_checks_job=$!

run_step flow_top make ci-flow-top

# The top's checks on its layout, side by side
run_step equivalence_top make equiv-top &
equiv_top_job=$!
run_step early_top signoff_step signoff/djt_top.toml --early build/flow/djt_top/2_place.def --out build/signoff/ci_top_early -j 4

wait "$tile_checks_job" "$equiv_top_job" "${function_jobs[@]}"

for name in function_tile mutants_tile function_top mutants_top flow_tile flow_top equivalence_tile equivalence_top equivalence_refuses \
            early_tile early_top floorplan_check_refuses; do
  report_step "$name"
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
