#!/usr/bin/env bash
# usage: scripts/gray_report.sh [BUILD_FOLDER]
set -u

fail() {
  echo "FAIL: $*"
  echo "gray pointers FAIL"
  exit 1
}

build=${1:-$(dirname "$0")/../build/cts_lane}
[ -d "$build" ] || fail "no build folder $build"
build=$(cd "$build" && pwd)
cd "$(dirname "$0")/.."
root=$PWD

stage=${GRAY_STAGE:-$(sed -n 's/^cts_lane_FINAL_STAGE *:= *//p' flow/back.mk)}
[ -n "$stage" ] || fail "no final stage for cts_lane in flow/back.mk"
odb=$build/$stage.odb
[ -f "$odb" ] || fail "missing $odb"

work=${GRAY_WORK:-build/gray}
mkdir -p "$work" || fail "can't make $work"
work=$(cd "$work" && pwd)
output=${GRAY_OUTPUT:-$work/gray_pointers.rst}
spread_limit=${GRAY_SPREAD_LIMIT_PS:-120}
delay_limit=${GRAY_DELAY_LIMIT_PS:-700}
timer=${TIMER:-$(sed -n 's/^LAYOUT_TOOL *:= *//p' tools/tools.mk)}
timer=${timer:-openroad}
kit=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
command -v "$timer" > /dev/null || fail "timing tool $timer not found"

# pointer widths, from the register and its synchronizer in the rtl
rtl=rtl/cts_elastic_buffer.sv
pointers=()
for pointer in write_gray read_gray; do
  msb=$(sed -n "s/^ *logic *\[\([0-9]*\):0\] *$pointer;.*/\1/p" "$rtl")
  sync_width=$(grep -B3 "u_${pointer}_sync" "$rtl" | sed -n 's/.*\.WIDTH(\([0-9]*\)).*/\1/p')
  [ -n "$msb" ] && [ -n "$sync_width" ] || fail "$pointer: width not found in $rtl"
  [ $((msb + 1)) = "$sync_width" ] || fail "$pointer: $((msb + 1)) bits in $rtl, synchronizer $sync_width"
  pointers+=("$pointer" "$sync_width")
done

