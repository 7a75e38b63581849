#!/bin/bash
# Shows the flat timing check's verdict failing on bad session logs: a setup miss, a hold
# miss, a negative slack under a 'met' verdict, a missing summary, a summary that does not
# parse, and a log written twice. The same logs with every slack met pass. No timing runs.
#   tests/flat/fault.sh
set -euo pipefail
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d /tmp/flat_fault.XXXXXX)
trap 'rm -rf "$scratch"' EXIT

# one folder of four session logs; a case edits one line of it
write_logs() {
  local dir=$1
  for corner in slow fast; do
    for mode in func shift; do
      mkdir -p "$dir/${corner}_$mode"
      echo "summary $corner $mode spef propagated 1.4 0.0 met 3.8 0.0 met 12.0 1.4 3.8 9.0 25.0/60.1 0" \
        > "$dir/${corner}_$mode/flat.log"
    done
  done
}

failures=0
expect() {
  local name=$1 wanted=$2 dir=$scratch/$1 status=0
  shift 2
  write_logs "$dir"
  "$@" "$dir"
  scripts/flat_timing.sh -r -o "$dir" > "$dir.out" 2>&1 || status=$?
  if [ "$wanted" = pass ]; then
    if [ $status != 0 ] || ! grep -q '^FLAT TIMING MET' "$dir.out"; then
      echo "$name: the check does not pass on met logs (exit $status)"
      failures=$((failures + 1))
    else
      echo "$name: passes"
    fi
  elif [ $status = 0 ] || ! grep -q "$wanted" "$dir.out"; then
    echo "$name: the check did not fail with '$wanted' (exit $status)"
    failures=$((failures + 1))
  else
    echo "$name: fails with $(grep -m 1 "$wanted" "$dir.out")"
  fi
}
untouched() { :; }
setup_miss() { sed -i 's/ 1.4 0.0 met / -18.6 -247.0 missed /' "$1/slow_func/flat.log"; }
hold_miss() { sed -i 's/ 3.8 0.0 met / -8.0 -40.2 missed /' "$1/fast_shift/flat.log"; }
slack_under_met() { sed -i 's/ 3.8 0.0 met / -0.1 -0.1 met /' "$1/fast_func/flat.log"; }
no_summary() { echo "Error: sta stopped" > "$1/slow_shift/flat.log"; }
no_log() { rm "$1/fast_func/flat.log"; }
not_a_number() { sed -i 's/ 1.4 0.0 met / 1.4 nan met /' "$1/slow_shift/flat.log"; }
short_line() { sed -i 's/ 25.0\/60.1 0$//' "$1/slow_func/flat.log"; }
twice() { sed -i p "$1/fast_func/flat.log"; }

expect met pass untouched
expect setup_miss 'slow func: setup MISSED' setup_miss
expect hold_miss 'fast shift: hold MISSED' hold_miss
expect slack_under_met 'fast func: hold MISSED' slack_under_met
expect no_summary 'slow shift: FAILED' no_summary
expect no_log 'fast func: FAILED' no_log
expect not_a_number 'slow shift: FAILED, the summary' not_a_number
expect short_line 'slow func: FAILED, the summary' short_line
expect twice 'fast func: FAILED, 2 summary lines' twice
echo "$failures of 9 cases went wrong"
[ $failures = 0 ]
