#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [-o REPORT] [-w WORK_DIR] NETLIST [BLOCK_NETLIST...] [-- SIMULATOR ARGUMENTS]
# The first netlist holds the level to test, and the others the hardened blocks that
# it instantiates. SIM holds the simulator command, which is given -f, -I, --top and
# +nospecify.
# The report goes to REPORT, or to $BUILD_DIR/reports/scan_shift.txt where BUILD_DIR is set.
# GRADE (mission or fast) picks the design file of the tested level, whose
# scan_clk sets the shift period. The tester's scan_clk is 10 ns at both grades.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

fail() {
  echo "scan_shift: $1" >&2
  echo "0 passed, 1 failed"
  exit 2
}

report=${BUILD_DIR:+$BUILD_DIR/reports/scan_shift.txt}
work=""
while getopts "o:w:" option; do
  case $option in
    o) report=$OPTARG ;;
    w) work=$OPTARG ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))

netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  [ -f "$1" ] || fail "no netlist $1"
  netlists+=("$(cd "$(dirname "$1")" && pwd)/$(basename "$1")")
  shift
done
[ "${1:-}" = "--" ] && shift
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
[ -n "${SIM:-}" ] || fail "SIM is not set; tools/tools.mk names the simulator command"
case ${GRADE-} in
  mission) suffix="" ;;
  fast) suffix=_1250 ;;
  "") fail "GRADE is not set (mission or fast)" ;;
  *) fail "unknown grade '$GRADE' (mission or fast)" ;;
esac

level_dir=$(dirname "${netlists[0]}")
work=${work:-${BUILD_DIR:-$level_dir}/scan_shift}
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
if [ -n "$report" ]; then
  mkdir -p "$(dirname "$report")" || fail "cannot make the folder of $report"
  report=$(cd "$(dirname "$report")" && pwd)/$(basename "$report")
fi
started=$(date +%s)

# bench, cell models and traced chains
python3 "$root/tests/scan/scan_bench.py" generate --work "$work" \
  --kit-models "$platform/verilog/stdcell" --models "$root/tb/models" "${netlists[@]}" \
  | tee "$work/generate.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "no bench for ${netlists[0]}"

# scan clock period of the tested level
level=$(head -n 1 "$work/chains.txt" | awk '{print $NF}')
design=designs/$level$suffix.json
[ -f "$root/$design" ] || fail "no design file $design for the level $level"
scan_period_ns=$(python3 -c 'import json, sys
clock = [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "scan_clk"][0]
print(clock["period_ns"] or clock["target_ns"])' "$root/$design") || fail "no scan_clk period in $design"
echo "scan_shift: GRADE $GRADE, scan_clk $scan_period_ns ns ($design)"

cd "$work"
$SIM -f files.f "$root/tests/scan/scan_shift_tb.sv" -I "$work" --top scan_shift_tb +nospecify \
  +scan_period_ns="$scan_period_ns" "$@" > sim.log 2>&1
status=$?
grep -E '^SCAN_TOTAL' sim.log
[ "$status" -eq 0 ] || tail -n 20 sim.log >&2

# the stitch step prints each level's chain lengths in the placement log
stitch_logs=()
for netlist in "${netlists[@]}"; do
  folder=$(dirname "$netlist")
  module=$(grep -m 1 -oE '^ *module +[A-Za-z_][A-Za-z0-9_$]*' "$netlist" | awk '{print $2}')
  [ -f "$folder/logs/5_place.log" ] && stitch_logs+=(--stitch-log "$module=$folder/logs/5_place.log")
done

headings=(--heading "Scan shift of ${netlists[*]#$root/}"
  --heading "GRADE $GRADE, scan_clk $scan_period_ns ns ($design)"
  --heading "run time $(( $(date +%s) - started )) s")
python3 "$root/tests/scan/scan_bench.py" report --work "$work" --log sim.log \
  "${stitch_logs[@]}" ${report:+--output "$report"} "${headings[@]}"
checked=$?
[ "$status" -eq 0 ] && [ "$checked" -eq 0 ]
