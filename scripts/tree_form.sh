#!/usr/bin/env bash
# usage: scripts/tree_form.sh LEVEL BUILD_DIR OUT
set -u

if [ $# != 3 ]; then
  echo "usage: $0 LEVEL BUILD_DIR OUT" >&2
  exit 2
fi
level=$1

fail() {
  echo "FAIL: $*"
  echo "tree form FAIL"
  exit 1
}

# Each moved placement is the level's own with one register moved by a number
# of sites east (west if negative) and legalized. Where legalizing puts the
# register back where it was, it is moved the same number of sites the other
# way.
case $level in
  bissau_cts)
    clocks="core_clk"
    block_pins=8
    registers=(
      "u_registers.lane_enable[0] 2"
      "u_bc_stage5.spec_out[27] 2"
      "u_integrator0.power[21] 2"
    ) ;;
  cts_lane)
    clocks="core_clk rx_clk"
    block_pins=0
    registers=(
      "u_datapath.u_fft.g_stage[5].u_butterfly.g_reg.u_delay.line[0][24] 2"
      "u_datapath.u_fft.g_stage[5].u_butterfly.g_reg.u_delay.line[0][23] -2"
      "u_link.u_comma_align.word_now[0] 2"
    ) ;;
  *) fail "no placements for level $level" ;;
esac
clock_count=$(echo $clocks | wc -w)

# The held form may still put one leaf cluster a cell deeper or shallower,
# which moves the deepest flop by one cell and the mean by a few ps, so the
# deepest flop is allowed one cell. The long form differs in every figure.
limit=${TREE_FORM_LIMIT_PS:-20}
depth_slack=${TREE_FORM_DEPTH_SLACK:-1}
threads=${TREE_FORM_THREADS:-4}
time_limit=${TREE_FORM_TIMEOUT:-1800}

[ -f "$2/5_place.odb" ] || fail "missing $2/5_place.odb"
placed=$(realpath "$2/5_place.odb")
mkdir -p "$3" || fail "can't make $3"
out=$(cd "$3" && pwd)

# the flow's own environment for a layout stage, from the Makefile, with the
# lane's views and the back-end settings taken from elsewhere where asked
overrides=(LEVEL=$level THREADS=$threads)
if [ -n "${TREE_FORM_BACK_SETTINGS:-}" ]; then
  [ -f "$TREE_FORM_BACK_SETTINGS" ] || fail "missing $TREE_FORM_BACK_SETTINGS"
  overrides+=(BACK_SETTINGS=$(realpath "$TREE_FORM_BACK_SETTINGS"))
fi
views=${TREE_FORM_LANE_VIEWS:-$(dirname "$0")/../build/cts_lane/views}
if [ $level = bissau_cts ]; then
  for file in cts_lane.lef cts_lane_slow.lib cts_lane_fast.lib; do
    [ -f "$views/$file" ] || fail "missing $views/$file"
  done
  views=$(realpath "$views")
  overrides+=(BLOCK_LEFS=$views/cts_lane.lef BLOCK_LIBS=$views/cts_lane_slow.lib)
fi
cd "$(dirname "$0")/.."

# one session a placement, the unmoved one first
names=(unmoved)
moves=("")
offsets=(0)
for index in "${!registers[@]}"; do
  names+=(moved$((index + 1)))
  moves+=("${registers[$index]% *}")
  offsets+=("${registers[$index]##* }")
done

session() {
  env -u SETTINGS -u SDC_FILE -u SHIFT_SDC_FILE -u BACK_SETTINGS -u FINAL_STAGE -u MAKEFLAGS -u MAKELEVEL -u MFLAGS \
    TREE_FORM_TABLE=$2/tree_form.tsv TREE_FORM_CLOCKS="$clocks" TREE_FORM_MOVE="${moves[$1]}" \
    TREE_FORM_SITES=${offsets[$1]} TREE_FORM_PLACEMENT= \
    timeout "$time_limit" make -s --no-print-directory -f Makefile "${overrides[@]}" BUILD_DIR="$2" \
    TREE_FORM_LOG="$3" --eval 'tree_form_session: ; $(call run_layout,flow/tree_form.tcl,$(TREE_FORM_LOG))' \
    tree_form_session > "$2/make.log" 2>&1
}

