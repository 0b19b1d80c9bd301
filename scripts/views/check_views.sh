#!/bin/bash
# Read-back of the hand-off views

set -u -o pipefail
export DESIGN=${DESIGN:-ezhou_hist}
export BUILD_DIR=${BUILD_DIR:-build/$DESIGN}
export BLOCK_DIR=${BLOCK_DIR:-blocks/$DESIGN}
export THREADS=${THREADS:-4}
export VIEWS_DIR=${VIEWS_DIR:-$BUILD_DIR/views}
export VIEWS_WORK=${VIEWS_WORK:-$BUILD_DIR/views_work}
export SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/$DESIGN}
export VIEWS_DB=${VIEWS_DB:-$BUILD_DIR/6_final.odb}
export VIEWS_GDS=${VIEWS_GDS:-$BUILD_DIR/6_final.gds}
openroad="openroad -no_init -no_splash -exit"
logs=$VIEWS_WORK/check
mkdir -p "$logs"
failed=0
passed=0

# Print one result line
result() {
  echo "$1 $2: $3"
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Run one OpenROAD session and keep its result lines
session() {
  local name=$1
  local start=$SECONDS
  shift
  echo "check_views: $name"
  env "$@" $openroad scripts/views/check_views.tcl > "$logs/$name.log" 2>&1
  local status=$?
  local lines
  lines=$(grep -E '^(PASS|FAIL) ' "$logs/$name.log")
  grep '^NOTE ' "$logs/$name.log"
  if [ -n "$lines" ]; then
    echo "$lines"
    passed=$((passed + $(grep -c '^PASS ' <<< "$lines")))
    failed=$((failed + $(grep -c '^FAIL ' <<< "$lines")))
  fi
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' <<< "$lines"; then
    result FAIL "session/$name" "exited with status $status, see $logs/$name.log"
  elif [ -z "$lines" ]; then
    result FAIL "session/$name" "printed no result, see $logs/$name.log"
  fi
  echo "check_views: $name took $((SECONDS - start)) s"
}

# Check that every view is there
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift bist"
views="$DESIGN.gds $DESIGN.lef $DESIGN.v ${DESIGN}_physical.v"
for corner in $corners; do
  views="$views ${DESIGN}_$corner.lib ${DESIGN}_$corner.spef"
done
for mode in $modes; do
  views="$views ${DESIGN}_$mode.sdc"
done
for view in $views; do
  if [ -s "$VIEWS_DIR/$view" ]; then
    result PASS "file/$view" "$(stat -L -c %s "$VIEWS_DIR/$view") bytes"
  else
    result FAIL "file/$view" "missing or empty in $VIEWS_DIR"
  fi
done
if [ ! -s "$SIGNOFF_DIR/report.json" ]; then
  result FAIL "file/report.json" "sign-off's report is missing in $SIGNOFF_DIR"
fi

# Check that sign-off's figures are those of the database
# A rebuilt database leaves the older sign-off report in place, and its figures would be compared.
# A configuration with a frozen start lists that database too, so the entry of the checked one is read.
signed=$(python3 -c '
import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
named = [digest for name, digest in inputs.items() if name == sys.argv[2]]
print(" ".join(named or [digest for name, digest in inputs.items() if name.endswith(".odb")]))
' "$SIGNOFF_DIR/report.json" "$VIEWS_DB" 2>/dev/null)
actual=$(sha256sum "$VIEWS_DB" 2>/dev/null | cut -d' ' -f1)
if [ -z "$actual" ]; then
  result FAIL signoff/database "$VIEWS_DB is missing"
elif [ "$signed" = "$actual" ]; then
  result PASS signoff/database "the report in $SIGNOFF_DIR was made on $VIEWS_DB (${actual:0:12})"
elif [ -n "$signed" ]; then
  result FAIL signoff/database "the report in $SIGNOFF_DIR was made on another database (${signed:0:12}), not on $VIEWS_DB (${actual:0:12})"
else
  result FAIL signoff/database "the report in $SIGNOFF_DIR names no database"
fi

# Compare the GDS with the one sign-off checks
if cmp -s "$VIEWS_DIR/$DESIGN.gds" "$VIEWS_GDS"; then
  result PASS gds "same as $VIEWS_GDS"
else
  result FAIL gds "differs from $VIEWS_GDS or one is missing"
fi

# Link the abstract and the physical netlist, and read the models and parasitics
session static VIEWS_CHECK=static

# Time every mode at the slow and fast corners
for mode in $modes; do
  for corner in slow fast; do
    session "${mode}_$corner" VIEWS_CHECK=timing VIEWS_MODE=$mode VIEWS_CORNER=$corner
  done
done

# Compare the readout arcs of every timing model with the full design
for corner in slow typ fast; do
  session "readout_$corner" VIEWS_CHECK=readout VIEWS_CORNER=$corner
done

echo "check_views: $passed passed, $failed failed"
if [ $failed -gt 0 ]; then
  exit 1
fi
