#!/bin/bash
# Equivalence of a level's netlist with the RTL, by gatesyn's reference and eqcheck
#   tools/equiv.sh --level TOP --netlist FILE --synth FILE --stages DIR --out DIR --clock NAME...
#                  --reset NAME... --reset-cycles N [--box MODULE...] [--scan-enable NAME] [--scan-out NAME]

set -u -o pipefail

level=""
netlist=""
synth=""
stages=""
out_dir=""
reset_cycles=""
scan_enable=scan_en
scan_out=scan_out
clocks=()
resets=()
boxes=()

fail() {
  echo "equiv $level: FAIL, $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2 ;;
    --netlist) netlist=$2 ;;
    --synth) synth=$2 ;;
    --stages) stages=$2 ;;
    --out) out_dir=$2 ;;
    --clock) clocks+=("$2") ;;
    --reset) resets+=("$2") ;;
    --reset-cycles) reset_cycles=$2 ;;
    --box) boxes+=("$2") ;;
    --scan-enable) scan_enable=$2 ;;
    --scan-out) scan_out=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

[ -n "$level" ] && [ -n "$netlist" ] && [ -n "$synth" ] && [ -n "$stages" ] && [ -n "$out_dir" ] && [ -n "$reset_cycles" ] \
  && [ ${#clocks[@]} -gt 0 ] && [ ${#resets[@]} -gt 0 ] || fail "a required option is missing"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$synth" ] || fail "no synthesized netlist $synth"
[ -f "$stages/hints.lec" ] || fail "no synthesis stages in $stages"
repo=$(pwd)
file_list=$repo/${FILE_LIST:-rtl/files.f}
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-600}

# Working folder
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real folder and reads everything from in/ below it.
mkdir -p "$out_dir" || fail "can't make $out_dir"
run_dir=$(realpath "$out_dir")
rm -rf "$run_dir"/in "$run_dir"/rtl_synth "$run_dir"/synth_layout "$run_dir"/*.log
mkdir -p "$run_dir/in/lib" "$run_dir/rtl_synth" "$run_dir/synth_layout"
inputs=$run_dir/in

# Netlist copies, before the layout can write them again
cp "$netlist" "$inputs/layout_as_written.v" || fail "can't copy $netlist"
cp "$synth" "$inputs/synth_as_written.v" || fail "can't copy $synth"
echo "equiv $level: $netlist ($(md5sum < "$inputs/layout_as_written.v" | cut -c1-12)) against the RTL"

# Libraries as synthesis reads them, with the SLVT flops that repair may use
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
libraries=()
for vt in LVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 \
              SIMPLE_${vt}_SS_nldm_211120; do
    zcat "$platform/lib/NLDM/asap7sc7p5t_$name.lib.gz" > "$inputs/lib/$name.lib" || fail "can't read $name"
    libraries+=("in/lib/$name.lib")
  done
  cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$inputs/lib/SEQ_${vt}.lib" || fail "can't read SEQ_$vt"
  libraries+=("in/lib/SEQ_${vt}.lib")
done
cp "$platform/lib/NLDM/fakeram7_256x256.lib" "$inputs/lib/" || fail "can't read the SRAM's library"
libraries+=("in/lib/fakeram7_256x256.lib")

# Reference from the RTL, scan outputs taken off. Its array bits are named as synthesis names them
# (tools/synth.tcl), or the proof of the synthesized netlist finds too few partners to finish.
sources=()
while read -r line; do
  line=${line%%//*}
  for word in $line; do
    case $word in
      +incdir+*) ;;
      *) sources+=("$repo/$word") ;;
    esac
  done
done < "$file_list"
reference_options=(--top "$level" --threads "$threads" --names slang --remove-port "$scan_out")
for library in "${libraries[@]}"; do reference_options+=(--lib "$run_dir/$library"); done
for box in "${boxes[@]}"; do reference_options+=(--blackbox "$box"); done
gatesyn ref "${reference_options[@]}" --findings "$inputs/findings.txt" -o "$inputs/reference.v" "${sources[@]}" \
  > "$run_dir/reference.log" 2>&1 || { tail -5 "$run_dir/reference.log"; fail "the reference was not written"; }
[ -f "$inputs/reference.v.boxes" ] || fail "the reference has no boxes file"
if grep -v -E '^(wire|memory|module|file) ' "$inputs/findings.txt" \
   | grep -v -x "warning the output $scan_out is left out" > "$run_dir/findings_to_read.txt"; then
  echo "equiv $level: findings of the reference to read:"
  sed 's/^/  /' "$run_dir/findings_to_read.txt"
fi

# Netlists without the scan outputs, which become plain wires
remove_port() {
  awk -v port="$scan_out" '
    header == 0 && /^module / { header = 1; text = "" }
    header == 1 {
      text = text $0 "\n"
      if ($0 ~ /\);/) {
        gsub("[ \t\n]*" port "[ \t\n]*,", "", text)
        gsub(",[ \t\n]*" port "[ \t\n]*\\)", ")", text)
        printf "%s", text
        header = 2
      }
      next
    }
    header == 2 && $1 == "output" && $NF == port ";" { $1 = " wire"; print; next }
    { print }
  ' "$1" > "$2"
  if grep -q -E "^ *output .*\\b$scan_out;" "$2"; then
    fail "$scan_out is still an output of $(basename "$2")"
  fi
  rm "$1"
}
remove_port "$inputs/layout_as_written.v" "$inputs/layout.v"
remove_port "$inputs/synth_as_written.v" "$inputs/synth.v"

# Hints of the synthesis stages
cp -r "$stages" "$inputs/stages" || fail "can't copy $stages"

# Jobs
# A job of the RTL against the routed netlist ran out of its budget, because the hints of the
# synthesis stages lead only as far as the synthesized netlist. The proof is therefore made in
# two steps joined at that netlist, and both have to pass.
quoted() {
  local item list=""
  for item in "$@"; do list="$list${list:+, }'$item'"; done
  echo "[$list]"
}
reset_map=""
for reset in "${resets[@]}"; do reset_map="$reset_map${reset_map:+, }$reset: 0"; done
write_job() {
  local job=$1 golden=$2 candidate=$3
  {
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "clock: $(quoted "${clocks[@]}")"
    echo "reset: {$reset_map}"
    echo "reset_cycles: $reset_cycles"
    echo "constants: {$scan_enable: 0}"
    [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
    echo "report_json: $job/report.json"
    echo "log_file: $job/eqcheck.log"
    echo "trace_vcd: $job/difference.vcd"
    echo "threads: $threads"
    echo "budget_wall_s: $wall_s"
  } > "$run_dir/$job.yaml"
}
write_job rtl_synth "['in/reference.v', 'in/reference.v.boxes']" "['in/synth.v', 'in/reference.v.boxes']"
echo "coarse_cells: true" >> "$run_dir/rtl_synth.yaml"
echo "hints: ['in/stages']" >> "$run_dir/rtl_synth.yaml"
write_job synth_layout "['in/synth.v', 'in/reference.v.boxes']" "['in/layout.v', 'in/reference.v.boxes']"

# Proofs
prove() {
  local job=$1 title=$2 start status wall verdict
  start=$(date +%s)
  (cd "$run_dir" && eqcheck --config "$job.yaml" > "$job/eqcheck.out" 2>&1)
  status=$?
  wall=$(( $(date +%s) - start ))
  verdict=$(grep -h 'Verdict:' "$run_dir/$job/eqcheck.out" | tail -1 | sed 's/.*Verdict: //')
  echo "equiv $level: $title, exit $status in $wall s: ${verdict:-no verdict line}"
  if [ $status -ne 0 ]; then
    grep -h 'diagnosis:' "$run_dir/$job/eqcheck.out" | sed 's/.*diagnosis: /  /' | head -12
    case $status in
      1) fail "$title differ (report $run_dir/$job/report.json)" ;;
      2) fail "$title: no answer within $wall_s s, which is not a pass" ;;
      *) fail "$title could not be judged (eqcheck exit $status)" ;;
    esac
  fi
  case $verdict in
    EQUIVALENT*) ;;
    *) fail "$title: exit 0 without an equivalent verdict" ;;
  esac
}
prove rtl_synth "RTL and synthesized netlist"
prove synth_layout "synthesized and layout netlists"
echo "equiv $level: PASS"
