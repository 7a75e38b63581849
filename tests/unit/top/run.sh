#!/bin/sh
# Runs the lzc_top unit bench (Verilator) and the four-state reset check (Icarus)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top/unit}
mkdir -p "$build"

rtl="$root/rtl/common/lzc_icg.sv $root/rtl/common/lzc_sram256x256.sv \
     $root/rtl/models/fakeram7_256x256.sv $root/rtl/top/*.sv $root/tests/unit/top/lzc_lane.sv"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lzc_top_tb -Mdir "$build/verilator" -o lzc_top_tb \
  $rtl "$root/tests/unit/top/lzc_top_tb.sv" > "$build/verilator.log" 2>&1 \
  || { tail -30 "$build/verilator.log"; exit 1; }
"$build/verilator/lzc_top_tb" | tee "$build/bench.log"

iverilog -g2012 -o "$build/xcheck.vvp" -s lzc_top_xcheck \
  $rtl "$root/tests/unit/top/lzc_top_xcheck.sv" > "$build/iverilog.log" 2>&1 \
  || { grep -v sorry "$build/iverilog.log" | tail -30; exit 1; }
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"

grep -q "^PASS lzc_top unit bench" "$build/bench.log"
grep -q "^PASS lzc_top four-state" "$build/xcheck.log"
