#!/bin/bash
# Build and run the lane front end testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lanes}
# RTL_DIR points the bench at a modified copy of rtl/, for example a mutant
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

echo "building in $build from $rtl"
verilator --binary --timing -j 4 --timescale 1ps/1fs -Wno-ZERODLY \
  --top-module lanes_tb \
  --Mdir "$build/obj" \
  -o lanes_tb \
  "$rtl/tsmon_pkg.sv" \
  "$rtl/sync_2ff.sv" \
  "$rtl/gray_sync.sv" \
  "$rtl/reset_sync.sv" \
  "$root/macros/fakeregfile_64x64.v" \
  "$rtl/sram_2clk_64x64.sv" \
  "$rtl/timebase.sv" \
  "$rtl/lane_rx.sv" \
  "$rtl/elastic_buffer.sv" \
  "$rtl/deskew.sv" \
  "$root/tests/unit/lanes/lanes_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "running"
"$build/obj/lanes_tb" | tee "$build/run.log"
grep -q "^[0-9]* passed, [0-9]* failed" "$build/run.log" || { echo "FAIL no summary line"; exit 1; }

# compare the failed checks with the listed misses
listed=$(grep -v "^#" "$root/tests/unit/lanes/misses.txt" | cut -f1 || true)
failures=$(sed -n "s/^FAIL //p" "$build/run.log")
status=0
while read -r name; do
  if [ -n "$name" ] && ! grep -qxF "$name" <<< "$listed"; then
    echo "unlisted failure: $name"
    status=1
  fi
done <<< "$failures"
while read -r name; do
  if [ -z "$name" ]; then
    continue
  elif grep -qxF "$name" <<< "$failures"; then
    echo "listed miss: $name"
  else
    echo "listed miss passes now, remove its row: $name"
    status=1
  fi
done <<< "$listed"
exit $status
