#!/bin/bash
# Checks one level against the targets that sign-off leaves unmeasured:
#   check_targets.sh [-e] [-l LANE_ODB] [-f FLAT_DIR] DESIGN [ODB]
set -euo pipefail

estimate=0
lane_odb=build/flow/lzc_lane/6_final.odb
flat_dir=build/flat/timing
# The SPEF beside each database is read unless -e asks for a placement estimate. The top's
# lane balance comes from the reports of scripts/flat_timing.sh in FLAT_DIR.
while getopts "el:f:" option; do
  case $option in
    e) estimate=1 ;;
    l) lane_odb=$OPTARG ;;
    f) flat_dir=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
design=${1:-}
case $design in
  lzc_lane | lzc_top) ;;
  *) echo "usage: check_targets.sh [-e] [-l LANE_ODB] [-f FLAT_DIR] lzc_lane|lzc_top [ODB]"; exit 2 ;;
esac
odb=${2:-build/flow/$design/6_final.odb}

# flow settings of a level, as shell exports
# VIEW_SET=cts gives the top the routed lane's views. The placed views have ideal clocks and
# put the whole tree's load on the lane's clock pin (about 2.4 ns of delay at the feed).
settings() {
  make --no-print-directory -s -f flow/block.mk DESIGN="$1" VIEW_SET=cts --eval 'print-target-settings: ; @for name in \
    FLOW_DIR PLATFORM_DIR SLOW_LIBS MACRO_LIBS SLOW_MACRO_LIBS SDC_FILE FLOW_MODE DONT_USE_CELLS \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER TAP_CELL_NAME FILL_CELLS; do \
    printf "export %s=%q\n" $$name "$${!name}"; done' print-target-settings
}

# one session: run LEVEL DATABASE [CLOCKS_ONLY [LANE_INSERTION]]
run() {
  local level=$1 database=$2 spef="" exports
  [ $estimate = 1 ] || spef=${database%.odb}.spef
  for file in "$database" $spef; do
    [ -r "$file" ] || { echo "FAIL read: cannot read $file"; return 1; }
  done
  exports=$(settings "$level") || { echo "FAIL read: no flow settings for $level"; return 1; }
  (
    eval "$exports"
    [ -n "$SLOW_LIBS" ] && [ -n "$SDC_FILE" ] || { echo "FAIL read: incomplete flow settings for $level"; exit 1; }
    DESIGN=$level ODB=$database SPEF=$spef PIN_ORDER=flow/pin_order.txt CLOCKS_ONLY=${3:-0} LANE_INSERTION=${4:-} FLAT_DIR=$flat_dir \
      openroad -no_init -exit -threads 1 scripts/check_targets.tcl 2>&1
  )
}

start=$SECONDS
lane_insertion=""
if [ "$design" = lzc_top ]; then
  lane_log=$(run lzc_lane "$lane_odb" 1) || { echo "$lane_log" | tail -5; echo "FAIL lane_clock: no session on $lane_odb"; exit 1; }
  lane_insertion=$(echo "$lane_log" | sed -n 's/^insertion clk_core //p')
  echo "lane session on $lane_odb:"
  echo "$lane_log" | grep -E '^(FIGURE|FAIL)' | sed 's/^/  /'
fi

status=0
log=$(mktemp)
run "$design" "$odb" 0 "$lane_insertion" > "$log" || status=$?
grep -E '^(PASS|FAIL|UNJUDGED|FIGURE|check_targets|Error|\[ERROR)' "$log" || true
if ! grep -q "^check_targets $design: " "$log"; then
  grep -q '^FAIL' "$log" || tail -5 "$log"
  echo "FAIL session: the check did not finish"
  status=1
fi
rm -f "$log"
echo "check_targets: $((SECONDS - start)) s"
exit $status
