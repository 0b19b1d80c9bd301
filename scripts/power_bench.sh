# Power bench steps
# The power scripts source this file after setting tag, out, period_ns, source_root and netlist.

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
simulator=$out/obj/Vpower_harness
start=$SECONDS

fail() {
  echo "$tag: FAIL: $*"
  exit 1
}

step() {
  echo "$tag: [$((SECONDS - start)) s] $*"
}

# Give 0 when the first file exists and is newer than every other one
fresh() {
  local target=$1
  shift
  [ -s "$target" ] || return 1
  local source
  for source in "$@"; do
    [ "$target" -nt "$source" ] || return 1
  done
  return 0
}

# Move a new file into place unless it equals the old one, which keeps the old time stamp
replace_if_changed() {
  local new=$1
  local target=$2
  if cmp -s "$new" "$target"; then
    rm "$new"
  else
    mv "$new" "$target"
  fi
}

# Derive two-state cell models from the kit's
# Verilator leaves the timing checks' delayed nets undriven, so each is tied to its pin here,
# and the flip-flop primitives that tests/power replaces get instance names.
cells=$out/sg13g2_stdcell_2state.v
write_cell_models() {
  perl -pe '
    if (/^\s*wire\s+delayed_/) { s/delayed_(\w+)/delayed_$1 = $1/g }
    s/^(\s*)(ihp_dff_r|ihp_dff_sr_1)\s*\(/$1 . $2 . " i_" . $2 . "_" . (++$n) . " ("/e
  ' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells.new" || fail "cell model conversion"
  replace_if_changed "$cells.new" "$cells"
}

# Bench sources, with the netlist at position 3
bench_sources() {
  sources=(
    tests/power/power_harness.sv
    "$source_root/tb/ezhou_hist_tb.sv"
    "$source_root/rtl/ezhou_pkg.sv"
    "$netlist"
    "$cells"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    tests/power/sg13g2_udp_models.v
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    tests/power/sg13g2_io_pads.v
    tests/power/sram_access_count.sv
    "$@"
  )
}

# Build the bench on the netlist with VCD tracing
# Arguments: Verilator's job count, then its extra options. Gate optimization is off because,
# with tracing, it stops Verilator 5.046 with an internal error in V3Localize on this netlist.
build_bench() {
  local jobs=$1
  shift
  if fresh "$simulator" "${sources[@]}"; then
    step "bench build is up to date"
    return
  fi
  step "building the bench on the netlist with Verilator $(verilator --version | cut -d' ' -f2)"
  rm -rf "$out/obj"
  if ! verilator --binary --timing --timescale 1ns/1ps --trace-vcd -fno-gate "$@" \
      -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --build-jobs "$jobs" \
      -DFUNCTIONAL -D_udp_def_ihp_dff_r_ -D_udp_def_ihp_dff_sr_1 \
      --top-module power_harness --Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1; then
    grep '%Error' "$out/build.log" | head -n 5
    fail "Verilator build, see $out/build.log"
  fi
  step "build done"
}

# Start one test in the background and note its process in jobs_started
jobs_started=()
simulate() {
  local log=$1
  local test=$2
  shift 2
  timeout 1800 "$simulator" "+test=$test" "$@" "+period_ns=$period_ns" > "$log" 2>&1 &
  jobs_started+=("$!:$test")
}

# Wait for the started tests, requiring a clean exit and one line in each log
finish_all() {
  local suffix=$1
  local need=$2
  local entry status test log
  for entry in "${jobs_started[@]}"; do
    wait "${entry%%:*}"
    status=$?
    test=${entry#*:}
    log=$out/$test.$suffix.part
    if [ "$status" -ne 0 ] || ! grep -q "$need" "$log"; then
      grep -e 'BENCH FAIL' -e '%Error' "$log" | head -n 3
      fail "+test=$test ended with exit $status without '$need', see $log (124 is the time-out)"
    fi
    mv "$log" "$out/$test.$suffix.log"
  done
  jobs_started=()
}

# Find the windows from full runs without a dump
find_windows() {
  local test
  for test in "$@"; do
    if ! fresh "$out/$test.window.log" "$simulator"; then
      step "running +test=$test to find its window"
      simulate "$out/$test.window.part" "$test"
    fi
  done
  finish_all window '^BENCH PASS'
}

# Set window_from and window_to to a test's window in ns
# The workload window runs from the 256th offered event, which the bench also leaves out of its
# event rate, to the last offer. The BIST window is the bench's own.
window_of() {
  local test=$1
  local log=$out/$test.window.log
  case "$test" in
    workload)
      window_from=$(sed -n 's/^WINDOW steady_from_ns //p' "$log")
      window_to=$(sed -n 's/^WINDOW last_offer_ns //p' "$log")
      ;;
    bist)
      window_from=$(sed -n 's/^FIGURE bist_start_ns //p' "$log")
      window_to=$(sed -n 's/^FIGURE bist_end_ns //p' "$log")
      ;;
    *) fail "no window is defined for +test=$test" ;;
  esac
  [ -n "$window_from" ] && [ -n "$window_to" ] || fail "a window bound of +test=$test is missing from $log"
}

