#!/usr/bin/env bash
# usage: tests/compare/run_compare.sh [--ref REF] [--new REF] [--mutate] [--valid-powers] [--only REGEX]
#
# Runs the design bench and the lane bench on two copies of the RTL, rtl/ of
# REF (default 8af5c4a, the 1.3 function) and rtl/ of the working tree (or of
# --new REF), with tests/compare/output_trace_probe.sv bound in, and compares
# the TRACE lines of every run. A run whose traces differ is compared again
# with a lane's pw_channel and pw_data masked where its pw_valid is 0, and
# --valid-powers makes that second comparison the one that passes or fails.
# --mutate flips bit 0 of read_re in the new copy of cts_bitrev_buffer, which
# must be reported as a difference. --only keeps the runs whose name matches
# REGEX. BUILD_DIR (default build/compare) and THREADS (default 4) are taken
# from the environment, and GRADE (mission or fast) picks the design files and
# the configuration whose core period and lane bench run.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
ref=8af5c4a
new=""
mutate=0
valid_powers=0
only=""
while [ $# -gt 0 ]; do
  case $1 in
    --ref) ref=$2; shift 2 ;;
    --new) new=$2; shift 2 ;;
    --mutate) mutate=1; shift ;;
    --valid-powers) valid_powers=1; shift ;;
    --only) only=$2; shift 2 ;;
    *) echo "usage: $0 [--ref REF] [--new REF] [--mutate] [--valid-powers] [--only REGEX]"; exit 2 ;;
  esac
done
case ${GRADE-} in
  mission) suffix="" ;;
  fast) suffix=_1250 ;;
  "") echo "compare: GRADE is not set (mission or fast)"; exit 2 ;;
  *) echo "compare: unknown grade '$GRADE' (mission or fast)"; exit 2 ;;
esac
build=${BUILD_DIR:-$root/build/compare}
threads=${THREADS:-4}
python=${PYTHON:-python3}
probe=$root/tests/compare/output_trace_probe.sv
[ -f "$probe" ] || { echo "compare: no $probe"; exit 1; }

# rtl copies
rm -rf "$build/old" "$build/new"
mkdir -p "$build/old" "$build/new"
git -C "$root" archive "$ref" rtl | tar -x -C "$build/old"
if [ -n "$new" ]; then
  git -C "$root" archive "$new" rtl | tar -x -C "$build/new"
else
  cp -r "$root/rtl" "$build/new/rtl"
fi

# The mutated line is checked to be there afterwards, so that an edit that
# no longer matches the RTL cannot pass as a clean comparison.
if [ "$mutate" = 1 ]; then
  target=$build/new/rtl/cts_bitrev_buffer.sv
  sed -i 's/read_re <= read_selected\[0 +: WIDTH\];/read_re <= read_selected[0 +: WIDTH] ^ WIDTH'"'"'(1);/' "$target"
  grep -q "read_selected\[0 +: WIDTH\] ^ WIDTH'(1);" "$target" || { echo "compare: the mutation did not apply to $target"; exit 1; }
  echo "compare: mutated $target"
  diff "$root/rtl/cts_bitrev_buffer.sv" "$target" || true
fi

# file lists and runs
"$python" - "$root" "$build" "$probe" "$only" "$suffix" <<'PY'
import json, os, re, sys, tomllib
root, build, probe, only, suffix = sys.argv[1:]
models = sorted(os.path.join(root, "tb/models", f) for f in os.listdir(os.path.join(root, "tb/models")))

def place(path, side):
    if path.startswith("rtl/"):
        return os.path.join(build, side, path)
    return os.path.join(root, path)

# the configuration's benches, with those of the files it includes
def extra_benches(path):
    config = tomllib.load(open(os.path.join(root, path), "rb"))
    benches = config.get("extra_bench", [])
    for included in config.get("include", []):
        benches = benches + extra_benches(included)
    return benches

design = json.load(open(os.path.join(root, "designs/bissau_cts%s.json" % suffix)))
lane = json.load(open(os.path.join(root, "designs/cts_lane%s.json" % suffix)))
config = "signoff/cts_lane%s.toml" % suffix
extra = [b for b in extra_benches(config) if b["top"] == "cts_lane_tb"]
if len(extra) != 1:
    sys.exit("compare: %s has %d benches with top cts_lane_tb" % (config, len(extra)))
print("compare: core period %s ns (designs/bissau_cts%s.json), %s ns (designs/cts_lane%s.json)"
      % (design["clocks"][0]["period_ns"], suffix, lane["clocks"][0]["period_ns"], suffix))
benches = [
    ("design", design["bench"]["top"], design["files"] + design["bench"]["files"], design["bench"]["plusargs"], design["clocks"][0]["period_ns"]),
    ("lane", extra[0]["top"], lane["files"] + extra[0]["files"], extra[0]["plusargs"], lane["clocks"][0]["period_ns"]),
]
runs = []
for name, top, files, plusargs, period in benches:
    for side in ("old", "new"):
        listed = models + [place(f, side) for f in files] + [probe]
        missing = [f for f in listed if not os.path.isfile(f)]
        if missing:
            sys.exit("compare: missing %s" % " ".join(missing))
        os.makedirs(os.path.join(build, side, name), exist_ok=True)
        with open(os.path.join(build, side, name, "files.f"), "w") as out:
            out.write("\n".join(listed) + "\n")
        with open(os.path.join(build, side, name, "top"), "w") as out:
            out.write(top + "\n")
    for args in plusargs:
        label = name + ":" + args.replace("+test=", "").replace(" +seed=", "_seed").replace("+", "")
        if not only or re.search(only, label):
            runs.append("%s\t%s\t%s +period_ns=%s" % (label, name, args, period))
