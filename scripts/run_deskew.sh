#!/usr/bin/env bash
# Deskew simulation: 20 core and link resets with random lane skew and clock
# phases. The simulator command comes from SIM (it is given -f, --top and
# plusargs), and Verilator is used where it is unset. Extra arguments go to
# the simulation, for example +seed=7 or +trials=40.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/deskew}
mkdir -p "$build"

{
  echo "--timescale 1ns/1ps"
  ls "$root"/tb/models/*.v
  python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' \
    "$root" "${DESIGN:-$root/designs/bissau_cts.json}"
  for file in cts_tb_pkg clock_source axi_master jesd_transmitter deskew_tb; do
    echo "$root/tb/$file.sv"
  done
} > "$build/files.f"

cd "$root"
if [ -n "${SIM:-}" ]; then
  $SIM -f "$build/files.f" --top deskew_tb "$@" | tee "$build/deskew.log"
else
  verilator --binary --timing -Wno-fatal -j "${THREADS:-2}" -Mdir "$build/obj_dir" -f "$build/files.f" --top deskew_tb > "$build/build.log" 2>&1
  "$build/obj_dir/Vdeskew_tb" "$@" | tee "$build/deskew.log"
fi
grep -q "^BENCH PASS" "$build/deskew.log"
