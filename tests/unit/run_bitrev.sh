#!/usr/bin/env bash
# SIM, where set, is the simulator command (it takes -f and --top).
# Verilator runs otherwise. BITREV_RTL, CLOCK_GATE_RTL and TP_RAM_128_RTL
# replace rtl/cts_bitrev_buffer.sv, rtl/cts_clock_gate.sv and
# rtl/cts_tp_ram_128x64.sv. SEED (default 1) sets the irregular run's
# schedule, and GRADE (mission or fast) the clock period.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/bitrev}
bitrev=${BITREV_RTL:-$root/rtl/cts_bitrev_buffer.sv}
clock_gate=${CLOCK_GATE_RTL:-$root/rtl/cts_clock_gate.sv}
tp_ram_128=${TP_RAM_128_RTL:-$root/rtl/cts_tp_ram_128x64.sv}
. "$root/tests/unit/grade.sh"
period_ns=$(grade_period cts_lane)
mkdir -p "$build"

{
  echo "--timescale 1ns/1ps"
  echo "$root/rtl/cts_pkg.sv"
  echo "$clock_gate"
  echo "$tp_ram_128"
  echo "$bitrev"
  echo "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  echo "$root/tb/models/fakeregfile_128x64.v"
  echo "$root/tests/unit/bitrev_tb.sv"
} > "$build/files.f"

# regular schedule, then one with random read delays
cd "$build"
if [ -n "${SIM:-}" ]; then
  $SIM -f files.f --top bitrev_tb +period_ns="$period_ns" "$@"
  $SIM -f files.f --top bitrev_tb +period_ns="$period_ns" +irregular +seed="${SEED:-1}" "$@"
else
  verilator --binary --timing -Wno-LATCH -Wno-ZERODLY -j "${THREADS:-2}" -Mdir obj_dir -f files.f --top bitrev_tb
  obj_dir/Vbitrev_tb +period_ns="$period_ns" "$@"
  obj_dir/Vbitrev_tb +period_ns="$period_ns" +irregular +seed="${SEED:-1}" "$@"
fi
