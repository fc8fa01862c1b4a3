#!/usr/bin/env bash
# Build the testbench once with Verilator and run each test, as the sign-off bench check does.
# Usage: tests/run_bench.sh [--ports-only] [TEST ...]
# BENCH_BUILD names another build folder, SEED another seed, BENCH_OPT the C++ optimization
# of the build (for example -O1, which builds much faster than the default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench/verilator}
tests_all="workload quarter idle offsets boundary config errors readout reset_core reset_axi idle_long offsets_loss offsets_heavy_loss orphan_burst orphan_burst_long crossing_jump orphan_follower late_track_loss orphan_tail orphan_load cone_lane_down edge_skip all_skip commit_settling commit_jump join_close orphan_last_cone orphan_track_lane orphan_last_pair jump_records jump_pairs jump_follower jump_follower_long marker_slot marker_jump split_leap orbit_steps settings_past_c commit_tile_behind queue_runs queue_runs_aligned jump_commit jump_commit_behind split_edges commit_into_jump queue_held queue_held_follow orbit_end blind_edge lagging_commit lagging_commit_behind blind_lanes blind_commit held_commit_settings"

# Runs beyond the sign-off bench's twelve, with their plusargs. idle_long goes past 1,783 crossings
# after the first one. offsets_loss and offsets_heavy_loss lose 10% and 30% of the cones next to
# adjacent crossing ends.
# orphan_burst loses eight cones at the start, the end or both of five lanes in full crossings,
# keeping their track words, and follows each such crossing back to back with a one-cycle
# crossing, in both sorter banks. orphan_burst_long loses 16.
# crossing_jump has every stream jump 4, 5 or 8 crossings after a full crossing, with the new
# crossing's cones 16 cycles behind its track words. orphan_follower ends crossings with 8 or 16
# lost cones or track words and follows them with a crossing of two cycles or a full one.
# late_track_loss loses a run of 9 to 16 track words on one lane of each tile while the track
# stream is 16 cycles late, then lost cones with the cone streams late, and ends with lane 1 of
# tile 0 alone in two crossings: thirty track words without cones ahead of a pair whose track
# word is 8 cycles behind its cone, then a lone cone 8 cycles behind its track word.
# orphan_tail ends full crossings with three track words
# whose cones are missing, or has a lane with no cone and three or six track words, each
# followed by a one-cycle crossing.
# orphan_load runs full load with the last 4 to 20 cones or 16 to 34 track words of one lane
# lost in one crossing, then a track lane down for 20 crossings. cone_lane_down has a cone lane
# empty for one crossing, then another for 20 crossings, at full load. These three check every header against
# the engine's 24 cycles and give each crossing's latency as a figure.
# edge_skip has one cone edge skip two crossings after one that it closed by the time-out, and
# all_skip has every stream jump 3, 4, 5, 8 or 40 crossings, in both sorter banks; both want one
# record a crossing with its own candidates. all_skip then goes once round the orbit in leaps of
# up to 100 crossings, back to the odd one of F and F + 1, whose threshold sets a commit changes.
# commit_settling commits from F + 1 while the track stream skips F after a core reset, and
# commit_jump commits from C = X + 14 just before every stream jumps 13 crossings, from X to
# C - 1 or from X + 1 to C.
# join_close has a lane's last cone close its crossing on its edge while the cone before it
# pairs, and wants both pairs kept and UNMATCHED_CONES and UNMATCHED_TRACKS unchanged.
# orphan_last_cone puts track words without a cone beside a lane's last cone, with the cone
# streams 1 to 14 cycles late, and orphan_track_lane has lanes with track words only in a
# crossing that follows a full one. Both hold every header to the engine's 24 cycles.
# orphan_last_pair has two or three track words without a cone right behind a lane's last pair,
# whose cone is the crossing's last word, over several cone lags and crossing lengths, and
# holds each such crossing's header to the engine's 24 cycles and the one-cycle crossing that
# follows it to 28.
# jump_records has every stream jump 4, 5 or 8 crossings to one that tile 2 sees only at its
# marker and wants every record in order. jump_pairs jumps 10 to 13 crossings to 20 cycles of
# pairs on every lane and wants each pair kept, and jump_follower jumps to a full crossing
# followed by an ordinary one and holds both headers to 28 cycles; jump_follower_long does the
# same with jumps of 10 to 13.
# marker_slot has a crossing framed by its cone markers alone, which the track stream skips, and
# four crossings later one that loses its north marker, which must still be counted.
# marker_jump loses the north, south or track marker of a crossing, then jumps 4, 8, 12, 5 or 9
# crossings to one that tiles 0 and 4 do not see, and wants each missing-marker counter to grow
# by exactly the crossings that closed without its marker.
# split_leap has the north edge leap 600 crossings and the south edge and the track stream 100,
# the south edge first, and reads the missing-marker counters while the records wait for the
# south tiles. In split_leap_long the south tiles wait 1,000 cycles in place of 700, and the north
# tiles' runs of empty results outgrow the merger's count.
# orbit_steps jumps 8 crossings, goes once round the orbit in steps of two crossings with lone
# markers, and then has traffic in the crossings that the jump passed over. A commit in its last
# steps changes the threshold sets from the odd one of F and F + 1 in the next orbit, where tile 0
# must load its bank copy again.
# settings_past_c reaches C + 1 by a jump of 13 or over lost north markers after a commit and
# wants its cones qualified with the new settings.
# commit_tile_behind follows each commit at once with a second one, which reaches tile 5 while a
# lost south marker still keeps it in the crossing before C, and wants the cones of C qualified
# with the first commit's settings.
# queue_runs has every stream jump 23 or 21 crossings while tile 2 still holds the crossing before
# the jump, so that the empty results of the jump fill one entry of tile 4's merger queue from
# behind that crossing, and wants every record with its own candidates.
# jump_commit commits 10 cycles into a crossing T reached by a jump of 12, before any stream
# shows T, and at once again, so that the second commit reaches tile 0 just after it has taken T
# as its next crossing, and wants the pairs of T matched with the threshold sets from before the
# first commit.
# queue_runs_aligned jumps 24 and 20, so that the crossing before each jump shares its low two bits
# with the crossing after it, and jump_commit_behind has the second commit reach tile 0 while it
# still steps through the skipped crossings after a jump of 28.
# all_skip, split_leap, queue_runs, queue_runs_aligned and jump_commit_behind also jump further
# than the interface allows (at most 12 skipped crossings), where the trigger stream is not
# defined, and still pass. split_leap_long fails there, so it is left out of the default list and
# runs only when named.
# split_edges has one cone edge and the track stream show only some of the crossings that the
# other edge skips after a full crossing, so that the fast edge's tiles close the skipped ones
# well before a tile of the other edge that sees the next crossing only in its last six cycles,
# and wants every record in order with its own candidates. The first split is the one found
# (south edge ahead, tile 1 behind, jump of 4), and the others move both, split the empty
# results into up to four runs and jump up to 13.
# commit_into_jump takes a COMMIT in each cycle from 28 to 44 after the start of a crossing X
# that every stream follows with a jump to X + 2, and in a few of those cycles with jumps of 3
# and 8, and judges each record by the settings of its side of the C that STATUS shows. The
# jumps land short of C, and would land on C if C were two crossings ahead.
# queue_held has tile 4 queue a crossing, the one after it and the empty results of a jump of 13
# while tile 2 holds the first, from both sorter banks, and wants every record with its own
# candidates. queue_held_follow sends the next crossing right after the jump's new one, whose
# header waits behind the records of the jump.
# orbit_end stores runs of 16, 12 and 6 track words without a cone behind the pairs of a crossing
# before the tile takes it up, and holds its header to 28 cycles. It then has the track stream jump
# 13 crossings over the end of the orbit, from 3555 to 4, whose marker slot is that of 3556, the
# first crossing skipped, and closes 3556 with stale words while the marker of 4 waits there.
# A name of the form TEST+CHECK runs CHECK after TEST in the same run, from a core reset, as the
# sign-off bench does with +then.
# blind_edge has the north edge and the track stream skip 4, 8 and 12 crossings that the south
# edge frames with a few cones and its markers, and wants every record, the readouts of these
# crossings and the counters to match the model.
# lagging_commit has every stream jump 13 crossings two or three times in a row, so that the
# tiles step through the skipped crossings at the merger's rate and fall behind, and commits twice
# in the crossing before the last jump, so that the held second commit reaches tile 0 while C - 2
# is its current crossing. The pairs of C - 1 wait in tile 0's join until then and must be matched
# with the threshold sets from before the first commit. It ends with four crossings that only
# tiles 1 and 5 see, over lost markers, after four that tile 5 sees by its south marker alone,
# and wants every record in order. lagging_commit_behind brings the second commit six cycles
# sooner, while tile 0 still steps towards C - 2, and wants the same.
# blind_lanes has runs of 4, 6 and 8 crossings whose pairs lie on the lanes of tiles 4 to 7 alone,
# with the north and track markers lost, so that tiles 0 to 3 see nothing of them until a full
# crossing, and the track stream level with the south edge, ahead of it or behind it. It wants
# every record, the readouts of these crossings and the counters to match the model.
# blind_commit keeps tile 5 blind from C - 1 to C + 2 over lost south and track markers, so that
# the merger passes C - 1 with its empty result taken ahead and a held second commit meets the
# first one still pending there. Tile 5's pairs of C + 3 must take the first commit's settings.
# held_commit_settings holds a second COMMIT behind a pending one, drops its response with an AXI
# reset and writes the settings again while it still waits. The held commit must apply the
# settings written before it. In two rounds a third COMMIT written before the release joins the
# held one, which must then apply the settings written after the reset, and the third COMMIT is
# answered at the release. In the last three rounds every register changes at the reset,
# LATE_TIME lies below the held qualifier window on one side and at or above its top on the other,
# and one MULTk is 0 on one side and above 544 on the other, so that a held commit that takes
# either of them from after the reset changes the records. Every record, readout and counter must
# match the model.
extra_args() {
  case "$1" in
    idle_long) echo "+test=idle +crossings=1800" ;;
    offsets_loss) echo "+test=offsets +adjacent_loss=10" ;;
    offsets_heavy_loss) echo "+test=offsets +adjacent_loss=30" ;;
    orphan_burst) echo "+test=orphans +orphan_burst=8" ;;
    orphan_burst_long) echo "+test=orphans +orphan_burst=16" ;;
    crossing_jump) echo "+test=jump" ;;
    orphan_follower) echo "+test=orphan_ends" ;;
    late_track_loss) echo "+test=lost_runs" ;;
    orphan_tail) echo "+test=orphan_tail" ;;
    orphan_load) echo "+test=orphan_load" ;;
    cone_lane_down) echo "+test=cone_lane_down" ;;
    join_close) echo "+test=join_close" ;;
    orphan_last_cone) echo "+test=orphan_last_cone" ;;
    orphan_track_lane) echo "+test=orphan_track_lane" ;;
    orphan_last_pair) echo "+test=orphan_last_pair" ;;
    jump_records) echo "+test=jump_records" ;;
    jump_pairs) echo "+test=jump_pairs" ;;
    jump_follower) echo "+test=jump_follower" ;;
    jump_follower_long) echo "+test=jump_follower_long" ;;
    marker_slot) echo "+test=marker_slot" ;;
    marker_jump) echo "+test=marker_jump" ;;
    split_leap) echo "+test=split_leap" ;;
    split_leap_long) echo "+test=split_leap_long" ;;
    orbit_steps) echo "+test=orbit_steps" ;;
    settings_past_c) echo "+test=settings_past_c" ;;
    commit_tile_behind) echo "+test=commit_tile_behind" ;;
    queue_runs) echo "+test=queue_runs" ;;
    jump_commit) echo "+test=jump_commit" ;;
    queue_runs_aligned) echo "+test=queue_runs_aligned" ;;
    jump_commit_behind) echo "+test=jump_commit_behind" ;;
    *+*) echo "+test=${1%%+*} +then=${1#*+}" ;;
    *) echo "+test=$1" ;;
  esac
}
period_ns=0.735
seed=${SEED:-1}

