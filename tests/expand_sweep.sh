#!/bin/bash
# Expand page times of every record form against each page's pace, on the top-level bench
#   tests/expand_sweep.sh [model/expand_sweep.py options]
# model/expand_sweep.py lays out a page for each form (0 to 16 literals, matches of 4 to 12
# bytes, four distance classes) and pages of mixed match lengths at new distances, in cases of
# 22 expands and one compress. The bench's workload run takes each case in place of its own.
# Exits 0 only if every page is timed, under 580 cycles and within its bound.
# BENCH_BUILD and BENCH_THREADS as in tests/run_bench.sh, SWEEP_PAGES the folder of pages.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/bench}
threads=${BENCH_THREADS:-3}
pages=${SWEEP_PAGES:-build/expand_sweep}
rm -rf "$pages"
mkdir -p "$pages"

python3 model/expand_sweep.py --out "$pages" --jobs "$threads" "$@" > "$pages/pages.txt" \
  || { echo "FAIL: the pages were not written"; exit 1; }
grep "left out" "$pages/pages.txt"

BENCH_BUILD=$build BENCH_THREADS=$threads tests/run_bench.sh test=workload \
  || { echo "FAIL: the bench's workload run"; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("designs/lzc_top.json"))["clocks"][0]["period_ns"])')
ls -d "$pages"/case*/ | sed 's:/$::' | xargs -P "$threads" -I{} sh -c \
  'timeout 600 "$1/obj/bench" +verilator+seed+1 +test=workload "+cases=$2" "+period_ns=$3" > "$2.log" 2>&1; echo $? > "$2.rc"' \
  _ "$build" {} "$period"

failed=0
for case in "$pages"/case*/; do
  case=${case%/}
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$case.log" | tail -n 1)
  if [ "$(cat "$case.rc")" != 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "bench run of $(basename "$case"): $(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$case.log" || echo "$last")"
    failed=$((failed + 1))
  fi
done

python3 model/expand_sweep.py --report "$pages" > "$pages/report.txt" || failed=$((failed + 1))
grep -E "MISS" "$pages/report.txt" | head -n 20
tail -n 5 "$pages/report.txt"
if [ "$failed" = 0 ]; then
  echo "PASS: every page under 580 cycles and within its bound"
  exit 0
fi
echo "FAIL: see $pages/report.txt"
exit 1
