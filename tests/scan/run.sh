#!/bin/bash
# Scan shift simulation on the gate-level netlist
set -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan/sim}
netlist=${NETLIST:-$root/build/flow/final.v}
chain_list=${CHAIN_LIST:-$(dirname "$netlist")/reports/scan_chains.txt}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"

fail() {
  echo "scan_shift: $1"
  echo "0 passed, 8 failed"
  exit 1
}

# check the tools and inputs
for tool in verilator yosys sha256sum timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$lib_dir" ] || fail "$lib_dir does not exist"
[ -f "$netlist" ] || fail "netlist $netlist does not exist"
[ -f "$chain_list" ] || fail "chain list $chain_list does not exist"

# take lengths and inversions from the chain list
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain=$chain '$1 == chain' "$chain_list" | wc -l)
  inversions=$(awk -v chain=$chain '$1 == chain && $4 == "QN"' "$chain_list" | wc -l)
  [ "$length" -gt 0 ] || fail "chain $chain is not in $chain_list"
  plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
  echo "scan_shift: chain $chain has $length flops, $inversions with an inverting output"
done

# build cell models from the kit's Liberty functions
echo "scan_shift: reading cell functions from $lib_dir"
read_libs=""
for vt in L R SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for lib in "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*; do
      read_libs+="read_liberty -ignore_miss_func $lib; "
    done
  done
done
yosys -q -p "$read_libs write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || fail "yosys could not read the Liberty, see $build/cells.log"

# add the cells that Liberty gives no function for
# The clock gates are written here because their Liberty describes a state table, which yosys
# leaves out, and the tap and filler cells have no logic.
: > "$build/other_cells.v"
for cell in $(grep -oE '\b[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)\b' "$netlist" | sort -u); do
  if grep -q "^module $cell(" "$build/cells.v"; then
    continue
  fi
  case $cell in
    ICG*)
      cat >> "$build/other_cells.v" << EOF
module $cell (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
      ;;
    TAPCELL*|FILLER*|DECAP*)
      printf 'module %s ();\nendmodule\n' "$cell" >> "$build/other_cells.v"
      ;;
    *)
      fail "no model for $cell"
      ;;
  esac
  echo "scan_shift: $cell modelled in the bench"
done

# Build a bench with one set of SRAM models, unless netlist, models and bench are unchanged.
# Optimizing the generated code takes far longer than the simulation saves, so it is built at -O0.
build_bench() {
  local dir=$build/$1
  shift
  local sources=("$build/cells.v" "$build/other_cells.v" "$@" "$netlist" "$root/tests/scan/scan_shift_tb.sv")
  local stamp
  stamp=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
  if [ -x "$dir/scan_shift" ] && [ "$(cat "$dir/stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "scan_shift: sources of $(basename "$dir") unchanged, using the previous build"
    return
  fi
  echo "scan_shift: building $netlist into $(basename "$dir")"
  rm -rf "$dir"
  local start
  start=$(date +%s)
  verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module scan_shift_tb -Mdir "$dir" -o scan_shift "${sources[@]}" > "$dir.log" 2>&1 \
    || { grep -E "%Error" "$dir.log" | head -20; fail "build failed, see $dir.log"; }
  echo "$stamp" > "$dir/stamp"
  echo "scan_shift: build took $(( $(date +%s) - start )) s"
}

# Run one bench from two random states, seeds 1 and 2, at once, and note a failed seed.
shift_runs() {
  local label=$1 dir=$build/$2
  shift 2
  local seed status summary
  local pids=()
  local start
  start=$(date +%s)
  for seed in 1 2; do
    timeout "$limit" "$dir/scan_shift" "${plusargs[@]}" "$@" +verilator+seed+$seed +verilator+rand+reset+2 \
      > "$build/${label}_$seed.log" 2>&1 &
    pids[$seed]=$!
  done
  for seed in 1 2; do
    wait ${pids[$seed]}
    status=$?
    sed "s/^/$label seed $seed: /" "$build/${label}_$seed.log"
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/${label}_$seed.log" | tail -1)
    if [ $status -ne 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q " 0 failed$"; then
      echo "scan_shift: $label seed $seed failed with status $status"
      failed=1
    fi
  done
  echo "scan_shift: $label runs took $(( $(date +%s) - start )) s"
}
failed=0

# Verilator has two states, so an unknown flop cannot show as X at scan_out. Two runs from different
# random flop and memory states stand in for it, since a compared bit that does not come from
# scan_in differs from the expected stream in at least one of them.
build_bench obj "$root"/macros/*.v
echo "scan_shift: shifting from two random states, seeds 1 and 2"
shift_runs run obj

# The shift constraints cut every SRAM input and the D input of every scan flop. These runs show
# that neither reaches a chain: the SRAM models replace their read data and contents within every
# cycle, and the functional data inputs change on both clock edges.
build_bench obj_scrambled "$root/tests/scan/scrambled_macros.v"
echo "scan_shift: shifting with scrambled SRAMs and random functional inputs, seeds 1 and 2"
shift_runs scrambled obj_scrambled +toggle_inputs

if [ $failed -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS, 8 chains shifted from two random states, and again with scrambled SRAMs and functional inputs"
