#!/usr/bin/env bash
# Unit tests of the top level, run with lane stand-ins. The simulator command
# comes from SIM (it is given -f and --top), and Verilator is used where
# it is unset. Arguments name benches to run, all of them by default. GRADE
# (mission or fast) sets the clock periods.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top}
. "$root/tests/unit/grade.sh"
period_ns=$(grade_period bissau_cts) || exit 2
mkdir -p "$build"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(top_axi_tb top_integrator_tb top_registers_tb top_stream_tb)
fi

common() {
  echo "--timescale 1ns/1ps"
  echo "-I$root/tests/unit"
  echo "$root/rtl/cts_pkg.sv"
  echo "$root/rtl/cts_clock_gate.sv"
  echo "$root/rtl/cts_sp_ram_256x64.sv"
  echo "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  echo "$root/tb/models/INVx1_ASAP7_75t_R.v"
  echo "$root/tb/models/AO22x2_ASAP7_75t_R.v"
  echo "$root/tb/models/fakeram_256x64.v"
}

top_files() {
  for unit in cts_clock_mux cts_reset_sync cts_clock_control cts_axi_slave cts_registers cts_tables \
    cts_broadcast cts_broadcast_stage cts_sysref_capture cts_sysref cts_sequencer_flags \
    cts_integrator cts_readout cts_stream_buffer cts_passthrough_stage bissau_cts; do
    echo "$root/rtl/$unit.sv"
  done
  echo "$root/tests/unit/cts_lane_stub.sv"
}

failures=0
for bench in "${benches[@]}"; do
  {
    common
    case $bench in
      top_axi_tb) echo "$root/rtl/cts_axi_slave.sv" ;;
      top_integrator_tb) echo "$root/rtl/cts_integrator.sv" ;;
      *) top_files ;;
    esac
    echo "$root/tests/unit/$bench.sv"
  } > "$build/$bench.f"

  echo "== $bench"
  if [ -n "${SIM:-}" ]; then
    (cd "$build" && $SIM -f "$bench.f" --top "$bench" +period_ns="$period_ns")
  else
    (cd "$build" && verilator --binary --timing -Wno-LATCH -Wno-ZERODLY -j "${THREADS:-2}" -Mdir "obj_$bench" -f "$bench.f" --top "$bench" > "$bench.build.log" 2>&1 \
      && "obj_$bench/V$bench" +period_ns="$period_ns") || { [ -f "$build/obj_$bench/V$bench" ] || tail -20 "$build/$bench.build.log"; false; }
  fi
  status=$?
  if [ $status -ne 0 ]; then
    echo "$bench FAILED"
    failures=$((failures + 1))
  fi
done

echo "top units: ${#benches[@]} run, $failures failed"
[ $failures -eq 0 ]
