#!/usr/bin/env bash
# usage: scripts/timing_checks.sh [--no-spef] [clock] [gray] [flat]
set -u
cd "$(dirname "$0")/.."
root=$PWD

estimate=0
checks=()
for arg in "$@"; do
  case $arg in
    --no-spef) estimate=1 ;;
    clock|gray|flat) checks+=("$arg") ;;
    *) echo "usage: $0 [--no-spef] [clock] [gray] [flat]" >&2; exit 2 ;;
  esac
done
[ ${#checks[@]} -gt 0 ] || checks=(clock gray flat)
levels=${LEVELS:-cts_lane bissau_cts}
wants() { [[ " ${checks[*]} " == *" $1 "* ]]; }

# the layout tool named in tools/ takes OpenROAD's commands and times a flat
# hierarchy far faster than sta, which stands in where it is missing
timer=${TIMER:-$(sed -n 's/^LAYOUT_TOOL *:= *//p' tools/tools.mk)}
timer=${timer:-sta}
threads=${THREADS:-2}
work=${TIMING_WORK:-build/timing}
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
mkdir -p "$work"
work=$(cd "$work" && pwd)
reports=$work/reports
rm -rf "$reports"
mkdir -p "$reports"

corner_name() { [ "$1" = slow ] && echo SS || echo FF; }

# kit cells in every Vt, as synthesis reads them, and the macros' typical views
libraries() {
  local corner
  corner=$(corner_name "$1")
  for vt in LVT RVT SLVT; do
    for set in AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib; do
      echo "$kit/lib/NLDM/asap7sc7p5t_$set"
    done
  done
  for macro in fakeregfile_128x64 fakeregfile_64x64; do echo "$kit/lib/NLDM/$macro.lib"; done
  [ "$2" = bissau_cts ] && echo "$kit/lib/NLDM/fakeram_256x64.lib"
}

# Without extracted parasitics, each level's placed DEF is estimated, and its
# netlist is written from the same DEF so that the names agree.
if [ $estimate = 1 ]; then
  echo "ESTIMATE: --no-spef given. Parasitics come from placement, not from extraction."
  echo "ESTIMATE: no figure below can sign anything off."
  for level in $levels; do
    def_var=$(echo "${level}_DEF" | tr a-z A-Z)
    def=${!def_var:-build/$level/5_place.def}
    lefs="$kit/lef/asap7_tech_1x_201209.lef $(ls "$kit"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)"
    lefs="$lefs $kit/lef/fakeregfile_128x64.lef $kit/lef/fakeregfile_64x64.lef"
    [ $level = bissau_cts ] && lefs="$lefs $kit/lef/fakeram_256x64.lef ${CTS_LANE_LEF:-build/cts_lane/views/cts_lane.lef}"
    for file in $def $lefs; do
      [ -f "$file" ] || { echo "missing: $file" >&2; exit 1; }
    done
    def=$(realpath "$def")
    mkdir -p "$work/estimate/$level"
    cat > "$work/estimate/$level/estimate.tcl" <<EOF
foreach lef {$lefs} { read_lef \$lef }
foreach lib {$(libraries slow $level | tr '\n' ' ')} { read_liberty \$lib }
read_def $def
source $kit/setRC.tcl
estimate_parasitics -placement -spef_file $work/estimate/$level/estimate.spef
write_verilog $work/estimate/$level/estimate.v
EOF
    "${OPENROAD:-openroad}" -no_init -no_splash -threads "$threads" -exit "$work/estimate/$level/estimate.tcl" \
      > "$work/estimate/$level/estimate.log" 2>&1 || { echo "estimate of $level failed, see $work/estimate/$level/estimate.log" >&2; exit 1; }
  done
fi

netlist() {
  local upper
  upper=$(echo "$1" | tr a-z A-Z)
  if [ $estimate = 1 ]; then
    echo "$work/estimate/$1/estimate.v"
  else
    local var=${upper}_NETLIST
    echo "${!var:-$signoff_dir/$1/layout/final.v}"
  fi
}

spef() {
  local upper
  upper=$(echo "$1_SPEF_$2" | tr a-z A-Z)
  if [ $estimate = 1 ]; then
    echo "$work/estimate/$1/estimate.spef"
  else
    echo "${!upper:-$signoff_dir/$1/parasitics/$(corner_name "$2").spef}"
  fi
}

# one level, mode and corner per session, as sign-off times them
session() {
  local level=$1 mode=$2 corner=$3
  shift 3
  local name=$level.$mode.$corner
  local script=$work/$name.tcl
  local files=()
  local missing=0

  {
    echo "set ::timing_failures {}"
    echo "set ::clock_tree_built ${CLOCK_TREE_BUILT:-$((1 - estimate))}"
    cat <<'TCL'
# A flat layout can have '/' inside names, and its SPEF then declares another
# divider. sta must be given it, while the layout tool reads it from the file.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  set own [expr {$divider ne "/" && [info commands sta::set_path_divider] ne ""}]
  if {$own} {
    sta::set_path_divider $divider
  }
  read_spef {*}$args $file
  if {$own} {
    sta::set_path_divider /
  }
}
TCL
    echo "if {[catch {"
    for lib in $(libraries "$corner" "$level"); do
      files+=("$lib")
      echo "read_liberty $lib"
    done
    files+=("$(netlist cts_lane)")
    echo "read_verilog $(netlist cts_lane)"
    if [ "$level" = bissau_cts ]; then
      files+=("$(netlist bissau_cts)" "$(spef bissau_cts "$corner")")
      echo "read_verilog $(netlist bissau_cts)"
      echo "link_design bissau_cts"
      echo "read_parasitics $(spef bissau_cts "$corner")"
      for lane in 0 1 2 3 4 5 6 7; do
        echo "read_parasitics $(spef cts_lane "$corner") -path u_lane$lane"
      done
    else
      echo "link_design cts_lane"
      echo "read_parasitics $(spef cts_lane "$corner")"
    fi
    files+=("$(spef cts_lane "$corner")")
    cat <<'EOF'
# every loaded net must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    if {[incr bare] <= 10} {
      puts "no parasitics: [get_full_name $pin]"
    }
  }
}
if {$bare} {
  error "$bare loaded nets have no parasitics"
}
EOF
    for sdc in constraints/port_drivers.sdc "constraints/${level}_$mode.sdc"; do
      files+=("$sdc")
      echo "read_sdc $root/$sdc"
    done
    echo "set_propagated_clock [all_clocks]"
    for check in "$@"; do
      echo "source $root/scripts/$check.tcl"
    done
    echo "} message]} {"
    echo "  puts \"error: \$message\""
    echo "  exit 2"
    echo "}"
    echo "exit [expr {[llength \$::timing_failures] > 0}]"
  } > "$script"

  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "$name: missing $file"
      missing=1
    fi
  done
  if [ $missing = 1 ]; then
    echo "$name" >> "$reports/sessions_failed"
    return
  fi

  sessions=$((sessions + 1))
  LEVEL=$level MODE=$mode CORNER=$corner REPORT_DIR=$reports \
    "$timer" -no_init -no_splash -threads "$threads" -exit "$script" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -gt 1 ]; then
    echo "$name: exit $status, see $work/$name.log"
    grep -E '^(error|no parasitics):' "$work/$name.log" | head -5
    echo "$name" >> "$reports/sessions_failed"
  fi
}

