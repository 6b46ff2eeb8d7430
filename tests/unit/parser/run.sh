#!/bin/sh
# Build and run the parser unit testbench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/parser"
mkdir -p "$build"

echo "building parser_tb in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module parser_tb \
    -Mdir "$build/obj" \
    "$root/rtl/tsmon_pkg.sv" \
    "$root/rtl/sync_align.sv" \
    "$root/rtl/pid_filter.sv" \
    "$root/rtl/ticks_300.sv" \
    "$root/rtl/ts_parser.sv" \
    "$root/rtl/sram_2clk_128x64.sv" \
    "$root/macros/fakeregfile_128x64.v" \
    "$root/rtl/staging.sv" \
    "$root/rtl/capture.sv" \
    "$root/rtl/axis_out.sv" \
    "$root/tests/unit/parser/parser_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "build failed"
  exit 1
fi

echo "running parser_tb"
"$build/obj/Vparser_tb" | tee "$build/run.log"
if grep -q "^BENCH FAIL" "$build/run.log" || ! grep -q "^BENCH PASS" "$build/run.log"; then
  echo "parser_tb failed"
  exit 1
fi
echo "parser_tb passed"
