#!/usr/bin/env bash
# usage: GRADE=mission|fast scripts/timing_checks.sh [--no-spef] [clock] [flat] [window] [paths]
set -u
cd "$(dirname "$0")/.."
root=$PWD

estimate=0
checks=()
for arg in "$@"; do
  case $arg in
    --no-spef) estimate=1 ;;
    clock|flat|window|paths) checks+=("$arg") ;;
    *) echo "usage: GRADE=mission|fast $0 [--no-spef] [clock] [flat] [window] [paths]" >&2; exit 2 ;;
  esac
done
[ ${#checks[@]} -gt 0 ] || checks=(clock flat)
levels=${LEVELS:-cts_lane bissau_cts}
wants() { [[ " ${checks[*]} " == *" $1 "* ]]; }

# the SDCs take periods and budgets from constraints/grades.tcl by GRADE
grade=${GRADE:-}
case $grade in
  mission) setup_floor=15 ;;
  fast) setup_floor=10 ;;
  *)
    echo "timing_checks: GRADE must be mission or fast, not '${grade}'; the SDCs read their clocks and budgets by it" >&2
    exit 2
    ;;
esac
hold_floor=5
window_margin=20

# for a record of every class, the paths check can list the endpoints under a
# wider bound than the floors; nothing else may run then, since it would be
# judged against that bound
if [ -n "${PATHS_LIST_SETUP_PS:-}${PATHS_LIST_HOLD_PS:-}" ]; then
  if [ "${checks[*]}" != paths ] || [ -z "${PATHS_LIST_SETUP_PS:-}" ] || [ -z "${PATHS_LIST_HOLD_PS:-}" ]; then
    echo "timing_checks: PATHS_LIST_SETUP_PS and PATHS_LIST_HOLD_PS go together, with the paths check alone" >&2
    exit 2
  fi
  setup_floor=$PATHS_LIST_SETUP_PS
  hold_floor=$PATHS_LIST_HOLD_PS
  echo "LISTING: endpoints under $setup_floor ps setup and $hold_floor ps hold, not the grade's floors; this run judges nothing"
fi
export GRADE=$grade FLAT_SETUP_FLOOR_PS=$setup_floor FLAT_HOLD_FLOOR_PS=$hold_floor WINDOW_MARGIN_PS=$window_margin

# the layout tool named in tools/ takes OpenROAD's commands and times a flat
# hierarchy far faster than sta, which stands in where it is missing
timer=${TIMER:-$(sed -n 's/^LAYOUT_TOOL *:= *//p' tools/tools.mk)}
timer=${timer:-sta}
threads=${THREADS:-2}
time_limit=${TIMING_TIMEOUT:-1800}
work=${TIMING_WORK:-build/timing/$grade}
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
build=${BUILD:-build}
signoff_dir=${SIGNOFF_DIR:-}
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
    def=${!def_var:-$build/$level/5_place.def}
    lefs="$kit/lef/asap7_tech_1x_201209.lef $(ls "$kit"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)"
    lefs="$lefs $kit/lef/fakeregfile_128x64.lef $kit/lef/fakeregfile_64x64.lef"
    [ $level = bissau_cts ] && lefs="$lefs $kit/lef/fakeram_256x64.lef ${CTS_LANE_LEF:-$build/cts_lane/views/cts_lane.lef}"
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

# The layouts come from the build folder, where final.v is a copy of the last
# stage's netlist and that stage's SPEF goes with it. With SIGNOFF_DIR they
# come from the sign-off command's own export and extraction instead.
final_stage() {
  sed -n "s/^$1_FINAL_STAGE *:= *//p" flow/back.mk
}

netlist() {
  local upper
  upper=$(echo "$1" | tr a-z A-Z)
  local var=${upper}_NETLIST
  if [ $estimate = 1 ]; then
    echo "$work/estimate/$1/estimate.v"
  elif [ -n "${!var:-}" ]; then
    echo "${!var}"
  elif [ -n "$signoff_dir" ]; then
    echo "$signoff_dir/$1/layout/final.v"
  else
    echo "$build/$1/final.v"
  fi
}

spef() {
  local upper
  upper=$(echo "$1_SPEF_$2" | tr a-z A-Z)
  if [ $estimate = 1 ]; then
    echo "$work/estimate/$1/estimate.spef"
  elif [ -n "${!upper:-}" ]; then
    echo "${!upper}"
  elif [ -n "$signoff_dir" ]; then
    echo "$signoff_dir/$1/parasitics/$(corner_name "$2").spef"
  else
    echo "$build/$1/$(final_stage "$1")_$2.spef"
  fi
}