table=$out/tree_form.tsv
rm -f "$table" "$out/verdict.txt"
start=$(date +%s)
for index in "${!names[@]}"; do
  name=${names[$index]}
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  ln -s "$placed" "$folder/5_place.odb"
  log=$folder/tree_form.log
  begin=$(date +%s)
  session "$index" "$folder" "$log"
  status=$?
  # where legalizing puts the register back, it is moved the other way
  if [ $status != 0 ] && grep -q "legalizing put .* back where it was" "$log" 2> /dev/null; then
    offsets[$index]=$(( -${offsets[$index]} ))
    session "$index" "$folder" "$log"
    status=$?
  fi
  label="as placed"
  [ $index = 0 ] || label="${moves[$index]} by ${offsets[$index]} sites"
  echo "$name: $label, session $(( $(date +%s) - begin )) s, status $status"
  if [ $status != 0 ]; then
    grep -hE '^(Error|\[ERROR)' "$log" "$folder/make.log" 2> /dev/null | head -5
    fail "$name: the tree session ended with status $status, see $log"
  fi
  [ -f "$folder/tree_form.tsv" ] || fail "$name: the session wrote no table, see $log"
  rows=$(awk -F '\t' -v blocks=$block_pins 'NR > 1 && NF == 20 && $6 > 0 && $7 == blocks && $13 ~ /^[0-9]+-[0-9]+$/ &&
    $14 ~ /^[0-9.]+$/ { count++ } END { print count + 0 }' "$folder/tree_form.tsv")
  [ "$rows" = $clock_count ] || fail "$name: $rows of $clock_count rows of $folder/tree_form.tsv read"
  if [ $index = 0 ]; then
    head -n 1 "$folder/tree_form.tsv" > "$table"
  fi
  tail -n +2 "$folder/tree_form.tsv" >> "$table"
done
echo "sessions: $(( $(date +%s) - start )) s at $threads threads"
echo
column -t -s $'\t' "$table"
echo

# every moved placement against the unmoved one, clock by clock
awk -F '\t' -v limit="$limit" -v slack="$depth_slack" '
  NR == 1 { next }
  $2 == "unmoved" { root[$3] = $4; fanout[$3] = $5; blocks[$3] = $8; flops[$3] = $13; mean[$3] = $14; next }
  {
    if (!($3 in root)) { printf "FAIL %s %s: no unmoved row\n", $3, $2; next }
    problems = ""
    if ($4 != root[$3] || $5 != fanout[$3])
      problems = problems sprintf(", root %s fanout %s against %s fanout %s", $4, $5, root[$3], fanout[$3])
    if ($8 != blocks[$3])
      problems = problems sprintf(", cells to a block %s against %s", $8, blocks[$3])
    split($13, range, "-")
    split(flops[$3], reference, "-")
    if (range[1] != reference[1] || range[2] - reference[2] > slack || reference[2] - range[2] > slack)
      problems = problems sprintf(", cells to a flop %s against %s", $13, flops[$3])
    shift = $14 - mean[$3]
    if (shift > limit || -shift > limit)
      problems = problems sprintf(", flop mean %+.1f ps off", shift)
    if (problems == "")
      printf "PASS %s %s: root %s fanout %s, cells to a block %s, to a flop %s (%s), flop mean %.1f ps (%+.1f)\n",
        $3, $2, $4, $5, $8, $13, flops[$3], $14, shift
    else
      printf "FAIL %s %s:%s\n", $3, $2, substr(problems, 2)
  }' "$table" > "$out/verdict.txt"
echo "rule: the same root cell and fanout and cells to a block, the same shallowest flop and the deepest"
echo "within $depth_slack cell, and the mean flop arrival within $limit ps of the unmoved placement"
cat "$out/verdict.txt"

passes=$(grep -c '^PASS ' "$out/verdict.txt")
misses=$(grep -c '^FAIL ' "$out/verdict.txt")
expected=$(( ${#registers[@]} * clock_count ))
[ $((passes + misses)) = $expected ] || fail "$((passes + misses)) of $expected comparisons made"
if [ "$misses" != 0 ]; then
  echo "tree form FAIL: $misses of $expected comparisons"
  exit 1
fi
echo "tree form PASS: $passes of $expected comparisons"
