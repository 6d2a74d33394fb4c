#!/usr/bin/env bash
# Link unit test. The simulator command comes from SIM (it is given -f
# and --top), and Verilator is used where it is unset. Extra arguments go to
# the simulation, for example +seed=7. GRADE (mission or fast) sets the clock
# periods.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/link}
. "$root/tests/unit/grade.sh"
period_ns=$(grade_period cts_lane)
mkdir -p "$build"

{
  echo "--timescale 1ps/1fs"
  echo "$root/rtl/cts_pkg.sv"
  echo "$root/rtl/cts_sync.sv"
  echo "$root/rtl/cts_reset_sync.sv"
  echo "$root/rtl/cts_pulse_sync.sv"
  ls "$root"/rtl/cts_rx_*.sv
  echo "$root/rtl/cts_elastic_buffer.sv"
  echo "$root/rtl/cts_lane_link.sv"
  echo "$root/tests/unit/link_coding_pkg.sv"
  echo "$root/tests/unit/link_tx_model.sv"
  echo "$root/tests/unit/link_tb.sv"
} > "$build/files.f"

cd "$build"
if [ -n "${SIM:-}" ]; then
  $SIM -f files.f --top link_tb +period_ns="$period_ns" "$@"
else
  verilator --binary --timing -Wno-ZERODLY -j "${THREADS:-2}" -Mdir obj_dir -f files.f --top link_tb
  obj_dir/Vlink_tb +period_ns="$period_ns" "$@"
fi
