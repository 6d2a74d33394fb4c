#!/usr/bin/env bash
# usage: scripts/reset_check.sh [simulator arguments]
# SIM holds the four-state simulator command, which is given -f, -F and --top.
# RTL_DIR points at another copy of the RTL, BUILD_DIR at the scratch folder.
# GRADE (mission or fast) picks the design file whose core period runs.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/reset}

fail() {
  echo "reset_check: $1" >&2
  echo "0 passed, 1 failed"
  exit 2
}

[ -n "${SIM:-}" ] || fail "SIM is not set; tools/tools.mk names the simulator command"
case ${GRADE-} in
  mission) design=$root/designs/bissau_cts.json ;;
  fast) design=$root/designs/bissau_cts_1250.json ;;
  "") fail "GRADE is not set (mission or fast)" ;;
  *) fail "unknown grade '$GRADE' (mission or fast)" ;;
esac
period_ns=$(python3 -c 'import json, sys; clock = json.load(open(sys.argv[1]))["clocks"][0]; assert clock["port"] == "core_clk"; print(clock["period_ns"])' "$design") ||
  fail "no core_clk period in $design"
rtl_dir=$(cd "${RTL_DIR:-$root/rtl}" 2>/dev/null && pwd) || fail "no RTL folder ${RTL_DIR:-$root/rtl}"

mkdir -p "$build" || fail "cannot make $build"
tclsh "$root/flow/rtl_files.tcl" "$rtl_dir" bissau_cts > "$build/rtl.f" || fail "no file list for $rtl_dir"

cd "$build"
echo "reset_check: GRADE $GRADE, core period $period_ns ns (${design#"$root"/})" | tee sim.log
$SIM -f rtl.f -F "$root/tests/reset/files.f" --top reset_tb +period_ns="$period_ns" "$@" 2>&1 | tee -a sim.log
status=${PIPESTATUS[0]}

# both the simulator and the bench's own count must be clean
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' sim.log | tail -1)
if [ -z "$summary" ]; then
  echo "reset_check: the bench gave no summary (simulator exit $status)" >&2
  echo "0 passed, 1 failed"
  exit 1
fi
failed=${summary##*, }
failed=${failed%% *}
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
