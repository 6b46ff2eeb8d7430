#!/bin/bash
# Lane-skew runs of the top-level testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/skew}
runs=${RUNS:-"skew_0 skew_32"}
mkdir -p "$build"
cd "$root"

# build the bench on the RTL
echo "building in $build"
files="rtl/tsmon_pkg.sv $(ls rtl/*.sv | grep -v tsmon_pkg.sv) $(ls macros/*.v)"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --top-module tsmon_tb --Mdir "$build/obj" -o tsmon_tb \
  $files tb/link_tx.sv tb/ring_master.sv tb/axis_sink.sv tb/tsmon_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# run each, from the case files in tests/cases
failed=0
for run in $runs; do
  echo "running $run"
  "$build/obj/tsmon_tb" +test=$run +period_ns=0.8888 > "$build/$run.log" 2>&1 || true
  grep -E "^PROGRESS .*lane stamps|^RESULT" "$build/$run.log" || true
  if grep -q "^BENCH PASS" "$build/$run.log"; then
    echo "PASS $run"
  else
    echo "FAIL $run"
    failed=1
  fi
done
exit $failed
