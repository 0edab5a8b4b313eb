#!/usr/bin/env bash
# Every level to GDS, the sign-off command on each, then the project's own checks.
set -u
cd "$(dirname "$0")/.."
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
summary=$logs/summary.txt
cores=${SIGNOFF_CORES:-8}
verdict=0

# SIGNOFF_CHECKS_ONLY=1 skips the builds and the sign-off command and runs the own checks on the
# databases already in build/. Such a run never reports MAKE SIGNOFF PASS.
checks_only=${SIGNOFF_CHECKS_ONLY:-0}
own_checks=0

# Lines of each own check's log that carry its figures, copied into the summary
declare -A figures=(
  [check_final]='^(FAIL|PASS check_final)'
  [ir_share]='^(PASS|FAIL) (sum|ir_share)'
  [bus_stages]='^(PASS|FAIL) '
  [flat_timing]='^(ERROR|annotation|setup WNS|hold  WNS|slew |FAIL|FLAT TIMING)'
  [scan_shift_lane]='^SCAN (PASS:|FAIL)'
  [scan_shift_top]='^SCAN (PASS:|FAIL)'
)

# A step that fails is reported and the run goes on, except where a later step needs its result.
# Each step leaves its verdict and figures in $logs/NAME.result for the summary.
step() {
  local name=$1
  shift
  echo "$name" >>"$logs/steps"
  if [ "$checks_only" = 1 ] && [ "$own_checks" = 0 ]; then
    echo "SIGNOFF STEP SKIP $name"
    echo "SKIP $name (SIGNOFF_CHECKS_ONLY)" >"$logs/$name.result"
    return 0
  fi
  local start=$SECONDS
  local status=PASS
  "$@" >"$logs/$name.log" 2>&1 || status=FAIL
  {
    echo "$status $name ($((SECONDS - start)) s, $logs/$name.log)"
    if [ -n "${figures[$name]:-}" ]; then
      grep -E "${figures[$name]}" "$logs/$name.log" | sed 's/^/  /'
    fi
  } >"$logs/$name.result"
  # A check whose log carries none of its figure lines did not run as meant, whatever its exit status.
  if [ -n "${figures[$name]:-}" ] && ! grep -qE "${figures[$name]}" "$logs/$name.log"; then
    status=FAIL
    sed -i "1s/^PASS /FAIL /" "$logs/$name.result"
    echo "  no figure lines in the log" >>"$logs/$name.result"
  fi
  if [ $status = PASS ]; then
    echo "SIGNOFF STEP PASS $name ($((SECONDS - start)) s)"
    return 0
  fi
  echo "SIGNOFF STEP FAIL $name ($((SECONDS - start)) s), see $logs/$name.log"
  tail -n 5 "$logs/$name.log"
  verdict=1
  return 1
}

# The sign-off command's last line is its verdict; only SIGNOFF PASS counts as passed. Each run
# records its figures in runs/signoff.csv, which is committed with the run's results, so that a
# later run that moves them fails the check 'record'.
judge() {
  local name=$1
  shift
  step "$name" "$@"
  if [ "$checks_only" = 1 ]; then
    return 0
  fi
  local last
  last=$(grep '^SIGNOFF ' "$logs/$name.log" | tail -n 1)
  echo "  $last"
  echo "  ${last:-no SIGNOFF line in the log}" >>"$logs/$name.result"
  case $last in
    "SIGNOFF PASS"*) ;;
    *)
      verdict=1
      sed -i '1s/^PASS /FAIL /' "$logs/$name.result"
      ;;
  esac
}

# SUMMARY
# Written on every exit, a build that stops the run included.
summarize() {
  while read -r name; do
    [ -s "$logs/$name.result" ] || { echo "FAIL $name (no result)" >"$logs/$name.result"; verdict=1; }
  done <"$logs/steps"
  local result
  if [ "$checks_only" = 1 ]; then
    result="OWN CHECKS $([ $verdict -eq 0 ] && echo PASS || echo FAIL), builds and sign-off command skipped"
  elif [ $verdict -eq 0 ]; then
    result="MAKE SIGNOFF PASS"
  else
    result="MAKE SIGNOFF FAIL"
  fi
  local commit
  if commit=$(git rev-parse --short HEAD 2>/dev/null); then
    git diff --quiet HEAD || commit="$commit with local changes"
  else
    commit="no commit"
  fi
  {
    echo "make signoff at $commit"
    while read -r name; do
      cat "$logs/$name.result"
    done <"$logs/steps"
    echo "$result"
  } >"$summary"
  echo "summary in $summary"
  echo "$result"
  exit $verdict
}
trap summarize EXIT
touch "$logs/steps"

# LANE
step lane_build make pim_lane-final pim_lane-gds pim_lane-views PIM_LANE_CORES="$cores" || exit 1
judge lane_signoff signoff run signoff/pim_lane.toml -j "$cores" --record

# TOP
step top_build make valongo_pim-final || exit 1
step top_views make valongo_pim-views
step top_bumps make valongo_pim-bumps-check
judge top_signoff signoff run signoff/valongo_pim.toml -j "$cores" --record

# OWN CHECKS
# Every check runs whatever the others give. The scan shift simulation of the routed top takes
# longest, so both levels' simulations run in the background beside the other checks.
own_checks=1
(
  status=0
  step scan_shift_lane make scan-shift LEVEL=pim_lane || status=1
  step scan_shift_top make scan-shift LEVEL=valongo_pim || status=1
  exit $status
) &
scan_shift=$!
step check_final make check-final
step ir_share make ir-share
step bus_stages make bus-stages
step flat_timing make flat-timing
wait $scan_shift || verdict=1

exit $verdict
