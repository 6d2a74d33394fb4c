#!/usr/bin/env bash
# SIM, where set, is the simulator command (it takes -f, --top and -G).
# Verilator runs otherwise. GRADE (mission or fast) sets the clock period.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/fft}
width=${FFT_WIDTH:-$(sed -n 's/.*localparam int FFT_WIDTH = \([0-9]*\);.*/\1/p' "$root/rtl/cts_pkg.sv")}
. "$root/tests/unit/grade.sh"
period_ns=$(grade_period cts_lane)
mkdir -p "$build"

python3 "$root/tests/unit/gen_fft_vectors.py" --out "$build" --width "$width"

{
  echo "--timescale 1ns/1ps"
  echo "$root/rtl/cts_pkg.sv"
  echo "$root/rtl/cts_clock_gate.sv"
  echo "$root/rtl/cts_tp_ram_128x64.sv"
  echo "$root/rtl/cts_tp_ram_64x64.sv"
  ls "$root"/rtl/cts_fft*.sv
  echo "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  echo "$root/tb/models/fakeregfile_128x64.v"
  echo "$root/tb/models/fakeregfile_64x64.v"
  echo "$root/tests/unit/fft_tb.sv"
} > "$build/files.f"

cd "$build"
if [ -n "${SIM:-}" ]; then
  $SIM -f files.f --top fft_tb -GWIDTH="$width" +period_ns="$period_ns"
else
  verilator --binary --timing -Wno-LATCH -Wno-ZERODLY -j "${THREADS:-2}" -Mdir obj_dir -f files.f --top fft_tb -GWIDTH="$width"
  obj_dir/Vfft_tb +period_ns="$period_ns"
fi
