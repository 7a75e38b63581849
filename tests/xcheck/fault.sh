#!/bin/bash
# Fault test of tests/xcheck.sh: design copies with one control flop left out of reset must fail it
set -u
cd "$(dirname "$0")/../.."

work=build/xcheck/fault
rm -rf "$work"
mkdir -p "$work"
design=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/models/*.sv)
problems=0

# Control run on the design as it is
if XCHECK_BUILD=$work/control tests/xcheck.sh > "$work/control.txt" 2>&1; then
  echo "control  $(tail -n 1 "$work/control.txt")"
else
  echo "control did not pass, so no fault result means anything: $(tail -n 1 "$work/control.txt")"
  problems=$((problems + 1))
fi

# Name, file, sed script that drops the reset, first output expected to go unknown
faults=(
  "bridge_state@rtl/top/lzc_cfg_bridge.sv@/^      state        <= IDLE;$/d@cfg_awready"
  "lane_busy@rtl/top/lzc_lane_port.sv@s/if (!rst_n || !port_rst_n) begin/if (1'b0) begin/@sts_lane_busy"
  "lane_dst_last@rtl/lane/lzc_lane.sv@/^      dst_last <= 1'b0;$/d@lane dst_last"
)

caught=0
for fault in "${faults[@]}"; do
  IFS='@' read -r name file script expected <<< "$fault"
  mkdir -p "$work/$name"
  copy=$work/$name/$(basename "$file")

  # A sed that no longer matches would make a copy that passes for the wrong reason
  changed=0
  if sed "$script" "$file" > "$copy"; then
    changed=$(diff "$file" "$copy" | grep -c '^[<>]')
  fi
  if [ "$changed" = 0 ]; then
    echo "NOT RUN  $name: the sed script failed or no longer changes $file"
    problems=$((problems + 1))
    continue
  fi

  files=()
  for source in "${design[@]}"; do
    if [ "$source" = "$file" ]; then files+=("$copy"); else files+=("$source"); fi
  done

  XCHECK_BUILD=$work/$name XCHECK_DESIGN="${files[*]}" tests/xcheck.sh > "$work/$name.txt" 2>&1
  rc=$?
  verdict=$(grep -m 1 -E '^(PASS|FAIL)' "$work/$name.txt")
  if [ "$rc" != 0 ] && [[ "$verdict" == "FAIL $expected is "* ]]; then
    echo "caught   $name ($file, $changed diff lines): $verdict"
    caught=$((caught + 1))
  else
    echo "MISSED   $name ($file, exit $rc): ${verdict:-$(tail -n 1 "$work/$name.txt")}"
    problems=$((problems + 1))
  fi
done

echo "${caught} of ${#faults[@]} faults caught"
[ "$problems" = 0 ]
