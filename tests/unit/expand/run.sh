#!/bin/sh
# Expand engine unit bench: builds with Verilator (or Icarus with SIM=icarus) and
# runs every case. Usage: run.sh [DECODE_OPS] [stall percent]
set -e
REPO=$(cd "$(dirname "$0")/../../.." && pwd)
OPS=${1:-4}
STALL=${2:-0}
SIM=${SIM:-verilator}
BUILD=$REPO/build/unit/expand
CASES=$BUILD/cases
OBJ=$BUILD/${SIM}_ops$OPS
mkdir -p "$OBJ"

SOURCES="$REPO/rtl/common/lzc_icg.sv $REPO/rtl/common/lzc_rf128x64.sv
  $REPO/rtl/lane/lzc_boundary_decoder.sv $REPO/rtl/lane/lzc_copy_executor.sv
  $REPO/rtl/lane/lzc_expand_engine.sv $REPO/rtl/lane/lzc_expand_queue.sv
  $REPO/rtl/lane/lzc_page_buffer.sv $REPO/rtl/models/fakeregfile_128x64.sv
  $REPO/tests/unit/expand/tb_expand_engine.sv"

python3 "$REPO/tests/unit/expand/make_cases.py" "$CASES"

if [ "$SIM" = icarus ]; then
  iverilog -g2012 -P tb_expand_engine.DECODE_OPS="$OPS" -s tb_expand_engine \
    -o "$OBJ/tb_expand_engine.vvp" $SOURCES > "$OBJ/build.log" 2>&1 || {
    tail -30 "$OBJ/build.log"; exit 1; }
  RUN="vvp -n $OBJ/tb_expand_engine.vvp"
else
  verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module tb_expand_engine -GDECODE_OPS="$OPS" -Mdir "$OBJ" -o tb_expand_engine \
    $SOURCES > "$OBJ/build.log" 2>&1 || { tail -30 "$OBJ/build.log"; exit 1; }
  RUN="$OBJ/tb_expand_engine"
fi

failed=0
while read -r name length status group; do
  line=$($RUN +case="$name" +dir="$CASES" +length="$length" +status="$status" \
         +stall="$STALL" +seed=7 | grep -E ": (PASS|FAIL)" | tail -1)
  [ -n "$line" ] || line="$name: FAIL no result"
  echo "$line $group"
  case "$line" in
    *PASS*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done < "$CASES/cases.txt"

echo "$SIM DECODE_OPS $OPS stall $STALL: $failed failing"
[ "$failed" -eq 0 ]
