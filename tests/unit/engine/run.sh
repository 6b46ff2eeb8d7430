#!/bin/sh
# Build and run the context engine unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${ENGINE_BUILD:-$root/build/engine}"
mkdir -p "$build"
cd "$root"

echo "building engine_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module engine_tb -Mdir "$build/obj" -o engine_tb \
  rtl/tsmon_pkg.sv \
  macros/fakeram_256x128.v macros/fakeram_256x64.v macros/fakeram_32x46.v \
  rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/sram_32x46.sv \
  rtl/rate_multiply.sv rtl/program_table.sv rtl/context_engine.sv \
  tests/unit/engine/engine_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "running engine_tb"
"$build/obj/engine_tb" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
