#!/usr/bin/env bash
# Timing budget check
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BUDGET_DIR:-build/budgets}
usage() { echo "usage: $0 [--selftest] DATABASE"; exit 2; }
mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi
[ $# -eq 1 ] || usage
db=$1
if [ ! -f "$db" ]; then
  echo "check_budgets: no database $db"
  exit 1
fi
mkdir -p "$out"

# Run the check with one folder of constraints, give its status
run_check() {
  local name=$1
  local sdc_dir=$2
  local log=$out/$name.log
  echo "check_budgets: $name: $db with $sdc_dir"
  BUILD_DIR=$out BLOCK_DIR=blocks/ezhou_hist THREADS=${THREADS:-4} BUDGET_DB=$db BUDGET_SDC_DIR=$sdc_dir \
    openroad -no_init -no_splash -exit scripts/check_budgets.tcl > "$log" 2>&1
  local rc=$?
  grep '^check_budgets: ' "$log"
  if [ $rc -eq 0 ] && ! grep -q '^check_budgets: PASSED$' "$log"; then
    echo "check_budgets: $name: no verdict in $log"
    rc=1
  fi
  return $rc
}

if [ "$mode" = check ]; then
  run_check check constraints
  exit $?
fi

# Break one budget in a copy of the constraints and expect the check to name it
run_fault() {
  local name=$1
  local expect=$2
  local dir=$out/$name
  rm -rf "$dir"
  cp -r constraints "$dir"
  case $name in
    miso_zero)
      sed -i 's/^set_output_delay -clock clk -max [0-9.]* \[get_ports spi_miso\]/set_output_delay -clock clk -max 0.0 [get_ports spi_miso]/' "$dir/common.tcl"
      grep -q '^set_output_delay -clock clk -max 0.0 \[get_ports spi_miso\]' "$dir/common.tcl" || return 1 ;;
    bist_case)
      echo 'set_case_analysis 0 [get_pins u_core.u_mbist.bist_enable_reg/Q]' >> "$dir/func.sdc" ;;
  esac
  if run_check "$name" "$dir"; then
    echo "check_budgets: selftest $name: the check passed a broken copy"
    return 1
  fi
  if ! grep -q "^check_budgets: FAIL .*$expect" "$out/$name.log"; then
    echo "check_budgets: selftest $name: the check failed without naming $expect"
    return 1
  fi
  echo "check_budgets: selftest $name: caught"
  return 0
}

status=0
run_fault miso_zero "spi_miso" || status=1
run_fault bist_case "MBIST enable hop" || status=1
if [ $status -eq 0 ]; then
  echo "check_budgets: selftest PASSED"
else
  echo "check_budgets: selftest FAILED"
fi
exit $status
