#!/bin/sh
# Build and run the event queue testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/regs/events_tb}
pkg=${PKG:-$root/rtl/tsmon_pkg.sv}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

echo "events: building in $build"
verilator --binary --timing -j 4 --timescale 1ns/100fs --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module events_tb --Mdir "$build" -o events_tb \
  "$pkg" "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$rtl/event_queue.sv" \
  "$root/tests/unit/events/events_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

echo "events: running"
"$build/events_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
