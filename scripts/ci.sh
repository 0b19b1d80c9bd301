#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-6}
config=signoff/ezhou_hist.toml
passed=0
failed=0
failures=()

# Run one step and count its verdict
step() {
  local name=$1
  shift
  echo "ci: === $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Function: design, bench, coverage and mutants on the RTL
# The goals are judged by the full sign-off run, since the die area and the top-layer wire lengths
# among them are measured on the finished layout only.
step function signoff run "$config" -j "$threads" --out build/signoff/ci_function \
  --only lock,design,bench,coverage,mutants

# Flow through global placement, with its own checks
step flow make flow-ci THREADS="$threads"

# Constraints and taps on the placed database
step early signoff run "$config" -j "$threads" --out build/signoff/ci_early \
  --early build/ezhou_hist/4_place.odb

# Scan shift through every chain of the placed database
step scan_shift scripts/scan_shift.sh build/ezhou_hist/4_place.odb

# Timing budgets of the constraints on the placed database, and the check's own test
step budgets scripts/check_budgets.sh build/ezhou_hist/4_place.odb
step budgets_selftest scripts/check_budgets.sh --selftest build/ezhou_hist/4_place.odb

# Four-state reset check on the RTL
step fourstate scripts/fourstate.sh

# The TopMetal2 wide-line space deck that sign-off runs as an own deck, on small layouts
step topmetal2_selftest make topmetal2-selftest

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
