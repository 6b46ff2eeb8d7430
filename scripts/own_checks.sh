#!/bin/bash
# Gray bus and clock tree checks

set -u
cd "$(dirname "$0")/.."

export ODB=${ODB:-build/flow/final.odb}
export SPEF=${SPEF:-build/flow/final.spef}
export REPORT_DIR=${REPORT_DIR:-build/reports_dev}
export THREADS=2
jobs=2
corners="SS TT FF"
checks=${1:-all}

# check inputs
case $checks in
  all) tables="gray_report gray_bits clock_report" ;;
  gray_bus) tables="gray_report gray_bits" ;;
  clock_tree) tables="clock_report" ;;
  *)
    echo "FAIL own_checks: unknown check '$checks' (gray_bus, clock_tree or none for both)"
    exit 1
    ;;
esac
if [ ! -r "$ODB" ]; then
  echo "FAIL own_checks: no database $ODB"
  exit 1
fi
if [ "${ESTIMATE:-0}" = 1 ]; then
  echo "own_checks: parasitics ESTIMATE from placement, not sign-off figures"
elif [ ! -r "$SPEF" ]; then
  echo "FAIL own_checks: no SPEF $SPEF"
  exit 1
fi
mkdir -p "$REPORT_DIR"

# Remove the tables of an earlier run, so that a session that stops early leaves none behind.
for table in $tables; do
  rm -f "$REPORT_DIR"/${table}_*.txt
done

# Run one report in its own session, since corners loaded together mix their latencies.
run_report() {
  local name=$1
  local script=$2
  local corner=$3
  local mode=$4
  local log=$REPORT_DIR/$name.log
  local start=$SECONDS
  CORNER=$corner MODE=$mode openroad -no_init -exit "$script" >"$log" 2>&1
  local status=$?
  grep -E '^(FAIL|[a-z_]+: .* (PASS|FAIL))' "$log" | sed "s/^/$name: /"
  if [ $status -ne 0 ] || ! grep -q -E '^[a-z_]+: .* PASS$' "$log"; then
    echo "$name: FAIL (exit $status, $((SECONDS - start)) s, log $log)"
    return 1
  fi
  echo "$name: pass ($((SECONDS - start)) s)"
}

# list the sessions
runs=()
for corner in $corners; do
  if [ "$checks" != clock_tree ]; then
    runs+=("gray_$corner scripts/gray_report.tcl $corner func")
  fi
  if [ "$checks" != gray_bus ]; then
    runs+=("clock_func_$corner scripts/clock_report.tcl $corner func")
    runs+=("clock_shift_$corner scripts/clock_report.tcl $corner shift")
  fi
done

# run them two at a time
echo "own_checks: ${#runs[@]} sessions on $ODB, reports in $REPORT_DIR"
failures=0
running=0
for run in "${runs[@]}"; do
  if [ $running -ge $jobs ]; then
    wait -n || failures=$((failures + 1))
    running=$((running - 1))
  fi
  echo "own_checks: start ${run%% *}"
  run_report $run &
  running=$((running + 1))
done
while [ $running -gt 0 ]; do
  wait -n || failures=$((failures + 1))
  running=$((running - 1))
done

# print the tables
for run in "${runs[@]}"; do
  name=${run%% *}
  table=$REPORT_DIR/$(echo "$name" | sed -e 's/^gray_/gray_report_/' -e 's/^clock_/clock_report_/').txt
  if [ -r "$table" ]; then
    echo
    cat "$table"
  fi
done
echo
if [ $failures -ne 0 ]; then
  echo "own_checks: FAIL ($failures of ${#runs[@]} sessions)"
  exit 1
fi
echo "own_checks: PASS"
