#!/bin/bash
# Stage times of a few expand pages through one lane, for the expand latency budget
#   tests/expand_latency.sh
# Each page is fed at a word a cycle with dst and the response always ready, as at the top
# when the NoC keeps up. Exits 0 only if every page expands correctly.
set -u
cd "$(dirname "$0")/.."

build=build/unit/lane_latency
mkdir -p "$build/pages"

python3 - "$build/pages" <<'PYTHON' || { echo "FAIL: the pages were not written"; exit 1; }
import os
import random
import sys
sys.path.insert(0, "model")
import lzvn
import pages
import record_sweep

out = sys.argv[1]
chosen = {
    "zero": pages.zero_page(),
    "random3800_zero296": random.Random(1).randbytes(3800) + bytes(296),
    "l4_m4_medium": record_sweep.build(4, 2017, (4,), ("medium",))[0],
    "l13_m4_large": record_sweep.build(13, 2070, (4,), ("large",))[0],
    "l0_m4_9_medium": record_sweep.build(0, 90011, (4, 9), ("medium",))[0],
}
with open(os.path.join(out, "list.txt"), "w") as listing:
    for name, page in chosen.items():
        stream = lzvn.encode(page)
        lzvn.write_words64(os.path.join(out, name + ".src"), stream)
        lzvn.write_words64(os.path.join(out, name + ".exp"), page)
        listing.write(f"{name} {len(stream)}\n")
PYTHON

rm -f "$build/obj/tb_lane_latency"
verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --top-module tb_lane_latency \
  -Mdir "$build/obj" -o tb_lane_latency rtl/common/*.sv rtl/lane/*.sv rtl/models/fakeregfile_128x64.sv \
  tests/unit/lane/tb_lane_latency.sv > "$build/build.log" 2>&1
if [ ! -x "$build/obj/tb_lane_latency" ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "FAIL: the bench did not build; see $build/build.log"
  exit 1
fi

failed=0
while read -r name length; do
  "$build/obj/tb_lane_latency" +case="$name" +dir="$build/pages" +length="$length" | grep -v '^- ' \
    > "$build/$name.log"
  cat "$build/$name.log"
  grep -q "page [0-9]* cycles" "$build/$name.log" || failed=$((failed + 1))
done < "$build/pages/list.txt"
[ "$failed" = 0 ]
