#!/usr/bin/env bash
# SIM, where set, is the simulator command (it takes -f and --top).
# Verilator runs otherwise. BITREV_RTL replaces rtl/cts_bitrev_buffer.sv.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/bitrev}
bitrev=${BITREV_RTL:-$root/rtl/cts_bitrev_buffer.sv}
mkdir -p "$build"

{
  echo "$root/rtl/cts_pkg.sv"
  echo "$root/rtl/cts_clock_gate.sv"
  echo "$root/rtl/cts_tp_ram_128x64.sv"
  echo "$bitrev"
  echo "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  echo "$root/tb/models/fakeregfile_128x64.v"
  echo "$root/tests/unit/bitrev_tb.sv"
} > "$build/files.f"

cd "$build"
if [ -n "${SIM:-}" ]; then
  $SIM -f files.f --top bitrev_tb "$@"
else
  verilator --binary --timing -Wno-LATCH -j "${THREADS:-2}" -Mdir obj_dir -f files.f --top bitrev_tb
  obj_dir/Vbitrev_tb "$@"
fi
