#!/usr/bin/env bash
# usage: scripts/power_window.sh [--check signoff/NAME.toml ...]
#
# Runs the locked design bench's workload (+test=workload) on the RTL with
# tests/power/block_start_probe.sv bound into every lane's control, and prints
# the time at which each lane starts its first block and the latest of them:
# the start of the power check's window ("from the first block start of every
# lane to the end of the run"). GRADE (mission or fast) picks the design file
# and so the core period. With --check, each named configuration's
# power.from_ns must equal that time to the picosecond, and its design must
# have the same core period; a missing key, a lane that never starts, a failed
# run or an unread line fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/power_window}
python=${PYTHON:-python3}

case ${GRADE-} in
  mission) design=designs/bissau_cts.json ;;
  fast) design=designs/bissau_cts_1250.json ;;
  "") echo "power_window: GRADE is not set (mission or fast)" >&2; exit 2 ;;
  *) echo "power_window: unknown grade '$GRADE' (mission or fast)" >&2; exit 2 ;;
esac
mkdir -p "$build"

"$python" - "$root" "$design" > "$build/files.f" <<'PY'
import json, sys, os
root, design = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, design)))
files = sorted(os.path.join(root, "tb/models", f) for f in os.listdir(os.path.join(root, "tb/models")))
files += [os.path.join(root, f) for f in design["files"]]
files += [os.path.join(root, f) for f in design["bench"]["files"]]
files.append(os.path.join(root, "tests/power/block_start_probe.sv"))
print("\n".join(files))
PY

# The bench takes the period as a plusarg, so a build is kept while its
# sources and the simulator stay the same.
cd "$root"
options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module bissau_cts_tb -o bench)
sources=$( { verilator --version; echo "${options[*]}"; cat "$build/files.f"; xargs cat < "$build/files.f"; } | sha256sum)
if [ -x "$build/obj/bench" ] && [ "$(cat "$build/obj/sources.sha256" 2>/dev/null)" = "$sources" ]; then
  echo "power_window: the bench of $build/obj is up to date"
else
  rm -f "$build/obj/sources.sha256"
  verilator "${options[@]}" -j "${THREADS:-4}" --Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1 ||
    { tail -n 20 "$build/build.log"; echo "power_window: the bench did not build"; exit 1; }
  echo "$sources" > "$build/obj/sources.sha256"
fi
period=$("$python" -c 'import json, sys; clock = json.load(open(sys.argv[1]))["clocks"][0]; assert clock["port"] == "core_clk"; print(clock["period_ns"])' "$design")
echo "GRADE $GRADE, core period $period ns ($design)"
"$build/obj/bench" +test=workload +period_ns="$period" > "$build/run.log" 2>&1 || true

"$python" - "$build/run.log" "$period" "$@" <<'PY'
import json, re, sys
log, period, args = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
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
print("window from %.3f ns (every lane started, core cycle %.3f) to the end of the run" % (window, window / period))
if not args:
    sys.exit(0)
if args[0] != "--check" or len(args) < 2:
    sys.exit("usage: scripts/power_window.sh [--check signoff/NAME.toml ...]")
try:
    import tomllib
except ImportError:
    import tomli as tomllib

# a key may stand in a file that the configuration includes
def lookup(path, *keys):
    config = tomllib.load(open(path, "rb"))
    value = config
    for key in keys:
        value = value.get(key) if isinstance(value, dict) else None
    if value is not None:
        return value
    for included in config.get("include", []):
        value = lookup(included, *keys)
        if value is not None:
            return value
    return None

bad = 0
for path in args[1:]:
    from_ns = lookup(path, "power", "from_ns")
    design = lookup(path, "design")
    design_period = json.load(open(design))["clocks"][0]["period_ns"] if design else None
    if design_period != period:
        print("FAIL %s: design %s has the core period %s ns, the run %s ns" % (path, design, design_period, period)); bad += 1
    elif from_ns is None:
        print("FAIL %s: no power.from_ns" % path); bad += 1
    elif abs(float(from_ns) - window) > 0.0005:
        print("FAIL %s: power.from_ns %s, the workload gives %.3f" % (path, from_ns, window)); bad += 1
    else:
        print("PASS %s: power.from_ns %.3f" % (path, window))
sys.exit(1 if bad else 0)
PY