if not runs:
    sys.exit("compare: no run matches '%s'" % only)
with open(os.path.join(build, "runs.txt"), "w") as out:
    out.write("\n".join(runs) + "\n")
PY

# The benches read tests/cases from the working folder.
cd "$root"

# builds
for bench in $(cut -f 2 "$build/runs.txt" | sort -u); do
  for side in old new; do
    folder=$build/$side/$bench
    begin=$(date +%s)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$threads" --Mdir "$folder/obj" --top-module "$(cat "$folder/top")" -o bench \
      -f "$folder/files.f" > "$folder/build.log" 2>&1 || { tail -n 20 "$folder/build.log"; echo "compare: the $bench bench did not build on the $side RTL"; exit 1; }
    echo "built $bench on the $side RTL in $(( $(date +%s) - begin )) s"
  done
done

# runs and comparison
"$python" - "$build" "$threads" "$ref" "${new:-working tree}" "$valid_powers" <<'PY'
import os, subprocess, sys, time
from concurrent.futures import ThreadPoolExecutor
build, threads, ref, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
valid_powers = sys.argv[5] == "1"
scopes_expected = {"design": 9, "lane": 1}

runs = []
for line in open(os.path.join(build, "runs.txt")):
    if line.strip():
        label, bench, args = line.rstrip("\n").split("\t")
        runs.append((label, bench, args.split()))

def simulate(job):
    label, bench, args, side = job
    log = os.path.join(build, side, bench, label.split(":", 1)[1] + ".log")
    begin = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run([os.path.join(build, side, bench, "obj", "bench")] + args,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return job, log, status, time.time() - begin

def read(log, status, bench):
    text = open(log, errors="replace").read().splitlines()
    problems = []
    if status != 0:
        problems.append("exit %s" % status)
    if "BENCH PASS" not in (l.strip() for l in text) or any("BENCH FAIL" in l for l in text):
        problems.append("no BENCH PASS")
    trace = []
    for line in text:
        if line.startswith("TRACE "):
            fields = line.split(" ", 3)
            trace.append((float(fields[1]), fields[2], line))
    if not trace:
        problems.append("no TRACE lines")
    scopes = {scope for _, scope, _ in trace}
    if trace and len(scopes) != scopes_expected[bench]:
        problems.append("%d traced instances, expected %d" % (len(scopes), scopes_expected[bench]))
    # the order of instances within one time step is the simulator's, so it
    # is fixed here before comparing
    trace.sort(key=lambda entry: (entry[0], entry[1]))
    return [line for _, _, line in trace], problems

# Lines that differ only in masked values are dropped again, as the probe
# drops an unchanged line.
def masked(trace):
    kept = []
    last = {}
    for line in trace:
        fields = line.split(" ")
        values = dict(field.split("=", 1) for field in fields[3:])
        if values.get("pw_valid") == "0":
            values["pw_channel"] = "-"
            values["pw_data"] = "-"
        text = " ".join("%s=%s" % item for item in values.items())
        if last.get(fields[2]) != text:
            last[fields[2]] = text
            kept.append(" ".join(fields[:3] + [text]))
    return kept

def first_difference(old, new):
    return next((n for n in range(min(len(old), len(new))) if old[n] != new[n]), min(len(old), len(new)))

def show(old, new, index):
    print("  old: %s" % (old[index] if index < len(old) else "<end of trace>"))
    print("  new: %s" % (new[index] if index < len(new) else "<end of trace>"))

jobs = [(label, bench, args, side) for label, bench, args in runs for side in ("old", "new")]
begin = time.time()
with ThreadPoolExecutor(max_workers=threads) as pool:
    done = {(job[0], job[3]): (log, status, seconds) for job, log, status, seconds in pool.map(simulate, jobs)}

print("compare: %s against %s, %d runs" % (ref, new, len(runs)))
differ = 0
masked_only = 0
for label, bench, args in runs:
    sides = {}
    for side in ("old", "new"):
        log, status, seconds = done[(label, side)]
        trace, problems = read(log, status, bench)
        sides[side] = (trace, problems, seconds, log)
    old, new_ = sides["old"][0], sides["new"][0]
    seconds = "%.0f/%.0f s" % (sides["old"][2], sides["new"][2])
    problems = ["%s: %s (%s)" % (side, ", ".join(sides[side][1]), sides[side][3]) for side in ("old", "new") if sides[side][1]]
    if problems:
        differ += 1
        print("FAIL %-28s %s" % (label, "; ".join(problems)))
        if old == new_ or not (old and new_):
            continue
    if old == new_:
        print("PASS %-28s same %d lines, %s" % (label, len(old), seconds))
        continue
    index = first_difference(old, new_)
    old_masked, new_masked = masked(old), masked(new_)
    same_masked = old_masked == new_masked
    if same_masked:
        masked_only += 1
    if not problems and not (valid_powers and same_masked):
        differ += 1
    verdict = "PASS" if valid_powers and same_masked and not problems else "FAIL"
    print("%s %-28s differ at line %d of %d/%d, %s" % (verdict, label, index + 1, len(old), len(new_), seconds))
    show(old, new_, index)
    if same_masked:
        print("  with pw_channel and pw_data masked where pw_valid is 0: same %d lines" % len(old_masked))
    else:
        index = first_difference(old_masked, new_masked)
        print("  with pw_channel and pw_data masked where pw_valid is 0: differ at line %d of %d/%d" % (index + 1, len(old_masked), len(new_masked)))
        show(old_masked, new_masked, index)
print("runs took %.0f s on %d threads" % (time.time() - begin, threads))
print("compare: %d runs, %d differ%s" % (len(runs), differ,
      ", %d only where pw_valid is 0" % masked_only if masked_only else ""))
sys.exit(1 if differ else 0)
PY
