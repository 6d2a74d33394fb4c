#!/usr/bin/env bash
# SIM, where set, is the simulator command (it takes -f and --top).
# Verilator runs otherwise. DELAY_RAM_RTL replaces rtl/cts_fft_delay_ram.sv.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/delay_ram}
delay_ram=${DELAY_RAM_RTL:-$root/rtl/cts_fft_delay_ram.sv}
mkdir -p "$build"

{
  echo "$root/rtl/cts_pkg.sv"
  echo "$root/rtl/cts_clock_gate.sv"
  echo "$root/rtl/cts_tp_ram_128x64.sv"
  echo "$root/rtl/cts_tp_ram_64x64.sv"
  echo "$delay_ram"
  echo "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  echo "$root/tb/models/fakeregfile_128x64.v"
  echo "$root/tb/models/fakeregfile_64x64.v"
  echo "$root/tests/unit/delay_ram_tb.sv"
} > "$build/files.f"

cd "$build"
if [ -n "${SIM:-}" ]; then
  $SIM -f files.f --top delay_ram_tb "$@"
else
  verilator --binary --timing -Wno-LATCH -j "${THREADS:-2}" -Mdir obj_dir -f files.f --top delay_ram_tb
  obj_dir/Vdelay_ram_tb "$@"
fi
