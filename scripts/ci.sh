#!/usr/bin/env bash
# Two streams side by side: the functional checks, and the physical flow of both levels with the early sign-off checks.
set -u
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Each step prints one verdict line; a step that fails or cannot run fails the stream.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "CI PASS $name ($((SECONDS - start)) s)"
  else
    echo "CI FAIL $name ($((SECONDS - start)) s), see $logs/$name.log"
    tail -n 15 "$logs/$name.log"
    return 1
  fi
}

# FUNCTION
function_stream() {
  step model make model-test &&
  step cases make cases-check &&
  step xcheck make xcheck &&
  step reset_race make reset-race &&
  step bench_valongo_pim signoff run signoff/valongo_pim.toml -j 4 --only lock,design,bench --out build/signoff/ci_bench_valongo_pim &&
  step bench_pim_lane signoff run signoff/pim_lane.toml -j 4 --only lock,design,bench --out build/signoff/ci_bench_pim_lane &&
  step coverage_valongo_pim signoff run signoff/valongo_pim.toml -j 4 --only coverage --out build/signoff/ci_coverage_valongo_pim &&
  step coverage_pim_lane signoff run signoff/pim_lane.toml -j 4 --only coverage --out build/signoff/ci_coverage_pim_lane &&
  step mutants signoff run signoff/valongo_pim.toml -j 4 --only mutants --out build/signoff/ci_mutants
}

# PHYSICAL
# The lane through global placement with the flow's own checks and the target check, then the placed lane's views for
# the top, and the top through placement with its target check.
physical_stream() {
  step lane_gpl make pim_lane-gpl &&
  step early_pim_lane signoff run signoff/pim_lane.toml -j 4 --early build/pim_lane/3_1_global_place.odb --out build/signoff/ci_early_pim_lane &&
  step lane_views make pim_lane-place pim_lane-views PIM_LANE_VIEW_STAGE=place &&
  step top_place make valongo_pim-place &&
  step top_targets make valongo_pim-check &&
  step top_bumps make valongo_pim-bumps-check &&
  step early_valongo_pim signoff run signoff/valongo_pim.toml -j 4 --early build/valongo_pim/3_4_detail_place.odb --out build/signoff/ci_early_valongo_pim
}

function_stream > "$logs/function.out" 2>&1 &
function_pid=$!
physical_stream > "$logs/physical.out" 2>&1 &
physical_pid=$!

verdict=0
wait $function_pid || verdict=1
wait $physical_pid || verdict=1
cat "$logs/function.out" "$logs/physical.out"
if [ $verdict -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit $verdict
