#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
results=build/flow/results/sky130hd/cpm_detector/base
verdict="not run"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name $(date -u +%H:%M:%S)"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
}

run_signoff() {
  signoff run signoff/cpm_detector.toml --record --out build/signoff/cpm_detector -j "$threads" | tee build/signoff.log
  local status=$?
  verdict=$(grep -E "^SIGNOFF " build/signoff.log | tail -1)
  return "$status"
}

# every stage from synthesis
step synth make --no-print-directory synth THREADS="$threads"
step floorplan make --no-print-directory floorplan THREADS="$threads"
step place make --no-print-directory place THREADS="$threads"
step cts make --no-print-directory cts THREADS="$threads"
step route make --no-print-directory route THREADS="$threads"
step gds make --no-print-directory gds THREADS="$threads"
step handoff make --no-print-directory handoff THREADS="$threads"

step signoff run_signoff

# own checks on the final database and netlist
step routed make --no-print-directory check-routed DEF=$results/6_final.def
step clock make --no-print-directory clock-report ODB=$results/6_final.odb SDC=$results/6_final.sdc \
  SPEF_SLOW=build/handoff/cpm_detector_ss_100C_1v60.spef SPEF_FAST=build/handoff/cpm_detector_ff_n40C_1v95.spef
step floorplan-final make --no-print-directory check-floorplan ODB=$results/6_final.odb LEGALIZED=1
step scan bash scripts/scan_shift.sh $results/6_final.v
step fourstate bash scripts/fourstate.sh $results/6_final.v
step idle-power bash scripts/idle_power.sh -s build/handoff/cpm_detector_tt_025C_1v80.spef $results/6_final.odb

echo "sign-off: $verdict"
echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