ports_only=0
tests=""
for arg in "$@"; do
  case "$arg" in
    --ports-only) ports_only=1 ;;
    *) tests="$tests $arg" ;;
  esac
done
tests=${tests:-$tests_all}

mkdir -p "$build/logs"
cd "$root" || exit 1

# RTL sources, or the top's port list alone while the RTL is not there
rtl=()
if [ "$ports_only" = 0 ] && [ -f rtl/files.f ]; then
  while read -r line; do
    line=${line%%//*}
    line=$(echo "$line" | xargs)
    [ -n "$line" ] && rtl+=("$line")
  done < rtl/files.f
else
  awk '{print} /^\);/{print "endmodule"; exit}' rtl/top/djt_top.sv > "$build/djt_top_ports.sv"
  rtl=(rtl/djt_pkg.sv "$build/djt_top_ports.sv")
fi

# Simulation models of the kit cells that the RTL instantiates
cells=()
if grep -q "ICGx" "${rtl[@]}" 2>/dev/null; then
  cells+=(tb/cells/icg_model.sv)
fi
if grep -q "fakeram7_256x256" "${rtl[@]}" 2>/dev/null; then
  cells+=(tb/cells/fakeram7_256x256.sv)
fi

opt=()
if [ -n "${BENCH_OPT:-}" ]; then
  opt=(-MAKEFLAGS "OPT_FAST=$BENCH_OPT OPT_SLOW=$BENCH_OPT OPT_GLOBAL=$BENCH_OPT")
fi

echo "building the testbench in $build"
if ! verilator --binary --timing -Wno-fatal -j 4 --build-jobs 4 --top-module djt_tb \
    -Mdir "$build/obj" -o djt_tb "${opt[@]}" \
    "${rtl[0]}" model/djt_model.sv tb/djt_tb_pkg.sv "${rtl[@]:1}" "${cells[@]}" tb/djt_tb.sv \
    > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for test in $tests; do
  log="$build/logs/$test.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2046
  timeout 300 "$build/obj/djt_tb" $(extra_args "$test") "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines start with "- " and come after the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$code" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "%Error\|BENCH FAIL" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-11s %s  %5.1f s  %s\n' "$test" "$verdict" "$seconds" \
    "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 "MISMATCH\|%Error" "$log" | sed 's/^/    /'
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
