#!/bin/bash
# The CI sequence behind 'make ci'
set -uo pipefail
NUM_CORES=${NUM_CORES:-8}
logs=build/ci
mkdir -p $logs
rm -f $logs/results

# Steps may run in the background, so each verdict goes to the results file.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $logs/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a $logs/results
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a $logs/results
    tail -n 15 $logs/$name.log | sed 's/^/    /'
  fi
}

# The benches with their mutants, the model's tests and the top's synthesis run beside the lane flow.
step lane_bench signoff run signoff/lzc_lane.toml --only lock,design,bench,mutants --out build/signoff-ci-lane &
bench_lane=$!
step top_bench signoff run signoff/lzc_top.toml --only lock,design,bench,mutants --out build/signoff-ci-top &
bench_top=$!
step top_synth make --no-print-directory top-synth NUM_CORES=2 &
top_synth=$!
step model_tests python3 -m unittest discover -s tests/model &
model_tests=$!
step lane_place make --no-print-directory lane-place_gp NUM_CORES=$NUM_CORES
step lane_early signoff run signoff/lzc_lane.toml --early build/flow/lzc_lane/3_1_place_gp.odb --out build/signoff-ci-lane-early
wait $top_synth
step top_early signoff run signoff/lzc_top.toml --early build/flow/lzc_top/1_synth.v --out build/signoff-ci-top-early
step lane_floorplan make --no-print-directory check-floorplan
step lane_floorplan_fault make --no-print-directory check-floorplan-fault
step handoff_fault make --no-print-directory check-handoff-fault
step xcheck tests/xcheck.sh
step expand_unit bash -c 'tests/unit/expand/run.sh 3 && tests/unit/expand/run.sh 6'
step xcheck_fault tests/xcheck/fault.sh
step flat_timing_fault tests/flat/fault.sh

# scan shift through the chains of the placed lane
printf 'read_db build/flow/lzc_lane/3_1_place_gp.odb\nwrite_verilog %s/lzc_lane_gp.v\n' $logs > $logs/write_lane.tcl
openroad -no_init -exit $logs/write_lane.tcl > $logs/write_lane.log 2>&1
step lane_scan_sim python3 scripts/scan_sim.py lane $logs/lzc_lane_gp.v --build build/ci/scan_sim
step lane_scan_sim_fault tests/scan/fault.sh $logs/lzc_lane_gp.v
wait $bench_lane
wait $bench_top
wait $model_tests

passed=$(grep -c '^PASS' $logs/results)
failed=$(grep -c '^FAIL' $logs/results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 16 ]
