#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/datapath}
blocks=${BLOCKS:-40}
. "$root/tests/unit/grade.sh"
period_ns=$(grade_period cts_lane)
mkdir -p "$build"

# vectors
cp "$root/tests/cases/chirp.hex" "$root/tests/cases/spectrum.hex" "$build/"
python3 "$root/tests/unit/gen_datapath_vectors.py" --out "$build" --blocks "$blocks"

# sources
{
  echo "--timescale 1ns/1ps"
  echo "$root/rtl/cts_pkg.sv"
  ls "$root"/tb/models/*.v
  echo "$root/rtl/cts_clock_gate.sv"
  echo "$root/rtl/cts_tp_ram_128x64.sv"
  echo "$root/rtl/cts_tp_ram_64x64.sv"
  ls "$root"/rtl/cts_fft*.sv
  echo "$root/rtl/cts_lane_control.sv"
  echo "$root/rtl/cts_overlap_buffer.sv"
  echo "$root/rtl/cts_premultiplier.sv"
  echo "$root/rtl/cts_spectrum_multiplier.sv"
  echo "$root/rtl/cts_bitrev_buffer.sv"
  echo "$root/rtl/cts_power_detector.sv"
  echo "$root/rtl/cts_lane_datapath.sv"
  echo "$root/tests/unit/datapath_tb.sv"
} > "$build/files.f"

# SIM is the simulator command from the tool settings, taking -f, --top and
# plusargs. Without it the testbench runs in Verilator. GRADE (mission or fast)
# sets the clock period.
if [ -n "${SIM:-}" ]; then
  $SIM -f "$build/files.f" --top datapath_tb "+vectors=$build" "+blocks=$blocks" "+period_ns=$period_ns"
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module datapath_tb \
    -j 2 --threads 1 -Mdir "$build/verilator" -o datapath_tb -f "$build/files.f" > "$build/verilator.log" 2>&1 ||
    { tail -40 "$build/verilator.log"; exit 1; }
  "$build/verilator/datapath_tb" "+vectors=$build" "+blocks=$blocks" "+period_ns=$period_ns"
fi
