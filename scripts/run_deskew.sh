#!/usr/bin/env bash
# usage: scripts/run_deskew.sh [rtl|lane_netlist|top_netlist|all] [PLUSARGS...]
# lane_netlist puts the lane's netlist into the top's RTL, and top_netlist runs the
# top's netlist with it. LANE_NETLIST and TOP_NETLIST name them (build/LEVEL/final.v
# by default). SIM holds the simulator command, which is given -f, --top and
# plusargs, and Verilator is used where it is unset. GRADE (mission or fast)
# picks the design file, whose core period is given to the bench as +period_ns.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/deskew}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
lane_netlist=$(realpath -m -s "${LANE_NETLIST:-$root/build/cts_lane/final.v}")
top_netlist=$(realpath -m -s "${TOP_NETLIST:-$root/build/bissau_cts/final.v}")

case ${GRADE-} in
  mission) design=${DESIGN:-$root/designs/bissau_cts.json} ;;
  fast) design=${DESIGN:-$root/designs/bissau_cts_1250.json} ;;
  "") echo "deskew: GRADE is not set (mission or fast)" >&2; exit 2 ;;
  *) echo "deskew: unknown grade '$GRADE' (mission or fast)" >&2; exit 2 ;;
esac
period_ns=$(python3 -c 'import json, sys; clock = json.load(open(sys.argv[1]))["clocks"][0]; assert clock["port"] == "core_clk"; print(clock["period_ns"])' "$design") ||
  { echo "deskew: no core_clk period in $design" >&2; exit 2; }

view=rtl
case "${1:-}" in
  rtl | lane_netlist | top_netlist | all) view=$1; shift ;;
  +* | "") ;;
  *) echo "deskew: unknown view $1" >&2; exit 2 ;;
esac

if [ "$view" = all ]; then
  status=0
  for one in rtl lane_netlist top_netlist; do
    "$0" "$one" "$@" || status=1
  done
  exit $status
fi

fail() {
  echo "deskew: $1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

work=$build/$view
mkdir -p "$work"
work=$(cd "$work" && pwd)
log=$work/deskew.log

describe() {
  echo "${1#"$root"/} (md5 $(md5sum < "$1" | cut -c 1-12))"
}

# file list
netlists=()
case $view in
  rtl)
    timing="RTL, zero delay"
    ;;
  lane_netlist)
    netlists=("$lane_netlist")
    timing="the lanes' gate netlist in the top's RTL, zero delay: kit cell functions, specify blocks off, no SDF"
    ;;
  top_netlist)
    netlists=("$top_netlist" "$lane_netlist")
    timing="the top's and the lanes' gate netlists, zero delay: kit cell functions, specify blocks off, no SDF"
    ;;
esac
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done

models=("$root"/tb/models/*.v)
if [ ${#netlists[@]} -gt 0 ]; then
  # kit cells for every flavour in use, the project's own models taking precedence
  list=$(python3 - "$root" "$platform/verilog/stdcell" "$work" "${netlists[@]}" <<'EOF'
import glob, os, re, sys
root, kit, work, netlists = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
sys.path.insert(0, os.path.join(root, "tests", "scan"))
import scan_bench
own = os.path.join(root, "tb", "models")
cells = {os.path.basename(path)[:-2] for path in glob.glob(os.path.join(own, "*.v"))}
for path in netlists:
    with open(path) as handle:
        cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M))
files, missing = scan_bench.cell_models(cells, kit, [own], work)
if missing:
    sys.exit("no model for " + " ".join(sorted(missing)))
print("\n".join(os.path.abspath(path) for path in files))
EOF
  ) || fail "no cell models for ${netlists[*]}"
  mapfile -t models <<< "$list"
fi

{
  echo "--timescale 1ns/1ps"
  printf '%s\n' "${models[@]}"
  case $view in
    rtl)
      python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' \
        "$root" "$design"
      ;;
    lane_netlist)
      python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"] if f != "rtl/cts_lane.sv"))' \
        "$root" "$design"
      echo "$lane_netlist"
      ;;
    top_netlist)
      printf '%s\n' "${netlists[@]}"
      ;;
  esac
  for file in cts_tb_pkg clock_source axi_master jesd_transmitter deskew_probe deskew_tb; do
    echo "$root/tb/$file.sv"
  done
  if [ "$view" = rtl ]; then
    echo "$root/tb/deskew_bind_rtl.sv"
  else
    echo "$root/tb/deskew_bind_netlist.sv"
  fi
} > "$work/files.f"

{
  echo "deskew: scripts/run_deskew.sh $view${*:+ $*}"
  echo "deskew: timing: $timing"
  echo "deskew: GRADE $GRADE, core period $period_ns ns from $(describe "$design")"
  for netlist in "${netlists[@]}"; do
    echo "deskew: netlist $(describe "$netlist")"
  done
} | tee "$log"

cd "$root"
options=()
[ "$view" != rtl ] && options=(+nospecify)
options+=(+period_ns="$period_ns")
status=0
if [ -n "${SIM:-}" ]; then
  $SIM -f "$work/files.f" --top deskew_tb "${options[@]}" "$@" | tee -a "$log" || status=1
else
  verilator --binary --timing -Wno-fatal -j "${THREADS:-2}" -Mdir "$work/obj_dir" -f "$work/files.f" \
    --top deskew_tb > "$work/build.log" 2>&1 || fail "no Verilator build, see $work/build.log"
  "$work/obj_dir/Vdeskew_tb" +period_ns="$period_ns" "$@" | tee -a "$log" || status=1
fi

# the bench prints its own tally, so only a run that ended without one adds a failure
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
  exit 0
fi
grep -q "^BENCH FAIL" "$log" || fail "the simulation of $view ended without a result"
exit 1
