#!/usr/bin/env bash
# usage: scripts/power_baseline.sh TREE OUT
#
# The power baseline of release 1.4: the sign-off power and IR checks on the
# layouts of release 1.3 in the running window. TREE is a work tree of commit
# 33edcf1 on which `make signoff` (or its layout steps) has built both levels;
# its two ECO configurations get power.from_ns from this tree's lane
# configuration and are run with --only power,ir, the lane's into OUT/cts_lane
# and the top's into OUT/bissau_cts. A partial run of the lane is not taken up
# by the top, so the top's configuration names each lane's power, the lane's
# figure in the window, as power.macro_mw. The whole-run figures are those of
# the 1.3 release run.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
tree=$(cd "$1" && pwd)
out=$(mkdir -p "$2" && cd "$2" && pwd)
test "$(git -C "$tree" rev-parse --short=7 HEAD)" = 33edcf1 || { echo "power_baseline: $tree is not commit 33edcf1"; exit 1; }

from_ns=$(python3 -c "
import tomllib
print(tomllib.load(open('$root/signoff/cts_lane.toml', 'rb'))['power']['from_ns'])")

for level in cts_lane bissau_cts; do
  test -f "$tree/build/${level}_eco/final.def" || { echo "power_baseline: no $tree/build/${level}_eco/final.def"; exit 1; }
done

cd "$tree"
window() {
  sed "s/^\[power\]\$/[power]\nfrom_ns = $from_ns$2/" "signoff/${1}_eco.toml" > "signoff/${1}_window.toml"
  grep -q "^from_ns = $from_ns\$" "signoff/${1}_window.toml" || { echo "power_baseline: no [power] table in ${1}_eco.toml"; exit 1; }
}

window cts_lane ""
signoff run signoff/cts_lane_window.toml -j "${THREADS:-8}" --only power,ir --out "$out/cts_lane" > "$out/cts_lane.log" 2>&1 || true
tail -n 1 "$out/cts_lane.log"
lane_mw=$(python3 -c "
import json
print(json.load(open('$out/cts_lane/report.json'))['figures']['power_mw'])") || { echo "power_baseline: no lane figure"; exit 1; }

window bissau_cts "\\nmacro_mw.cts_lane = $lane_mw"
signoff run signoff/bissau_cts_window.toml -j "${THREADS:-8}" --only power,ir --out "$out/bissau_cts" > "$out/bissau_cts.log" 2>&1 || true
tail -n 1 "$out/bissau_cts.log"
grep -q "^SIGNOFF PARTIAL" "$out/cts_lane.log" && grep -q "^SIGNOFF PARTIAL" "$out/bissau_cts.log" \
  && ! grep -q "^FAIL" "$out/cts_lane.log" "$out/bissau_cts.log"
