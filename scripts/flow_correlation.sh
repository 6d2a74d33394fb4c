#!/usr/bin/env bash
# usage: GRADE=fast|mission scripts/flow_correlation.sh LEVEL SIGNOFF_RUN [COUNT]
#
# Times one level's routed netlist twice in each corner, once with the flow's
# own extraction (build/LEVEL/STAGE_CORNER.spef) and once with sign-off's
# (SIGNOFF_RUN/parasitics/SS.spef or FF.spef), with the same constraints, and
# sets the two slacks side by side on sign-off's COUNT worst setup endpoints
# (slow corner) and hold endpoints (fast corner) in func mode. A hardened
# block counts by its timing view, as the level's own sign-off times it.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

level=${1:?usage: scripts/flow_correlation.sh LEVEL SIGNOFF_RUN [COUNT]}
run=${2:?usage: scripts/flow_correlation.sh LEVEL SIGNOFF_RUN [COUNT]}
count=${3:-50}
case "${GRADE:-}" in
  mission | fast) ;;
  *) echo "flow_correlation: GRADE must be mission or fast"; exit 2 ;;
esac
build=${BUILD:-build}
work=${CORRELATION_WORK:-$build/flow_correlation}/$level.$GRADE
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
timer=${STA:-sta}
stage=$(sed -n "s/^${level}_FINAL_STAGE := //p" flow/back.mk)
[ -n "$stage" ] || { echo "flow_correlation: no final stage of $level in flow/back.mk"; exit 2; }
mkdir -p "$work"

# sign-off's netlist, written from the same DEF as the flow's, so that both
# extractions name the same nets
netlist=$run/layout/final.v
[ -f "$netlist" ] || { echo "flow_correlation: missing $netlist"; exit 2; }

session() {
  local corner=$1 source=$2 spef=$3 kit_corner block_corner
  [ "$corner" = slow ] && { kit_corner=SS; block_corner=slow; }
  [ "$corner" = fast ] && { kit_corner=FF; block_corner=fast; }
  [ -f "$spef" ] || { echo "flow_correlation: missing $spef"; return 2; }
  {
    echo "if {[catch {"
    for vt in LVT RVT SLVT; do
      for set in AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${kit_corner}_nldm_220123.lib; do
        echo "read_liberty $kit/lib/NLDM/asap7sc7p5t_$set"
      done
    done
    for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64; do
      echo "read_liberty $kit/lib/NLDM/$macro.lib"
    done
    [ "$level" = bissau_cts ] && echo "read_liberty $build/cts_lane/views/cts_lane_$block_corner.lib"
    echo "read_verilog $netlist"
    echo "link_design $level"
    echo "read_spef $spef"
    echo "set ::clock_tree_built 1"
    echo "read_sdc $root/constraints/port_drivers.sdc"
    echo "read_sdc $root/constraints/${level}_func.sdc"
    echo "set_propagated_clock [all_clocks]"
    cat <<'TCL'
set side [expr {$::env(SIDE) eq "setup" ? "max" : "min"}]
set channel [open $::env(OUT) w]
foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  puts $channel "[get_full_name [get_property $path endpoint]]\t[format %.2f [expr {[get_property $path slack] * 1.0}]]"
}
close $channel
TCL
    echo "} message]} { puts \"error: \$message\"; exit 2 }"
  } > "$work/$source.$corner.tcl"
  local side=setup
  [ "$corner" = fast ] && side=hold
  SIDE=$side OUT=$work/$source.$corner.tsv timeout 1800 "$timer" -no_init -no_splash -threads "${THREADS:-4}" \
    -exit "$work/$source.$corner.tcl" > "$work/$source.$corner.log" 2>&1 || {
    echo "flow_correlation: $source $corner session failed, see $work/$source.$corner.log"; return 2; }
  [ -s "$work/$source.$corner.tsv" ] || { echo "flow_correlation: no endpoints in $source $corner"; return 2; }
  if grep -E '^(Warning|Error):? [0-9]+: .*(\.spef|not found)' "$work/$source.$corner.log" | head -3 | grep .; then
    echo "flow_correlation: $source $corner did not read its parasitics cleanly, see $work/$source.$corner.log"
    return 2
  fi
}

status=0
for corner in slow fast; do
  kit_corner=SS; [ "$corner" = fast ] && kit_corner=FF
  session $corner signoff "$run/parasitics/$kit_corner.spef" || status=2
  session $corner flow "$build/$level/${stage}_$corner.spef" || status=2
done
[ $status = 0 ] || exit $status

python3 - "$work" "$count" "$level" "$GRADE" <<'PY'
import statistics, sys
work, count, level, grade = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
print("%s at the %s grade, func mode: sign-off's %d worst endpoints, slack in ps" % (level, grade, count))
for corner, side in (("slow", "setup"), ("fast", "hold")):
    def read(source):
        rows = {}
        for line in open("%s/%s.%s.tsv" % (work, source, corner)):
            name, slack = line.rstrip("\n").split("\t")
            rows[name] = float(slack)
        return rows
    signoff, flow = read("signoff"), read("flow")
    worst = sorted(signoff, key=signoff.get)[:count]
    missing = [name for name in worst if name not in flow]
    if missing:
        sys.exit("flow_correlation: %d endpoints have no slack in the flow's session, such as %s" % (len(missing), missing[0]))
    gaps = [flow[name] - signoff[name] for name in worst]
    print("%s %s: sign-off worst %.1f, flow %.1f on the same endpoint; flow minus sign-off over %d endpoints: "
          "mean %+.1f, least %+.1f, most %+.1f" % (side, corner, signoff[worst[0]], flow[worst[0]], len(worst),
                                                    statistics.mean(gaps), min(gaps), max(gaps)))
    for name in worst[:5]:
        print("  %-90s %8.1f %8.1f" % (name, signoff[name], flow[name]))
PY
