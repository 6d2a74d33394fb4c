#!/usr/bin/env bash
# SIM, where set, is the simulator command (it takes -f and --top).
# Verilator runs otherwise. DELAY_RAM_RTL, CLOCK_GATE_RTL, TP_RAM_128_RTL and
# TP_RAM_64_RTL replace rtl/cts_fft_delay_ram.sv, rtl/cts_clock_gate.sv,
# rtl/cts_tp_ram_128x64.sv and rtl/cts_tp_ram_64x64.sv. GRADE (mission or
# fast) sets the clock period.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/delay_ram}
delay_ram=${DELAY_RAM_RTL:-$root/rtl/cts_fft_delay_ram.sv}
clock_gate=${CLOCK_GATE_RTL:-$root/rtl/cts_clock_gate.sv}
tp_ram_128=${TP_RAM_128_RTL:-$root/rtl/cts_tp_ram_128x64.sv}
tp_ram_64=${TP_RAM_64_RTL:-$root/rtl/cts_tp_ram_64x64.sv}
. "$root/tests/unit/grade.sh"
period_ns=$(grade_period cts_lane)
mkdir -p "$build"

{
  echo "--timescale 1ns/1ps"
  echo "$root/rtl/cts_pkg.sv"
  echo "$clock_gate"
  echo "$tp_ram_128"
  echo "$tp_ram_64"
  echo "$delay_ram"
  echo "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  echo "$root/tb/models/fakeregfile_128x64.v"
  echo "$root/tb/models/fakeregfile_64x64.v"
  echo "$root/tests/unit/delay_ram_tb.sv"
} > "$build/files.f"

cd "$build"
if [ -n "${SIM:-}" ]; then
  $SIM -f files.f --top delay_ram_tb +period_ns="$period_ns" "$@"
else
  verilator --binary --timing -Wno-LATCH -Wno-ZERODLY -j "${THREADS:-2}" -Mdir obj_dir -f files.f --top delay_ram_tb
  obj_dir/Vdelay_ram_tb +period_ns="$period_ns" "$@"
fi