sdc=$(awk '/^\[/ { mode = "" } /^name *= *"func"/ { mode = "func" }
  mode == "func" && /^sdc *=/ { gsub(/[]["=,]/, " "); sub(/^ *sdc +/, ""); print; exit }' signoff/cts_lane.toml)
[ -n "$sdc" ] || fail "no func mode constraints in signoff/cts_lane.toml"

# kit cells in every Vt and the register files' typical views
libraries() {
  local tag=FF
  [ "$1" = slow ] && tag=SS
  for vt in LVT RVT SLVT; do
    for set in AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib; do
      echo "$kit/lib/NLDM/asap7sc7p5t_$set"
    done
  done
  for macro in fakeregfile_128x64 fakeregfile_64x64; do echo "$kit/lib/NLDM/$macro.lib"; done
}

# layout's commit
# Every stage's .sum holds the checksums of the sources it was made from and
# of the previous stage's output. The chain is followed from the final stage
# back to synthesis, and the commit is named only if every source matches it.
head=$(git describe --always 2> /dev/null) || fail "no git commit for $root"
odb_sum=$(sha256sum "$odb" | cut -c1-64)
queue=("$build/$stage.sum")
seen=" "
sources=" "
changed=()
stale=()
unchecked=0
while [ ${#queue[@]} -gt 0 ]; do
  sum=${queue[0]}
  queue=("${queue[@]:1}")
  [[ $seen == *" $sum "* ]] && continue
  seen="$seen$sum "
  [ -f "$sum" ] || fail "missing $sum"
  while read -r hash path; do
    if [[ $path == build/* ]]; then
      file=$build/${path##*/}
      if [ -f "$file" ]; then
        [ "$(sha256sum "$file" | cut -c1-64)" = "$hash" ] || stale+=("${path##*/}")
      else
        unchecked=$((unchecked + 1))
      fi
      record=$build/$(basename "${path%.*}").sum
      if [ -f "$record" ]; then
        queue+=("$record")
        [ ! -f "$file" ] || [ "$record" -ot "$file" ] || stale+=("$(basename "$record")")
      fi
    elif [[ $path != /* ]] && [[ $sources != *" $path "* ]]; then
      sources="$sources$path "
      if ! git cat-file -e "HEAD:$path" 2> /dev/null; then
        changed+=("$path")
      elif [ "$(git cat-file blob "HEAD:$path" | sha256sum | cut -c1-64)" != "$hash" ]; then
        changed+=("$path")
      fi
    fi
  done < <(grep -E '^[0-9a-f]{64}  ' "$sum")
done
[ "$build/$stage.sum" -ot "$odb" ] || stale+=("$stage.sum")
sources=$(echo $sources | wc -w)
[ $sources -gt 0 ] || fail "no source checksums in the stage records of $build"
if [ ${#changed[@]} -eq 0 ] && [ ${#stale[@]} -eq 0 ]; then
  origin="commit $head"
  provenance="The commit is the one whose files match all $sources sources that the build's stages recorded with their checksums."
else
  origin="sources that differ from commit $head"
  provenance="The build's stage records differ from commit $head in ${changed[*]:-no source} and are stale for ${stale[*]:-no stage}."
  echo "warning: the layout is not from commit $head: changed ${changed[*]:-none}, stale ${stale[*]:-none}"
fi
[ $unchecked = 0 ] || echo "note: $unchecked stage outputs are not in $build, so their checksums were not compared"

# one timing session per corner, so that no corner sees another's libraries
rm -f "$work"/gray_*.tsv
for corner in slow fast; do
  spef=$build/${stage}_$corner.spef
  libs=$(libraries $corner | tr '\n' ' ')
  for file in $spef $libs $sdc; do
    [ -f "$file" ] || fail "$corner: missing $file"
  done
  log=$work/gray_$corner.log
  GRAY_CORNER=$corner GRAY_POINTERS="${pointers[*]}" GRAY_LIBRARIES="$libs" GRAY_ODB=$odb GRAY_SPEF=$spef \
    GRAY_SDC="$(for file in $sdc; do echo "$root/$file"; done | tr '\n' ' ')" GRAY_TABLE=$work/gray_$corner.tsv \
    timeout "${GRAY_TIMEOUT_S:-900}" "$timer" -no_init -no_splash -threads 1 -exit scripts/gray_report.tcl > "$log" 2>&1
  status=$?
  if [ $status != 0 ]; then
    grep -iE '^(error|\[error)' "$log" | head -5
    fail "$corner: the timing session ended with status $status, see $log"
  fi
  if grep -qE '^\[(ERROR|WARNING)' "$log"; then
    grep -E '^\[(ERROR|WARNING)' "$log" | head -5
    fail "$corner: the timing tool warned, see $log"
  fi
done

# tables and verdict
bits=$(( ${pointers[1]} + ${pointers[3]} ))
for corner in slow fast; do
  [ -f "$work/gray_$corner.tsv" ] || fail "$corner: the timing session wrote no figures"
  rows=$(tail -n +2 "$work/gray_$corner.tsv" | wc -l)
  [ "$rows" = $bits ] || fail "$corner: $rows bits measured, expected $bits"
done

bit_rule="   ========== === ========== ========== ========== ======"
pointer_rule="   ====== ========== ==================== ==== ================ =========== ======"
{
  echo "Written by \`\`scripts/gray_report.sh\`\` from the routed lane \`\`cts_lane\`\` of $origin"
  echo "(\`\`$stage.odb\`\`, SHA-256 $odb_sum) with its own parasitics,"
  echo "at the slow (SS) and the fast (FF) corner."
  for corner in slow fast; do
    echo
    echo ".. table:: $([ $corner = slow ] && echo "Slow corner (SS)" || echo "Fast corner (FF)")"
    echo
    echo "$bit_rule"
    printf '   %-10s %3s %10s %10s %10s %s\n' Pointer Bit "Clock (ps)" "D (ps)" "Delay (ps)" Result
    echo "$bit_rule"
    awk -F '\t' -v limit="$delay_limit" 'NR > 1 {
      printf "   %-10s %3s %10.1f %10.1f %10.1f %s\n", $2, $3, $6, $7, $8, $8 + 0 <= limit + 0 ? "pass" : "FAIL"
    }' "$work/gray_$corner.tsv"
    echo "$bit_rule"
  done
  echo
  echo ".. table:: Pointers"
  echo
  echo "$pointer_rule"
  printf '   %-6s %-10s %-20s %4s %16s %11s %s\n' Corner Pointer Crossing Bits "Worst delay (ps)" "Spread (ps)" Result
  echo "$pointer_rule"
  awk -F '\t' -v delay_limit="$delay_limit" -v spread_limit="$spread_limit" 'FNR > 1 {
    key = $1 " " $2
    if (!(key in count)) {
      order[++keys] = key
      crossing[key] = $4 " to " $5
      worst[key] = $8 + 0; low[key] = $7 + 0; high[key] = $7 + 0
    }
    count[key]++
    if ($8 + 0 > worst[key]) worst[key] = $8 + 0
    if ($7 + 0 < low[key]) low[key] = $7 + 0
    if ($7 + 0 > high[key]) high[key] = $7 + 0
  }
  END {
    for (i = 1; i <= keys; i++) {
      key = order[i]
      split(key, part, " ")
      spread = high[key] - low[key]
      result = worst[key] <= delay_limit + 0 && spread <= spread_limit + 0 ? "pass" : "FAIL"
      printf "   %-6s %-10s %-20s %4d %16.1f %11.1f %s\n", part[1], part[2], crossing[key], count[key], worst[key], spread, result
    }
  }' "$work/gray_slow.tsv" "$work/gray_fast.tsv"
  echo "$pointer_rule"
  echo
  echo "Clock is the late arrival of the launching edge at the pointer register's clock pin and D the"
  echo "late arrival at the first synchronizer stage's D pin, both counted from that edge at the lane's"
  echo "clock port. Delay is D minus Clock. Spread is the largest minus the smallest D arrival of a"
  echo "pointer's bits, the arrival spread of the Bissau-CTS plan (section Clock domain crossings)."
  echo "The limits are $delay_limit ps of delay and $spread_limit ps of spread (Bissau-CTS block"
  echo "implementation specification, section Targets)."
  echo "$provenance"
} > "$output.new" || fail "can't write $output"

rows=$(grep -cE ' (pass|FAIL)$' "$output.new")
misses=$(grep -c ' FAIL$' "$output.new")
[ "$rows" = $((2 * bits + 4)) ] || fail "the tables hold $rows rows"
if [ "$misses" = 0 ]; then
  verdict="pass"
  printf '\nVerdict: pass, all %d rows are within their limits.\n' "$rows" >> "$output.new"
else
  verdict="FAIL: $misses of $rows rows miss their limit"
  printf '\nVerdict: FAIL, %d of %d rows miss their limit.\n' "$misses" "$rows" >> "$output.new"
fi
mv -f "$output.new" "$output"
cat "$output"
echo

awk '/^\.\. table::/ { table = substr($0, 12) } / FAIL$/ { sub(/^ +/, ""); print "FAIL: " table ": " $0 }' "$output"
echo "gray pointers $verdict"
[ "$misses" = 0 ] || exit 1
