#!/bin/bash
# Checks that CI runs on every landing. The function checks of both levels run
# beside the layout flow, which keeps 8 of the 15 cores.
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

# Function checks of both levels side by side, beside the flow
run_step function_tile signoff_step signoff/djt_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile -j 3 &
tile_job=$!
run_step function_top signoff_step signoff/djt_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 3 &
top_job=$!

# Layout flow at full size, as far as each level goes
run_step flow make ci-flow

# The last netlist of each level against the RTL, and a flipped gate that must be refused
run_step equivalence make equiv
run_step equivalence_refuses make test-equiv

# Early sign-off on each placed level
run_step early_tile signoff_step signoff/djt_tile.toml --early build/flow/djt_tile/2_place.def --out build/signoff/ci_tile_early -j 4
run_step early_top signoff_step signoff/djt_top.toml --early build/flow/djt_top/2_place.def --out build/signoff/ci_top_early -j 4

# The floorplan check must refuse its bad input
run_step floorplan_check_refuses make test-check-floorplan

wait "$tile_job" "$top_job"

for name in function_tile function_top flow equivalence equivalence_refuses early_tile early_top floorplan_check_refuses; do
  report_step "$name"
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
