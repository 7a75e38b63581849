#!/bin/bash
# Flat timing of lzc_top and its lanes at SS and FF in func and shift:
#   flat_timing.sh [-n] [-i] [-j JOBS] [-o DIR] [TOP_NETLIST LANE_NETLIST [TOP_SPEF LANE_SPEF]]
#   flat_timing.sh -r [-o DIR]   judges the sessions' logs in DIR again, without timing
# Exits 0 only when each of the four sessions printed a summary that parses, and each met
# setup and hold.
set -euo pipefail

parasitics=1
clocks=propagated
jobs=3
out=build/flat/timing
judge_only=0
# -n without parasitics, -i with ideal clocks for netlists that have no clock tree yet
while getopts "nirj:o:" option; do
  case $option in
    n) parasitics=0 ;;
    i) clocks=ideal ;;
    r) judge_only=1 ;;
    j) jobs=$OPTARG ;;
    o) out=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
start=$SECONDS
if [ $judge_only = 0 ]; then
  top_netlist=${1:-build/flow/lzc_top/6_final.v}
  lane_netlist=${2:-build/flow/lzc_lane/6_final.v}
  top_spef=${3:-${top_netlist%.v}.spef}
  lane_spef=${4:-${lane_netlist%.v}.spef}
  if [ $parasitics = 0 ]; then
    top_spef=
    lane_spef=
  fi
  for file in "$top_netlist" "$lane_netlist" $top_spef $lane_spef; do
    [ -r "$file" ] || { echo "flat_timing: cannot read $file"; exit 1; }
  done

  # settings of both levels from the flow
  settings() {
    make --no-print-directory -s -f flow/block.mk DESIGN="$1" \
      --eval 'print-flat-settings: ; @echo "$(SLOW_LIBS)|$(FAST_LIBS)|$(MACRO_LIBS)|$(TAP_CELL_NAME) $(FILL_CELLS)|$(SDC_FILE)"' \
      print-flat-settings
  }
  IFS='|' read -r slow_libs fast_libs top_macro_libs physical_cells sdc_file < <(settings lzc_top)
  IFS='|' read -r _ _ lane_macro_libs _ _ < <(settings lzc_lane)
  if [ -z "$slow_libs" ] || [ -z "$fast_libs" ] || [ -z "$sdc_file" ]; then
    echo "flat_timing: cannot read the flow settings"
    exit 1
  fi

  # one session per corner and mode
  run() {
    local corner=$1 mode=$2 libs=$3
    local reports=$out/${corner}_$mode
    mkdir -p "$reports"
    CORNER=$corner SIGNOFF_MODE=$mode LIBS="$libs $top_macro_libs $lane_macro_libs" \
      TOP_NETLIST=$top_netlist LANE_NETLIST=$lane_netlist TOP_SPEF=$top_spef LANE_SPEF=$lane_spef \
      PHYSICAL_CELLS="$physical_cells" SDC_FILE=$sdc_file CLOCKS=$clocks REPORT_DIR=$reports \
      sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$reports/flat.log" 2>&1
  }
  for corner in slow fast; do
    libs=$slow_libs
    [ $corner = fast ] && libs=$fast_libs
    for mode in func shift; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
      done
      run $corner $mode "$libs" &
    done
  done
  wait || true

fi

# summary table and verdict
# A summary line holds: corner, mode, spef, clocks, setup WNS, TNS and verdict, hold WNS,
# TNS and verdict, the four crossing slacks, lane skew and the count of unclocked pins.
number='^-?[0-9]+(\.[0-9]+)?$'
failed=0
format='%-5s %-6s %-5s %-10s | %9s %10s %-6s | %8s %9s %-6s | %9s %9s %9s %9s | %-15s %s\n'
printf "$format" corner mode spef clocks "setup wns" "setup tns" setup "hold wns" "hold tns" hold \
  "setup in" "setup out" "hold in" "hold out" "lane skew" "no clock"
verdicts=()
for corner in slow fast; do
  for mode in func shift; do
    log=$out/${corner}_$mode/flat.log
    lines=$(grep -c '^summary ' "$log" 2>/dev/null || true)
    if [ "${lines:-0}" != 1 ]; then
      verdicts+=("$corner $mode: FAILED, ${lines:-0} summary lines in $log")
      grep -E '^(flat_timing|Error)' "$log" 2>/dev/null | head -5 || true
      failed=1
      continue
    fi
    read -r -a fields <<< "$(grep '^summary ' "$log")"
    fields=("${fields[@]:1}")
    if [ ${#fields[@]} != 16 ] || [ "${fields[0]}" != $corner ] || [ "${fields[1]}" != $mode ]; then
      verdicts+=("$corner $mode: FAILED, the summary in $log does not parse")
      failed=1
      continue
    fi
    printf "$format" "${fields[@]}"
    setup_wns=${fields[4]} setup_tns=${fields[5]} setup=${fields[6]}
    hold_wns=${fields[7]} hold_tns=${fields[8]} hold=${fields[9]}
    parsed=1
    for value in "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns"; do
      [[ $value =~ $number ]] || parsed=0
    done
    for value in "$setup" "$hold"; do
      [ "$value" = met ] || [ "$value" = missed ] || parsed=0
    done
    if [ $parsed = 0 ]; then
      verdicts+=("$corner $mode: FAILED, the summary in $log does not parse")
      failed=1
      continue
    fi
    # a miss by either the verdict or the worst slack fails
    if [ "$setup" != met ] || awk -v v="$setup_wns" 'BEGIN { exit !(v < 0) }'; then
      verdicts+=("$corner $mode: setup MISSED, WNS $setup_wns ps, TNS $setup_tns ps")
      failed=1
    fi
    if [ "$hold" != met ] || awk -v v="$hold_wns" 'BEGIN { exit !(v < 0) }'; then
      verdicts+=("$corner $mode: hold MISSED, WNS $hold_wns ps, TNS $hold_tns ps")
      failed=1
    fi
  done
done
echo "Times in ps. 'in' and 'out' are the worst slacks of paths into and out of the lanes. Lane skew is"
echo "the largest lane-mean minus top-mean clk_core arrival, then the widest early-to-late spread between"
echo "a lane's registers and the top's. 'no clock' counts clk_core register pins that the clock does not reach."
echo "Reports in $out."
[ $parasitics = 1 ] || echo "no parasitics: SPEF not read"
[ $judge_only = 0 ] || echo "judged from the logs of an earlier run"
for verdict in "${verdicts[@]}"; do
  echo "flat_timing: $verdict"
done
echo "flat_timing: $((SECONDS - start)) s"
if [ $failed = 0 ]; then
  echo "FLAT TIMING MET at SS and FF in func and shift"
else
  echo "FLAT TIMING FAILED"
fi
exit $failed