lane_view() {
  local upper
  upper=$(echo "CTS_LANE_VIEW_$1" | tr a-z A-Z)
  echo "${!upper:-$build/cts_lane/views/cts_lane_$1.lib}"
}

# a final.v that is not the last stage's netlist has no SPEF of its own
stale_netlist() {
  local upper stage
  upper=$(echo "$1" | tr a-z A-Z)
  local var=${upper}_NETLIST
  [ $estimate = 1 ] || [ -n "${!var:-}" ] || [ -n "$signoff_dir" ] && return 1
  stage=$(final_stage "$1")
  [ -z "$stage" ] && { echo "no final stage of $1 in flow/back.mk"; return 0; }
  [ -f "$build/$1/final.v" ] && [ -f "$build/$1/$stage.v" ] || return 1
  cmp -s "$build/$1/final.v" "$build/$1/$stage.v" && return 1
  echo "$build/$1/final.v is not the $stage netlist"
}

# One level, mode and corner per session, as sign-off times them. The top is
# timed flat, with every lane's netlist and parasitics, or as bissau_cts:views
# against the lane's timing view, as its own sign-off sees it. A name after
# the colon keeps a session apart from the level's other one.
session() {
  local level=${1%%:*} form="" mode=$2 corner=$3
  [[ $1 == *:* ]] && form=${1#*:}
  shift 3
  local name=$level${form:+_$form}.$mode.$corner
  local script=$work/$name.tcl
  local files=()
  local missing=0
  local views=0
  [ "$form" = views ] && views=1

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
    if [ $views = 1 ]; then
      files+=("$(lane_view "$corner")")
      echo "read_liberty $(lane_view "$corner")"
    else
      files+=("$(netlist cts_lane)" "$(spef cts_lane "$corner")")
      echo "read_verilog $(netlist cts_lane)"
    fi
    if [ "$level" = bissau_cts ]; then
      files+=("$(netlist bissau_cts)" "$(spef bissau_cts "$corner")")
      echo "read_verilog $(netlist bissau_cts)"
      echo "link_design bissau_cts"
      echo "read_parasitics $(spef bissau_cts "$corner")"
      if [ $views = 0 ]; then
        for lane in 0 1 2 3 4 5 6 7; do
          echo "read_parasitics $(spef cts_lane "$corner") -path u_lane$lane"
        done
      fi
    else
      echo "link_design cts_lane"
      echo "read_parasitics $(spef cts_lane "$corner")"
    fi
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
    echo "close [open $reports/$name.done w]"
    echo "exit [expr {[llength \$::timing_failures] > 0}]"
  } > "$script"

  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "$name: missing $file"
      missing=1
    fi
  done
  local read_levels=cts_lane
  [ "$level" = bissau_cts ] && read_levels="cts_lane bissau_cts"
  [ $views = 1 ] && read_levels=bissau_cts
  local reason
  for read_level in $read_levels; do
    if reason=$(stale_netlist $read_level); then
      echo "$name: $reason"
      missing=1
    fi
  done
  if [ $missing = 1 ]; then
    echo "$name" >> "$reports/sessions_failed"
    return
  fi

  sessions=$((sessions + 1))
  LEVEL=$level FORM=$form MODE=$mode CORNER=$corner REPORT_DIR=$reports \
    LANE_SDC=$root/constraints/cts_lane_$mode.sdc TOP_SDC=$root/constraints/bissau_cts_$mode.sdc \
    timeout -k 60 "$time_limit" "$timer" -no_init -no_splash -threads "$threads" -exit "$script" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status = 124 ] || [ $status = 137 ]; then
    echo "$name: stopped after $time_limit s, see $work/$name.log"
    echo "$name" >> "$reports/sessions_failed"
  elif [ $status -gt 1 ] || [ ! -f "$reports/$name.done" ] || grep -qE '^\[ERROR|^\[WARNING [A-Z]+-[0-9]+\] .*\.spef: ' "$work/$name.log"; then
    echo "$name: exit $status, see $work/$name.log"
    grep -E '^(error|no parasitics):|^\[ERROR|^\[WARNING [A-Z]+-[0-9]+\] .*\.spef: ' "$work/$name.log" | head -5
    echo "$name" >> "$reports/sessions_failed"
  fi
}

