#!/bin/bash
# Build the top-level testbench with Verilator and run each of its runs as sign-off does.
#   tests/run_bench.sh [run-name-pattern]
# BENCH_BUILD (build folder), BENCH_THREADS (default 3), BENCH_DESIGN (space-separated design files,
# for a stand-in) and BENCH_REVISION (base or eco) may be set in the environment.
# The eco revision runs the patched copy of make eco-rtl with the runs of designs/lzc_top_eco.json.
set -u
cd "$(dirname "$0")/.."

revision=${BENCH_REVISION:-base}
case "$revision" in
  base)
    rtl=rtl
    description=designs/lzc_top.json
    build=${BENCH_BUILD:-build/tb/bench}
    ;;
  eco)
    rtl=build/eco/rtl
    description=designs/lzc_top_eco.json
    build=${BENCH_BUILD:-build/tb/bench-eco}
    if [ ! -f "$rtl/.patched" ]; then
      echo "no patched copy in $rtl; run make eco-rtl first"
      exit 1
    fi
    ;;
  *)
    echo "unknown revision $revision"
    exit 1
    ;;
esac
threads=${BENCH_THREADS:-3}
pattern=${1:-}
mkdir -p "$build"

# Design files in the order of every tool, then the macro models and the bench
if [ -n "${BENCH_DESIGN:-}" ]; then
  read -r -a design <<< "$BENCH_DESIGN"
else
  design=($rtl/common/*.sv $rtl/lane/*.sv $rtl/top/*.sv rtl/models/*.sv)
fi
bench=(tb/*.sv)

# Runs and the period of the first clock, from the design description
mapfile -t runs < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for entry in design["bench"]["plusargs"]:
    print(entry)
' "$description")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$description")

# A bench left from an earlier build must not stand in for a build that failed.
rm -f "$build/obj/bench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  --x-initial unique --x-assign unique --top-module lzc_tb -j "$threads" --Mdir "$build/obj" -o bench \
  "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1
build_rc=$?
if [ "$build_rc" != 0 ] || [ ! -x "$build/obj/bench" ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "the bench did not build; see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run names as sign-off gives them: test=workload, test=backpressure,seed=1
name_of() {
  local words=($1) name=""
  for word in "${words[@]}"; do name="${name:+$name,}${word#+}"; done
  echo "$name"
}

run_one() {
  local args=$1 name log start
  name=$(name_of "$args")
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1
  echo $? > "$log.rc"
  echo "$(date +%s.%N) - $start" | bc > "$log.seconds"
}
export -f run_one name_of
export build period

selected=()
for args in "${runs[@]}"; do
  if [ -z "$pattern" ] || [[ "$(name_of "$args")" == *$pattern* ]]; then selected+=("$args"); fi
done
printf '%s\n' "${selected[@]}" | xargs -P "$threads" -I{} bash -c 'run_one "$@"' _ {}

# Verdicts: the last line that is not a figure or a Verilator note must be BENCH PASS
passed=0
failed=0
total=0
for args in "${selected[@]}"; do
  name=$(name_of "$args")
  log="$build/run.$name.log"
  seconds=$(cat "$log.seconds" 2>/dev/null || echo 0)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1)
  if [ "$(cat "$log.rc")" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|\$readmem file not found' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|readmem' "$log" || echo "last line: $last")
    printf 'FAIL %-28s %6.1f s  %s\n' "$name" "$seconds" "$reason"
  fi
done
printf 'wall time of the runs together: %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
