#!/bin/bash
# Checks that CI runs on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

# A sign-off group passes on PASS, PARTIAL or OPEN; anything else fails
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p build/ci

# Function: design, bench and lock at both levels
step signoff_tile_function signoff_step signoff/djt_tile.toml --only lock,design,bench --out build/signoff/ci_tile -j 4
step signoff_top_function signoff_step signoff/djt_top.toml --only lock,design,bench --out build/signoff/ci_top -j 4

# Flow at full size, as far as it goes
step flow_tile make tile
step flow_top make top

# Early sign-off on each placed level
step early_tile signoff_step signoff/djt_tile.toml --early build/flow/djt_tile/2_place.def --out build/signoff/ci_tile_early -j 4
step early_top signoff_step signoff/djt_top.toml --early build/flow/djt_top/2_place.def --out build/signoff/ci_top_early -j 4

# The floorplan check must fail on its bad input
step floorplan_check_fails make test-check-floorplan

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