sessions=0
printf 'level\tmode\tcorner\tclock\tscope\tsinks\tmin_ps\tmax_ps\tskew_ps\tskew_limit\tinsertion_limit\tresult\n' > "$reports/clock.tsv"
printf 'mode\tcorner\tcheck\twns_ps\ttns_ps\tviolations\tfloor_ps\tworst_endpoint\tresult\n' > "$reports/flat.tsv"
printf 'mode\tcorner\tline\tcommand\toption\tkind\tlane\tflat\tlanes_equal\tresult\n' > "$reports/flat_exceptions.tsv"
printf 'mode\tcorner\tscan_enables\theld\tpins_exempt\tpin\tpins_timed\tresult\n' > "$reports/flat_scan.tsv"
printf 'mode\tcorner\tclock\ttop_reference\tflat_reference\tdelays_given\tresult\n' > "$reports/flat_references.tsv"
printf 'mode\tcorner\tfrom\tto\tside\tpaths\tworst_ps\tunder_margin\tworst_startpoint\tworst_endpoint\tresult\n' > "$reports/window.tsv"
printf 'level\tmode\tcorner\tside\tfloor_ps\tendpoints\tworst_ps\tworst_endpoint\tresult\n' > "$reports/paths.tsv"

echo "grade $grade: floors +$setup_floor ps setup, +$hold_floor ps hold; core_clk and axi_clk keep $window_margin ps"
[ -n "${WINDOW_AXI_OFFSET_PS:-}" ] && wants window && echo "TEST: axi_clk offset by $WINDOW_AXI_OFFSET_PS ps in the window sessions"

# The flat sessions need the lane's exceptions, recorded by a session of the
# lane alone, and the top's port references, found against the lane's views.
# The window check goes last, because its test offset moves axi_clk.
flat_modes=()
for corner in slow fast; do
  for mode in func shift; do
    lane_checks=()
    views_checks=()
    top_checks=()
    wants clock && lane_checks+=(clock_report) && top_checks+=(clock_report)
    wants flat && top_checks+=(flat_timing)
    wants paths && lane_checks+=(speed_paths) && views_checks+=(speed_paths) && top_checks+=(speed_paths)
    wants window && [ $mode = func ] && top_checks+=(clock_window)
    flat=0
    for check in "${top_checks[@]}"; do
      [ "$check" != clock_report ] && flat=1
    done
    if [ ${#lane_checks[@]} -gt 0 ] && [[ " $levels " == *" cts_lane "* ]]; then
      session cts_lane $mode $corner "${lane_checks[@]}"
    fi
    if [ ${#top_checks[@]} -gt 0 ] && [[ " $levels " == *" bissau_cts "* ]]; then
      if [ $flat = 1 ]; then
        [ $corner = slow ] && session cts_lane:exceptions $mode $corner flat_lane
        session bissau_cts:views $mode $corner flat_top "${views_checks[@]}"
        flat_modes+=("$mode $corner")
      fi
      session bissau_cts $mode $corner "${top_checks[@]}"
    fi
  done
done

tables() {
  case $1 in
    flat) echo flat_exceptions flat_scan flat_references flat ;;
    window) echo flat_exceptions flat_scan flat_references window ;;
    paths) echo paths ;;
    *) echo "$1" ;;
  esac
}
wanted_tables=$(for check in clock flat window paths; do wants $check && tables $check; done | tr ' ' '\n' | awk '!seen[$0]++')

for table in $wanted_tables; do
  echo
  column -t -s $'\t' "$reports/$table.tsv"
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
for table in $wanted_tables; do
  misses=$(grep -c FAIL "$reports/$table.tsv")
  if [ "$misses" -gt 0 ]; then
    echo "$table: $misses rows miss their target"
    failed=1
  fi
  if [ "$(wc -l < "$reports/$table.tsv")" -lt 2 ]; then
    echo "$table: no figures"
    failed=1
  fi
  unread=$(awk -F'\t' 'NR == 1 { width = NF; next } NF != width || $NF !~ /^(pass|listed|FAIL)/' "$reports/$table.tsv" | wc -l)
  if [ "$unread" -gt 0 ]; then
    echo "$table: $unread rows that can't be read"
    failed=1
  fi
