#!/bin/bash
# Four-state reset check of lzc_top in Icarus Verilog. XCHECK_DESIGN can list other design files.
set -u
cd "$(dirname "$0")/.."

build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"
rm -f "$build/xcheck.vvp" "$build/run.log"

if [ -n "${XCHECK_DESIGN:-}" ]; then
  read -r -a design <<< "$XCHECK_DESIGN"
else
  design=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/models/*.sv)
fi

# The RTL carries no timescale, so it takes the bench's
echo '+timescale+1ns/1ps' > "$build/timescale.cf"

start=$(date +%s.%N)
iverilog -g2012 -f "$build/timescale.cf" -s lzc_xcheck_tb -o "$build/xcheck.vvp" \
  "${design[@]}" tests/xcheck/lzc_xcheck_tb.sv > "$build/compile.log" 2>&1
compile_rc=$?
if [ "$compile_rc" != 0 ] || [ ! -s "$build/xcheck.vvp" ]; then
  grep -v 'constant selects in always_' "$build/compile.log" | head -n 10
  echo "FAIL compile error (iverilog exit $compile_rc), see $build/compile.log"
  exit 1
fi

# Icarus widens the sensitivity of always_comb blocks with constant part-selects and says so
# for each one. Any other message is shown.
notes=$(grep -c 'constant selects in always_' "$build/compile.log")
grep -v 'constant selects in always_' "$build/compile.log" | head -n 10

timeout 120 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
run_rc=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$build/run.log" | head -n 1)
if [ "$run_rc" = 0 ] && [[ "$verdict" == "XCHECK PASS"* ]] && ! grep -q 'XCHECK FAIL' "$build/run.log"; then
  printf 'PASS %s (%.1f s, %s sensitivity notes from iverilog)\n' "${verdict#XCHECK PASS }" "$seconds" "$notes"
  exit 0
fi
if [ -z "$verdict" ]; then
  verdict="no verdict (vvp exit $run_rc), last line: $(tail -n 1 "$build/run.log")"
fi
printf 'FAIL %s (%.1f s), see %s\n' "${verdict#XCHECK FAIL }" "$seconds" "$build/run.log"
exit 1
