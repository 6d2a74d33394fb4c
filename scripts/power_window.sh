#!/usr/bin/env bash
# usage: scripts/power_window.sh [--check signoff/NAME.toml ...]
#
# Runs the locked design bench's workload (+test=workload) on the RTL with
# tests/power/block_start_probe.sv bound into every lane's control, and prints
# the time at which each lane starts its first block and the latest of them:
# the start of the power check's window ("from the first block start of every
# lane to the end of the run"). With --check, each named configuration's
# power.from_ns must equal that time to the picosecond; a missing key, a lane
# that never starts, a failed run or an unread line fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/power_window}
python=${PYTHON:-python3}
mkdir -p "$build"

"$python" - "$root" > "$build/files.f" <<'PY'
import json, sys, os
root = sys.argv[1]
design = json.load(open(os.path.join(root, "designs/bissau_cts.json")))
files = sorted(os.path.join(root, "tb/models", f) for f in os.listdir(os.path.join(root, "tb/models")))
files += [os.path.join(root, f) for f in design["files"]]
files += [os.path.join(root, f) for f in design["bench"]["files"]]
files.append(os.path.join(root, "tests/power/block_start_probe.sv"))
print("\n".join(files))
PY

cd "$root"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j "${THREADS:-4}" --Mdir "$build/obj" --top-module bissau_cts_tb -o bench \
  -f "$build/files.f" > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "power_window: the bench did not build"; exit 1; }
period=$(python3 -c "import json; print(json.load(open('designs/bissau_cts.json'))['clocks'][0]['period_ns'])")
"$build/obj/bench" +test=workload +period_ns="$period" > "$build/run.log" 2>&1 || true

"$python" - "$build/run.log" "$@" <<'PY'
import re, sys
log, args = sys.argv[1], sys.argv[2:]
text = open(log).read().splitlines()
starts = {}
for line in text:
    m = re.match(r"POWER_WINDOW first_block_start (\S+) ([0-9.]+) ns$", line)
    if m:
        starts[m.group(1)] = float(m.group(2))
    elif line.startswith("POWER_WINDOW"):
        sys.exit("power_window: unread line: %s" % line)
if not any(l.strip() == "BENCH PASS" for l in text) or any("BENCH FAIL" in l for l in text):
    sys.exit("power_window: the workload run did not pass, see %s" % log)
lanes = sorted(k for k in starts if ".u_lane" in k)
if len(lanes) != 8:
    sys.exit("power_window: %d of 8 lanes started a block, see %s" % (len(lanes), log))
for lane in lanes:
    print("%s  first block start %.3f ns" % (lane, starts[lane]))
window = max(starts.values())
end = None
for line in text:
    m = re.match(r"([0-9.]+) ns period 3:", line)
    if m:
        end = float(m.group(1))
print("window from %.3f ns (every lane started) to the end of the run" % window)
if not args:
    sys.exit(0)
if args[0] != "--check" or len(args) < 2:
    sys.exit("usage: scripts/power_window.sh [--check signoff/NAME.toml ...]")
try:
    import tomllib
except ImportError:
    import tomli as tomllib
bad = 0
for path in args[1:]:
    power = tomllib.load(open(path, "rb")).get("power", {})
    if "from_ns" not in power:
        print("FAIL %s: no power.from_ns" % path); bad += 1
    elif abs(float(power["from_ns"]) - window) > 0.0005:
        print("FAIL %s: power.from_ns %s, the workload gives %.3f" % (path, power["from_ns"], window)); bad += 1
    else:
        print("PASS %s: power.from_ns %.3f" % (path, window))
sys.exit(1 if bad else 0)
PY
