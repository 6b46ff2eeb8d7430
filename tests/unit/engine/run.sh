#!/bin/sh
# Build and run the context engine unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build="${ENGINE_BUILD:-$root/build/engine}"
mkdir -p "$build"
build=$(cd "$build" && pwd)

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

# prove that a sweep never issues beside a bank operation in C9, and that two operations
# without a reserved queue entry never issue in consecutive cycles
echo "proving sweep_issue"
cd "$root/tests/unit/engine"
sby -f -d "$build/sweep_issue" sweep_issue.sby > "$build/sweep_issue.log" 2>&1 || { tail -20 "$build/sweep_issue.log"; echo "PROOF FAIL sweep_issue"; exit 1; }
grep -q "DONE (PASS" "$build/sweep_issue.log" || { tail -20 "$build/sweep_issue.log"; echo "PROOF FAIL sweep_issue"; exit 1; }
echo "PROOF PASS sweep_issue"

# prove that a packet is held only for one cycle after a gap while the parser keeps its
# lead and spacing
echo "proving no_hold"
sby -f -d "$build/no_hold" no_hold.sby > "$build/no_hold.log" 2>&1 || { tail -20 "$build/no_hold.log"; echo "PROOF FAIL no_hold"; exit 1; }
grep -q "DONE (PASS" "$build/no_hold.log" || { tail -20 "$build/no_hold.log"; echo "PROOF FAIL no_hold"; exit 1; }
echo "PROOF PASS no_hold"
