#!/bin/bash
# Still-limit ECO: route, splice and check the changed nets
set -euo pipefail
build=${FLOW_BUILD:-build/eco}
mkdir -p "$build/reports"
rm -f "$build/reports/route_avoid.txt"

# route again with a blockage at each marker on a changed net, up to four times
for attempt in 1 2 3 4; do
  echo "route: attempt $attempt"
  openroad -python eco/route.py < /dev/null > "$build/route.log" 2>&1 || { tail -20 "$build/route.log"; exit 1; }
  grep -E "^route:" "$build/route.log"
  python3 eco/splice.py
  status=0
  openroad -exit -no_splash -threads 4 eco/finish.tcl 2>&1 | grep -v STA-1212 > "$build/finish.log" || status=$?
  grep -E "^finish:" "$build/finish.log" || true
  if [ $status -eq 0 ]; then
    exit 0
  elif [ $status -ne 3 ]; then
    tail -20 "$build/finish.log"
    exit 1
  fi
done
echo "route: markers on the changed nets after $attempt attempts"
exit 1