# Dump each test's window, the harness stopping the run at its end
# Arguments: pairs of test and window, such as "workload 86470.0 401350.0".
dump_windows() {
  local entry test from to edges
  local tests=()
  for entry in "$@"; do
    read -r test from to <<< "$entry"
    tests+=("$test")
    if fresh "$out/$test.vcd" "$out/$test.window.log"; then
      step "$test dump is up to date"
      continue
    fi
    step "running +test=$test with a dump from $from to $to ns"
    rm -f "$out/$test.vcd"
    simulate "$out/$test.dump.part" "$test" "+dump_file=$out/$test.vcd" "+dump_from_ns=$from" "+dump_to_ns=$to"
  done
  [ "${#jobs_started[@]}" -eq 0 ] && return
  finish_all dump '^WINDOW dump ends'
  for test in "${tests[@]}"; do
    [ -s "$out/$test.vcd" ] || fail "no dump $out/$test.vcd"
    edges=$(grep -c '^SRAM_EDGES ' "$out/$test.dump.log")
    [ "$edges" -gt 0 ] || fail "no SRAM clock counts in $out/$test.dump.log"
    step "$test dump $(du -h "$out/$test.vcd" | cut -f1), $((edges / 2)) SRAM clock counters"

    # Drop the real-valued changes from the dump
    # Verilator also dumps the harness's real time stamps, and OpenSTA's VCD reader stops on a real
    # value change (Error: stoll). The design has no real signal.
    sed -i '/^r[^ ]* /d' "$out/$test.vcd"
  done
}

# Take each SRAM clock pin's energy per rising edge from the typical Liberty, indexed by {MEN, WEN, REN}
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib
write_sram_energies() {
  local energies=$1
  local pin
  for pin in A_CLK A_BIST_CLK; do
    awk -v pin="$pin" '
      $0 ~ "pin\\(" pin "\\)" { inside = 1; next }
      inside && /^[ \t]*pin\(/ { inside = 0 }
      inside && /when[ \t]*:/ {
        condition = $0
        sub(/.*when[ \t]*:[ \t]*"/, "", condition)
        sub(/".*/, "", condition)
        gsub(/[ \t]/, "", condition)
        rise = 0
      }
      inside && /rise_power/ { rise = 1 }
      inside && rise && /values/ {
        energy = $0
        sub(/.*values[ \t]*\([ \t]*"?/, "", energy)
        sub(/[" \t]*\).*/, "", energy)
        code = 0
        count = split(condition, terms, "&")
        for (i = 1; i <= count; i++) {
          if (terms[i] ~ /^!/) continue
          if (terms[i] ~ /MEN$/) code += 4
          else if (terms[i] ~ /WEN$/) code += 2
          else if (terms[i] ~ /REN$/) code += 1
        }
        print pin, code, energy
        rise = 0
      }' "$sram_lib"
  done > "$energies"
  [ "$(wc -l < "$energies")" -eq 16 ] || fail "expected 8 clock conditions per SRAM clock pin in $sram_lib"
}
