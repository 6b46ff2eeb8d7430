#!/bin/sh
# Build and run the register ring and file testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/regs/regs_tb}
pkg=${PKG:-$root/rtl/tsmon_pkg.sv}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

echo "regs: building in $build"
verilator --binary --timing -j 4 --timescale 1ns/100fs --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module regs_tb --Mdir "$build" -o regs_tb \
  "$pkg" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" \
  "$rtl/reg_ring.sv" "$rtl/reg_file.sv" "$root/tests/unit/regs/regs_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

echo "regs: running"
"$build/regs_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
