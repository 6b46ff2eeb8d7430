#!/bin/bash
# Build and run the lane front end testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lanes}
mkdir -p "$build"

echo "building in $build"
verilator --binary --timing -j 4 --timescale 1ps/1fs -Wno-ZERODLY \
  --top-module lanes_tb \
  --Mdir "$build/obj" \
  -o lanes_tb \
  "$root/rtl/tsmon_pkg.sv" \
  "$root/rtl/sync_2ff.sv" \
  "$root/rtl/gray_sync.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/macros/fakeregfile_64x64.v" \
  "$root/rtl/sram_2clk_64x64.sv" \
  "$root/rtl/timebase.sv" \
  "$root/rtl/lane_rx.sv" \
  "$root/rtl/elastic_buffer.sv" \
  "$root/rtl/deskew.sv" \
  "$root/tests/unit/lanes/lanes_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "running"
"$build/obj/lanes_tb" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed" "$build/run.log"
