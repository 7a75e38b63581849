#!/bin/bash
# Sign-off of both levels, then the project's own checks, on the layouts that make has built
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff-all
mkdir -p $logs
rm -f $logs/results

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $logs/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s) $(verdict $logs/$name.log)" | tee -a $logs/results
  else
    echo "FAIL $name ($((SECONDS - start)) s) $(verdict $logs/$name.log)" | tee -a $logs/results
    tail -n 15 $logs/$name.log | sed 's/^/    /'
  fi
}

# A sign-off run exits 0 on OPEN as well, so its last line is shown beside the step.
verdict() {
  grep -o 'SIGNOFF [A-Z]*' "$1" | tail -n 1
}

# One sign-off run at a time: side by side, the two took more than the 47 GB of the build
# machine and the kernel stopped both.
step lane_signoff signoff run signoff/lzc_lane.toml
step top_signoff signoff run signoff/lzc_top.toml
step scan_lane python3 scripts/scan_sim.py lane build/flow/lzc_lane/6_final.v
step scan_top python3 scripts/scan_sim.py top build/flow/lzc_top/6_final.v build/flow/lzc_lane/6_final.v
step xcheck tests/xcheck.sh
step flat_timing scripts/flat_timing.sh -o $logs/flat
step targets_lane scripts/check_targets.sh lzc_lane
step targets_top scripts/check_targets.sh -f $logs/flat lzc_top

failed=$(grep -c '^FAIL' $logs/results)
open=$(grep -c 'SIGNOFF OPEN' $logs/results)
echo "$(grep -c '^PASS' $logs/results) passed, $failed failed, $open sign-off runs open"
[ "$failed" -eq 0 ]
