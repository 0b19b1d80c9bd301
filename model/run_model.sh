#!/usr/bin/env bash
# Bank loop model check

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
model=$root/model/bank_loop.m
build=$root/build/model
threads=${MODEL_THREADS:-4}
time_limit=300
failures=0
runs=0
selected=" $* "

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: FAIL, $tool not found (install the rumur package)"
    exit 1
  fi
done
if [ ! -f "$model" ]; then
  echo "model: FAIL, $model not found"
  exit 1
fi
mkdir -p "$build" || exit 1
echo "model: $(rumur --version), $threads threads, $time_limit s limit a run"

# Build and run one variant, then compare the verdict with the expected one.
# An expected counterexample names its assertion and a value its trace must pass through.
run_variant() {
  local variant=$1 title=$2 expected_error=${3:-} trace_mark=${4:-}
  local name=bank_loop_v$variant
  local source=$build/$name.m log=$build/$name.log
  local rc=0 pid summary

  # Skip variants left off the command line
  if [ "$selected" != "  " ] && [[ "$selected" != *" $variant "* ]]; then
    return
  fi
  runs=$((runs + 1))
  echo "model: variant $variant, $title"
  sed "s/^  VARIANT : 0;/  VARIANT : $variant;/" "$model" > "$source"
  if ! grep -q "^  VARIANT : $variant;" "$source"; then
    echo "model: FAIL, variant $variant could not be selected in $model"
    failures=$((failures + 1))
    return
  fi

  # Generate and compile the verifier
  if ! rumur --threads "$threads" --colour off --pack-state off --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "model: FAIL, rumur rejected the model (see $build/$name.rumur.log)"
    cat "$build/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "model: FAIL, the verifier did not compile (see $build/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  # Run the verifier and report its progress
  timeout "$time_limit" "$build/$name" > "$log" 2>&1 &
  pid=$!
  while kill -0 "$pid" 2> /dev/null; do
    sleep 15
    grep -a 'states in the queue\.$' "$log" | tail -n 1 | sed 's/^[[:space:]]*/model:   /'
  done
  wait "$pid" || rc=$?
  summary=$(grep -aEo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -n 1)

  # Judge the result
  if [ "$rc" -eq 124 ]; then
    echo "model: FAIL, variant $variant did not finish within $time_limit s"
    failures=$((failures + 1))
  elif [ -z "$expected_error" ]; then
    if [ "$rc" -eq 0 ] && grep -aq 'No error found' "$log"; then
      echo "model: PASS, variant $variant, $summary"
    else
      echo "model: FAIL, variant $variant, exit code $rc (see $log)"
      grep -a -m 3 -E 'failed|error|violated' "$log" | sed 's/^[[:space:]]*/model:   /'
      failures=$((failures + 1))
    fi
  else
    if [ "$rc" -ne 0 ] && grep -aq "failed.*$expected_error" "$log" && grep -aq "$trace_mark" "$log"; then
      echo "model: PASS, variant $variant gives the expected counterexample ($expected_error), trace of $(grep -ac '^Rule ' "$log") cycles in $log"
    else
      echo "model: FAIL, variant $variant did not give the expected counterexample (exit code $rc, see $log)"
      failures=$((failures + 1))
    fi
  fi
}

# Check the loop as specified
run_variant 0 "loop as specified"

# Show that the checks fail without the forward qualification
run_variant 1 "valid never lapses and a bypass write leaves it set" \
  "update result differs from the arrival-order count" "bank.owner:OWNER_BYPASS"
run_variant 2 "valid never lapses and the readout writes past the write stage" \
  "update result differs from the arrival-order count" "bank.owner:OWNER_SWEEP"
run_variant 6 "no forward path" \
  "update result differs from the arrival-order count" "bank.capture.access:UPDATE_ACCESS"

# Remove one part of the stale-forward fix at a time
run_variant 3 "a bypass write leaves the valid set"
run_variant 4 "valid never lapses"
run_variant 5 "readout writes past the write stage"

if [ "$runs" -eq 0 ]; then
  echo "model: FAIL, no variant matches '$*'"
  exit 1
fi
if [ "$failures" -ne 0 ]; then
  echo "model: FAIL, $failures run(s) failed"
  exit 1
fi
echo "model: PASS"
