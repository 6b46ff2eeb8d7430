#!/bin/sh
# Build and run the parser and capture unit testbenches

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/parser}
# RTL_DIR points the benches at a modified copy of rtl/, for example a mutant
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

echo "building parser_tb in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module parser_tb \
    -Mdir "$build/obj" \
    "$rtl/tsmon_pkg.sv" \
    "$rtl/sync_align.sv" \
    "$rtl/pid_filter.sv" \
    "$rtl/ticks_300.sv" \
    "$rtl/ts_parser.sv" \
    "$rtl/sram_2clk_128x64.sv" \
    "$root/macros/fakeregfile_128x64.v" \
    "$rtl/staging.sv" \
    "$rtl/capture.sv" \
    "$rtl/axis_out.sv" \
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

echo "building capture_tb in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module capture_tb \
    -Mdir "$build/capture_obj" \
    "$rtl/tsmon_pkg.sv" \
    "$rtl/sram_2clk_128x64.sv" \
    "$root/macros/fakeregfile_128x64.v" \
    "$rtl/staging.sv" \
    "$rtl/capture.sv" \
    "$root/tests/unit/parser/capture_tb.sv" > "$build/capture_build.log" 2>&1; then
  cat "$build/capture_build.log"
  echo "build failed"
  exit 1
fi

echo "running capture_tb"
"$build/capture_obj/Vcapture_tb" | tee "$build/capture_run.log"
if grep -q "^BENCH FAIL" "$build/capture_run.log" || ! grep -q "^BENCH PASS" "$build/capture_run.log"; then
  echo "capture_tb failed"
  exit 1
fi
echo "capture_tb passed"

# prove the descriptor lead and spacing that the engine's no_hold proof assumes
echo "proving descriptor_lead"
cd "$root/tests/unit/parser"
if ! sby -f -d "$build/descriptor_lead" descriptor_lead.sby > "$build/descriptor_lead.log" 2>&1; then
  tail -20 "$build/descriptor_lead.log"
  echo "PROOF FAIL descriptor_lead"
  exit 1
fi
if ! grep -q "DONE (PASS" "$build/descriptor_lead.log"; then
  tail -20 "$build/descriptor_lead.log"
  echo "PROOF FAIL descriptor_lead"
  exit 1
fi
echo "PROOF PASS descriptor_lead"