done

# rows of one mode and corner in a table
rows() {
  awk -F'\t' -v mode=$2 -v corner=$3 -v level="${4:-}" \
    '(level == "" && $1 == mode && $2 == corner) || (level != "" && $1 == level && $2 == mode && $3 == corner)' \
    "$reports/$1.tsv" | wc -l
}

# every flat session gives its scan row, its references and the carried exceptions
for entry in "${flat_modes[@]}"; do
  set -- $entry
  if [ "$(rows flat_scan "$@")" != 1 ] || [ "$(rows flat_exceptions "$@")" = 0 ] || [ "$(rows flat_references "$@")" = 0 ]; then
    echo "flat design: $1 $2 is incomplete ($(rows flat_scan "$@") scan rows, $(rows flat_exceptions "$@") exception rows, $(rows flat_references "$@") reference rows)"
    failed=1
  fi
done

if wants flat; then
  for corner in slow fast; do
    for mode in func shift; do
      if [ "$(rows flat $mode $corner)" != 4 ]; then
        echo "flat: $mode $corner is incomplete ($(rows flat $mode $corner) timing rows)"
        failed=1
      fi
    done
  done
fi

if wants window; then
  for corner in slow fast; do
    if [ "$(rows window func $corner)" != 4 ]; then
      echo "window: func $corner is incomplete ($(rows window func $corner) rows)"
      failed=1
    fi
  done

  # Offset of the axi_clk port against core_clk at the chip, positive when
  # axi_clk arrives late. A late axi_clk moves the capture of core to axi
  # paths and the launch of axi to core paths later by the offset d: core to
  # axi setup slack gains d and its hold slack loses d, axi to core setup
  # slack loses d and its hold slack gains d. So d may run from
  # -min(core to axi setup, axi to core hold) to +min(axi to core setup,
  # core to axi hold), and the margin is taken off both ends. Each slack is
  # the worst of both corners.
  awk -F'\t' -v margin=$window_margin -v grade=$grade '
    NR > 1 && $1 == "func" && $7 != "-" {
      key = $3 " " $4 " " $5
      if (!(key in worst) || $7 + 0 < worst[key]) worst[key] = $7 + 0
    }
    END {
      split("core_clk axi_clk setup|axi_clk core_clk hold|axi_clk core_clk setup|core_clk axi_clk hold", keys, "|")
      for (i = 1; i <= 4; i++) {
        if (!(keys[i] in worst)) { print "window offset: no figure for " keys[i]; exit 1 }
      }
      early = worst[keys[1]] < worst[keys[2]] ? worst[keys[1]] : worst[keys[2]]
      late = worst[keys[3]] < worst[keys[4]] ? worst[keys[3]] : worst[keys[4]]
      printf "axi_clk offset against core_clk at the chip (%s grade, positive when axi_clk is late), worst of both corners\n", grade
      range("to zero slack", -early, late)
      range("keeping " margin " ps", -(early - margin), late - margin)
    }
    function range(label, low, high) {
      if (low <= high)
        printf "  %-16s %+.1f to %+.1f ps\n", label, low, high
      else
        printf "  %-16s none (would need %+.1f to %+.1f ps)\n", label, low, high
    }' "$reports/window.tsv" | tee "$reports/window_offset.txt"
  [ "${PIPESTATUS[0]}" = 0 ] || failed=1
fi

if wants paths; then
  for level in $levels; do
    for corner in slow fast; do
      for mode in func shift; do
        for scope in $( [ $level = cts_lane ] && echo lane || echo top flat); do
          if [ "$(rows paths $mode $corner $scope)" != 1 ] || [ ! -f "$reports/paths_${scope}_${mode}_$corner.tsv" ]; then
            echo "paths: $scope $mode $corner is incomplete"
            failed=1
          fi
        done
      done
    done
  done
  echo
  if ! "${PYTHON:-python3}" scripts/speed_classes.py --out "$reports/speed_classes.tsv" "$reports"/paths_*_*_*.tsv; then
    echo "paths: the classes can't be made"
    failed=1
  fi
fi

if [ -n "${PATHS_LIST_SETUP_PS:-}" ]; then
  [ $failed = 0 ] && echo "listing written, nothing judged" || echo "listing FAIL"
else
  [ $failed = 0 ] && echo "timing checks pass" || echo "timing checks FAIL"
fi
exit $failed
