#!/usr/bin/env bash
# usage: scripts/power_whole_run.sh [mission|fast]...
#
# Power over the whole workload run, beside the running window that the
# sign-off configurations judge: a copy of each configuration without
# power.from_ns in build/whole_run, run with --only power, the lane first and
# then the top with each lane at the lane's whole-run figure. LEVELS narrows
# the levels, JOBS sets the cores of each run.
set -euo pipefail
cd "$(dirname "$0")/.."
jobs=${JOBS:-4}
grades=("$@")
[ ${#grades[@]} -gt 0 ] || grades=(mission fast)
mkdir -p build/whole_run

for grade in "${grades[@]}"; do
  case $grade in
    mission) suffix="" ;;
    fast) suffix=_1250 ;;
    *) echo "power_whole_run: unknown grade $grade" >&2; exit 2 ;;
  esac
  for level in ${LEVELS:-cts_lane bissau_cts}; do
    source=signoff/$level$suffix.toml
    copy=build/whole_run/${level}${suffix}_whole.toml
    python3 - "$source" "$copy" "cts_lane${suffix}_whole" <<'PY'
import re, sys
source, copy, lane_run = sys.argv[1:]
text = open(source).read()
text, count = re.subn(r"(?m)^from_ns = .*\n", "", text)
if count != 1:
    sys.exit(f"power_whole_run: {source} has no single power.from_ns")
text = re.sub(r'(?m)^report = "build/signoff/cts_lane[^"]*/report.json"\n', "", text)
text = text.replace('gds = "build/cts_lane/final.gds"\n',
                    f'gds = "build/cts_lane/final.gds"\nreport = "build/signoff/{lane_run}/report.json"\n')
open(copy, "w").write(text)
PY
    signoff run "$copy" --only power -j "$jobs" --out "build/signoff/${level}${suffix}_whole" | tail -n 3
  done
done
