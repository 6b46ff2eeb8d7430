#!/bin/bash
# Four-state reset check in Icarus Verilog
set -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/reset}
rtl=${RTL_DIR:-$root/rtl}
limit=${TIME_LIMIT:-1800}
mkdir -p "$build"

# check the tools
for tool in iverilog vvp timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_x: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# take the file order from design.json, package first
files=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || exit 1
sources=()
for file in $files; do
  sources+=("$rtl/${file#rtl/}")
done

# build
echo "reset_x: building from $rtl in $build"
if ! iverilog -g2012 -o "$build/reset_x_tb.vvp" -s reset_x_tb \
    "${sources[@]}" "$root"/macros/*.v "$root/tests/reset/reset_x_tb.sv" > "$build/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/build.log" | tail -20
  echo "reset_x: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run
echo "reset_x: running"
start=$(date +%s)
timeout "$limit" vvp -n "$build/reset_x_tb.vvp" | tee "$build/run.log"
status=$?
echo "reset_x: simulation took $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "reset_x: vvp ended with status $status"
  echo "0 passed, 1 failed"
  exit 1
fi
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -1)
if ! echo "$summary" | grep -q "^[0-9]* passed, [0-9]* failed$"; then
  echo "reset_x: the simulation did not finish"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
echo "$summary" | grep -q " 0 failed$"
