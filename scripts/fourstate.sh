#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FOURSTATE_DIR:-build/fourstate}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mode=check
case "${1:-}" in
  "") ;;
  --selftest) mode=selftest ;;
  *) echo "usage: $0 [--selftest]"; exit 2 ;;
esac

# Compile and run the testbench on one copy of the RTL, give 0 for a pass
run_check() {
  local name=$1
  local rtl_root=$2
  local dir=$out/$name
  mkdir -p "$dir"

  # Compile the RTL with the kit's cell, SRAM and pad models
  echo "fourstate: $name: compiling $rtl_root/rtl with Icarus $(iverilog -V 2>&1 | head -n 1 | cut -d' ' -f4)"
  local sources
  mapfile -t sources < <(sed "s|^rtl/|$rtl_root/rtl/|" rtl/files.f)
  local harness=tests/fourstate/fourstate_tb.sv
  if [ -f "$rtl_root/$harness" ]; then
    harness=$rtl_root/$harness
  fi
  iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$dir/sim.vvp" \
    "$harness" "${sources[@]}" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$dir/compile.log" 2>&1
  local compile_rc=$?

  # Show what Icarus says about the RTL, leaving out the kit's unsupported ifnone paths
  grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_' "$dir/compile.log" |
    sed "s|^|fourstate: $name: icarus: |"
  sed -n "s/.*sorry: constant selects in always_.*all bits in '\(.*\)')\./\1/p" "$dir/compile.log" | sort | uniq -c |
    while read -r count signal; do
      echo "fourstate: $name: icarus: $count always_comb processes that select from $signal are sensitive to all its bits"
    done
  if [ "$compile_rc" -ne 0 ]; then
    echo "fourstate: $name: compile FAILED (iverilog exit $compile_rc)"
    return 1
  fi

  # Simulate with a time-out
  echo "fourstate: $name: simulating"
  local start=$SECONDS
  timeout 600 vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  local sim_rc=$?
  grep -e '^\[' -e '^FOURSTATE' "$dir/sim.log" | sed "s|^|fourstate: $name: |"
  echo "fourstate: $name: simulation took $((SECONDS - start)) s, vvp exit $sim_rc"

  # Split the RTL's assertion failures at the start of the output checks.
  # Before the first reset every flop is unknown, so an assertion that reset does not gate fails there.
  local check_from_ps
  check_from_ps=$(sed -n 's/.*output checks start at \([0-9.]*\) ns.*/\1/p' "$dir/sim.log" | awk '{ printf "%d", $1 * 1000 }')
  awk -v from="${check_from_ps:-0}" '
    /^ERROR: / { where = $2 }
    /^ *Time: / && where != "" {
      if ($2 < from) early[where]++; else late[where]++
      where = ""
    }
    END {
      for (w in early) printf "early %s %d\n", w, early[w]
      for (w in late) printf "late %s %d\n", w, late[w]
    }' "$dir/sim.log" > "$dir/assertions.txt"
  local late_count=0
  while read -r when where count; do
    if [ "$when" = early ]; then
      echo "fourstate: $name: note: assertion at ${where%:} failed $count times before the reset, on unknown state"
    else
      echo "fourstate: $name: assertion at ${where%:} failed $count times after the checks started"
      late_count=$((late_count + count))
    fi
  done < "$dir/assertions.txt"

  if [ "$sim_rc" -ne 0 ]; then
    echo "fourstate: $name: simulation FAILED (vvp exit $sim_rc, 124 is the time-out)"
    return 1
  fi
  if ! grep -q '^FOURSTATE PASS' "$dir/sim.log"; then
    echo "fourstate: $name: outputs FAILED"
    return 1
  fi
  if [ "$late_count" -gt 0 ]; then
    echo "fourstate: $name: assertions FAILED"
    return 1
  fi
  echo "fourstate: $name: passed"
  return 0
}

# Copy the RTL, apply one fault with a Perl edit, and require the check to find it
run_fault() {
  local name=$1
  local file=$2
  local edit=$3
  local expected=$4
  local root=$out/$name
  rm -rf "$root"
  mkdir -p "$root"
  cp -r rtl "$root/rtl"
  perl -0pi -e "$edit" "$root/rtl/$file"
  if cmp -s "rtl/$file" "$root/rtl/$file"; then
    echo "fourstate: $name: the fault edit did not change rtl/$file"
    return 1
  fi
  diff "rtl/$file" "$root/rtl/$file" | sed "s|^|fourstate: $name: fault: |"
  if run_check "$name" "$root"; then
    echo "fourstate: $name: the check PASSED the faulty RTL"
    return 1
  fi
  if ! grep -q "^FOURSTATE FAIL" "$out/$name/sim.log" || ! grep -q "PROBLEM $expected" "$out/$name/sim.log"; then
    echo "fourstate: $name: the check failed, but not with the expected problem '$expected'"
    return 1
  fi
  echo "fourstate: $name: caught, as expected"
  return 0
}

mkdir -p "$out"
if [ "$mode" = check ]; then
  if run_check rtl "${FOURSTATE_ROOT:-.}"; then
    echo "fourstate: PASS"
    exit 0
  fi
  echo "fourstate: FAIL"
  exit 1
fi

# Self-test on two lost resets: the almost-full register's, which shows only while rst_n is low,
# and the bank owner's, which leaves STATUS and the MBIST capture unknown after the release
caught=0
run_fault afull_reset ev_frontend.sv \
  's/always_ff \@\(posedge ev_clk or negedge ev_rst_n\) begin\s*if \(!ev_rst_n\) begin\s*ev_afull <= 1.b1;\s*end else begin\s*(ev_afull <= [^;]*;)\s*end\s*end/always_ff \@(posedge ev_clk) begin\n    $1\n  end/' \
  'ev_afull unknown' && caught=$((caught + 1))
run_fault owner_reset frame_ctrl.sv \
  's/(if \(!rst_n\) begin\s*)owner <= OWNER_CLEAR;\s*/$1/' \
  'spi_miso unknown' && caught=$((caught + 1))
if [ "$caught" -eq 2 ]; then
  echo "fourstate: selftest PASS, both faults caught"
  exit 0
fi
echo "fourstate: selftest FAIL, $caught of 2 faults caught"
exit 1
