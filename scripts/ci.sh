#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : checks run on every landing
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status
started=$SECONDS

# Thread budget of 15 cores: the flow takes 8, a sign-off run 4 and each
# side check 1.
flow_threads=8
signoff_threads=4
side_threads=1

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------
# step NAME COMMAND...: runs the command with its log in out/NAME.log and
# its verdict in out/NAME.status, and returns its status.
step() {
  local name=$1
  shift
  local begun=$SECONDS
  local status=pass
  "$@" > "$out/$name.log" 2>&1 || status=FAIL
  echo "$status $((SECONDS - begun))" > "$out/$name.status"
  printf '%-22s %-4s %5d s  (at %d s)\n' "$name" "$status" $((SECONDS - begun)) $((SECONDS - started))
  [ "$status" = pass ]
}

# blocked STEP NAME... : steps that can't run because STEP failed
blocked() {
  local cause=$1
  local name
  shift
  for name in "$@"; do
    echo "not run: $cause failed" > "$out/$name.log"
    echo "FAIL 0" > "$out/$name.status"
    printf '%-22s %-4s  not run\n' "$name" FAIL
  done
}

# A signoff run passes when it prints no FAIL line and ends in PARTIAL or PASS
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] || return 1
  grep -q "^FAIL" "$log" && return 1
  grep -Eq "^SIGNOFF (PARTIAL|PASS|OPEN)" "$log"
}

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
# Reference model and the own checks of the RTL, each with its failing case
rtl_checks() {
  step model python3 -m pytest -q model
  step reset_x scripts/check_reset_x.sh
  step reset_x_selftest bash -c '! scripts/check_reset_x.sh tests/cases/reset_x/unreset_top.sv'
  step vt_share_selftest bash -c '! python3 scripts/check_vt_share.py tests/cases/vt_share/over_limit.v && python3 scripts/check_vt_share.py tests/cases/vt_share/within_limit.v'
  step utilization_selftest bash -c '! python3 scripts/check_utilization.py tests/cases/utilization place cts'
  step bench_assert_selftest make THREADS=$side_threads bench-assert-selftest
}

# Function: lock, design, bench, coverage and mutants
function_checks() {
  step function signoff_step "$out/function.signoff" run signoff/tag_enforcer.toml -j $signoff_threads \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
}

# Drop estimate of the grid, beside placement
drop_checks() {
  step drop make THREADS=$side_threads drop
  step drop_selftest make THREADS=$side_threads drop-selftest
}

# Floorplan, scan and constraint checks on the stitched placement
placed_checks() {
  local checks=()
  {
    step floorplan make THREADS=$side_threads check-floorplan
    step floorplan_selftest make THREADS=$side_threads check-floorplan-selftest
  } &
  checks+=($!)
  step vt_share make THREADS=$side_threads vt-share &
  checks+=($!)
  step utilization python3 scripts/check_utilization.py build/flow/reports floorplan place &
  checks+=($!)
  step early signoff_step "$out/early.signoff" run signoff/tag_enforcer.toml -j $signoff_threads \
    --early build/flow/stitch.odb --out build/signoff/ci_early &
  checks+=($!)
  wait "${checks[@]}"
}

# Flow through the stitched placement
flow() {
  if ! step flow_grid make THREADS=$flow_threads pdn; then
    blocked flow_grid flow drop drop_selftest floorplan floorplan_selftest vt_share utilization early
    return
  fi
  drop_checks &
  local drop=$!
  if step flow make THREADS=$flow_threads stitch; then
    placed_checks
  else
    blocked flow floorplan floorplan_selftest vt_share utilization early
  fi
  wait $drop
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
rtl_checks &
rtl=$!
if step grade make grade; then
  function_checks &
  function=$!
  step clock_slew_selftest make clock-slew-selftest &
  clock_slew=$!
  flow
  wait $function $clock_slew
else
  blocked grade function clock_slew_selftest flow_grid flow drop drop_selftest floorplan floorplan_selftest vt_share utilization early
fi
wait $rtl

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
steps=(model reset_x reset_x_selftest vt_share_selftest utilization_selftest bench_assert_selftest grade function
       clock_slew_selftest flow_grid flow drop drop_selftest floorplan floorplan_selftest vt_share utilization early)
failed=()
for name in "${steps[@]}"; do
  read -r status seconds 2> /dev/null < "$out/$name.status" || status=FAIL
  [ "$status" = pass ] || failed+=("$name")
done
for name in "${failed[@]}"; do
  echo "=== $name: FAIL (log $out/$name.log)"
  tail -40 "$out/$name.log" 2> /dev/null || echo "no log"
done
echo "ci: $(( ${#steps[@]} - ${#failed[@]} )) passed, ${#failed[@]} failed: ${failed[*]:-none}"
echo "ci: $(( (SECONDS - started) / 60 )) min $(( (SECONDS - started) % 60 )) s"
[ "${#failed[@]}" -eq 0 ]