sessions=0
printf 'level\tmode\tcorner\tclock\tscope\tsinks\tmin_ps\tmax_ps\tskew_ps\tskew_limit\tinsertion_limit\tresult\n' > "$reports/clock.tsv"
printf 'corner\tlane\tpointer\tbits\tspread_ps\tspread_limit\tdelay_ps\tdelay_limit\tresult\n' > "$reports/gray.tsv"
printf 'mode\tcorner\tcheck\twns_ps\ttns_ps\tviolations\tworst_endpoint\tresult\n' > "$reports/flat.tsv"

# The gray pointers lie wholly inside the lane, whose eight placements share one
# netlist and one set of parasitics, so they are measured once, at the lane.
for corner in slow fast; do
  for mode in func shift; do
    lane_checks=()
    top_checks=()
    wants clock && lane_checks+=(clock_report) && top_checks+=(clock_report)
    wants gray && [ $mode = func ] && lane_checks+=(gray_report)
    wants flat && top_checks+=(flat_timing)
    if [ ${#lane_checks[@]} -gt 0 ] && [[ " $levels " == *" cts_lane "* ]]; then
      session cts_lane $mode $corner "${lane_checks[@]}"
    fi
    if [ ${#top_checks[@]} -gt 0 ] && [[ " $levels " == *" bissau_cts "* ]]; then
      session bissau_cts $mode $corner "${top_checks[@]}"
    fi
  done
done

for check in clock gray flat; do
  wants $check || continue
  echo
  column -t -s $'\t' "$reports/$check.tsv"
done
echo
[ $estimate = 1 ] && echo "ESTIMATE: figures above come from placement estimates."

failed=0
if [ $sessions = 0 ]; then
  echo "no session ran"
  failed=1
fi
if [ -f "$reports/sessions_failed" ]; then
  echo "did not complete: $(tr '\n' ' ' < "$reports/sessions_failed")"
  failed=1
fi
for check in clock gray flat; do
  wants $check || continue
  misses=$(grep -c FAIL "$reports/$check.tsv")
  if [ "$misses" -gt 0 ]; then
    echo "$check: $misses rows miss their target"
    failed=1
  fi
  if [ "$(wc -l < "$reports/$check.tsv")" -lt 2 ]; then
    echo "$check: no figures"
    failed=1
  fi
done
[ $failed = 0 ] && echo "timing checks pass" || echo "timing checks FAIL"
exit $failed
