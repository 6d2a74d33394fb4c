#!/usr/bin/env bash
# SIM, THREADS and GRADE pass through to the run scripts. Mutated copies of
# the RTL are written under BUILD_DIR, never into rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/mutants}
rtl=$root/rtl
. "$root/tests/unit/grade.sh"
period_ns=$(grade_period cts_lane)
echo "GRADE $GRADE, core period $period_ns ns"
mkdir -p "$build"

problems=0
caught=0
mutants=0
started=$(date +%s)

# apply one sed expression to a copy, which must change exactly one line
edit() {
  local file=$1
  local expression=$2
  local changed
  sed -e "$expression" "$file" > "$file.new"
  changed=$(diff "$file" "$file.new" | grep -c '^<' || true)
  if [ "$changed" != 1 ]; then
    echo "edit '$expression' changes $changed lines of $file, not one"
    return 1
  fi
  mv "$file.new" "$file"
}

# run_bench FOLDER SCRIPT [VARIABLE=FILE ...], leaving status and seconds
run_bench() {
  local folder=$1
  local script=$2
  local begin
  shift 2
  mkdir -p "$folder"
  begin=$(date +%s)
  status=0
  env "$@" BUILD_DIR="$folder/sim" timeout 1200 "$root/tests/unit/$script" > "$folder/run.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - begin ))
}

summary_of() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1/run.log" | tail -n 1 || true
}

# judge NUMBER FOLDER PATTERN: the mutant is caught when its bench fails a
# check that matches PATTERN, the checks of the mutated instance
judge() {
  local number=$1
  local folder=$2
  local pattern=$3
  local summary
  local own
  local other
  mutants=$(( mutants + 1 ))
  summary=$(summary_of "$folder")
  if [ -z "$summary" ]; then
    echo "mutant #$number: bench did not build or run (exit $status, $seconds s); see $folder/run.log"
    problems=$(( problems + 1 ))
    return
  fi
  own=$(grep -cE "^FAIL: ($pattern)" "$folder/run.log" || true)
  other=$(grep '^FAIL: ' "$folder/run.log" | grep -cvE "^FAIL: ($pattern)" || true)
  if [ "$status" != 0 ] && [ "$own" -gt 0 ]; then
    echo "mutant #$number caught ($summary, $seconds s), by:"
    grep -E "^FAIL: ($pattern)" "$folder/run.log" | sed 's/^FAIL: /  /'
    if [ "$other" -gt 0 ]; then
      echo "  and $other checks of other instances"
    fi
    caught=$(( caught + 1 ))
  else
    echo "mutant #$number SURVIVED ($summary, exit $status, $seconds s); see $folder/run.log"
    problems=$(( problems + 1 ))
  fi
}

# unmutated benches
for bench in delay_ram bitrev; do
  run_bench "$build/unmutated_$bench" "run_$bench.sh"
  summary=$(summary_of "$build/unmutated_$bench")
  if [ "$status" = 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]; then
    echo "unmutated $bench bench: $summary, $seconds s"
  else
    echo "unmutated $bench bench FAILED (exit $status, ${summary:-no summary}, $seconds s); see $build/unmutated_$bench/run.log"
    problems=$(( problems + 1 ))
  fi
done

# #2, rtl/cts_bitrev_buffer.sv:118: read_due stuck at 1 in the read enable
# of macro 1 alone
folder=$build/mutant_2
mkdir -p "$folder"
cp "$rtl/cts_bitrev_buffer.sv" "$folder/cts_bitrev_buffer.sv"
if edit "$folder/cts_bitrev_buffer.sv" 's/\(\.rd_en *\)(read_due /\1((read_due || macro == 1) /'; then
  run_bench "$folder" run_bitrev.sh BITREV_RTL="$folder/cts_bitrev_buffer.sv"
  judge 2 "$folder" 'read clocks|ren_in'
else
  mutants=$(( mutants + 1 ))
  problems=$(( problems + 1 ))
fi

# #23, rtl/cts_clock_gate.sv:8: SE of the write-port gate of the 256-sample
# line stuck at 1. A parameter of the gate's copy applies the change, and
# only the write gate of the 128-word RAM sets it; in this bench that RAM
# serves the 256-sample line alone.
folder=$build/mutant_23
mkdir -p "$folder"
cp "$rtl/cts_clock_gate.sv" "$folder/cts_clock_gate.sv"
cp "$rtl/cts_tp_ram_128x64.sv" "$folder/cts_tp_ram_128x64.sv"
if edit "$folder/cts_clock_gate.sv" 's/^module cts_clock_gate (/module cts_clock_gate #(parameter bit SE_STUCK_HIGH = 0) (/' &&
   edit "$folder/cts_clock_gate.sv" 's/\(\.SE *\)(test_enable)/\1(test_enable || SE_STUCK_HIGH)/' &&
   edit "$folder/cts_tp_ram_128x64.sv" 's/cts_clock_gate u_wr_gate (/cts_clock_gate #(.SE_STUCK_HIGH(1)) u_wr_gate (/'; then
  run_bench "$folder" run_delay_ram.sh CLOCK_GATE_RTL="$folder/cts_clock_gate.sv" \
    TP_RAM_128_RTL="$folder/cts_tp_ram_128x64.sv"
  judge 23 "$folder" '256-sample line'
else
  mutants=$(( mutants + 1 ))
  problems=$(( problems + 1 ))
fi

# #29, rtl/cts_tp_ram_64x64.sv:31: wen_in of the 128-sample line's macro
# stuck at 1, its write clock still gated by the real enable. The 64-sample
# line shares the module, so the delay line's copy sets the parameter only
# where DEPTH is 128.
folder=$build/mutant_29
mkdir -p "$folder"
cp "$rtl/cts_tp_ram_64x64.sv" "$folder/cts_tp_ram_64x64.sv"
cp "$rtl/cts_fft_delay_ram.sv" "$folder/cts_fft_delay_ram.sv"
if edit "$folder/cts_tp_ram_64x64.sv" 's/^module cts_tp_ram_64x64 (/module cts_tp_ram_64x64 #(parameter bit WEN_STUCK_HIGH = 0) (/' &&
   edit "$folder/cts_tp_ram_64x64.sv" 's/\(\.wen_in *\)(wr_en)/\1(wr_en || WEN_STUCK_HIGH)/' &&
   edit "$folder/cts_fft_delay_ram.sv" 's/cts_tp_ram_64x64 u_ram (/cts_tp_ram_64x64 #(.WEN_STUCK_HIGH(DEPTH == 128)) u_ram (/'; then
  run_bench "$folder" run_delay_ram.sh TP_RAM_64_RTL="$folder/cts_tp_ram_64x64.sv" \
    DELAY_RAM_RTL="$folder/cts_fft_delay_ram.sv"
  judge 29 "$folder" '128-sample line'
else
  mutants=$(( mutants + 1 ))
  problems=$(( problems + 1 ))
fi

echo "$caught of $mutants mutants caught, $problems problems, $(( $(date +%s) - started )) s"
if [ "$problems" != 0 ]; then
  exit 1
fi
