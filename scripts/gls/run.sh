#!/usr/bin/env bash
# Timed gate-level runs
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=check
case "${1:-}" in
  "") ;;
  --selftest) mode=selftest ;;
  *) echo "usage: $0 [--selftest]"; exit 2 ;;
esac

build_dir=${BUILD_DIR:-build/ezhou_hist}
out=${GLS_DIR:-$build_dir/gls}
odb=${GLS_ODB:-$build_dir/6_final.odb}
netlist=${GLS_NETLIST:-$build_dir/6_final.v}
source_root=${GLS_SOURCE_ROOT:-.}
spef=${GLS_SPEF:-$out/$(basename "$odb" .odb).spef}
corners=${GLS_CORNERS:-slow fast}
runs=${GLS_RUNS:-bist jtag jtag_faults readout}
fault_banks=${GLS_FAULT_BANKS:-321}
readout_stop=${GLS_READOUT_STOP:-short sweep with 50% stalls}
period_ns=${GLS_PERIOD_NS:-11.111}
jobs=${GLS_JOBS:-${THREADS:-4}}
timeout_min=${GLS_TIMEOUT_MIN:-90}
min_wire_ps=${GLS_MIN_WIRE_PS:-0.5}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_2048x64_c2_bm_bist
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "gls: FAIL: $*"
  exit 1
}

step() {
  echo "gls: [$((SECONDS - start)) s] $*"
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

# Testbench options of each run
plusargs_of() {
  case "$1" in
    bist) echo "+test=bist" ;;
    jtag) echo "+test=jtag" ;;
    jtag_faults) echo "+test=jtag +sram_fault_banks=$fault_banks" ;;
    readout) echo "+test=readout" ;;
    selftest) echo "+test=bist" ;;
    *) return 1 ;;
  esac
}

# Check the inputs and tools
for tool in openroad verilator iverilog vvp perl timeout stdbuf; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
for source in tb/ezhou_hist_tb.sv tb/sram_model.sv rtl/ezhou_pkg.sv; do
  [ -f "$source_root/$source" ] || fail "$source_root/$source not found"
done
for run in $runs; do
  plusargs_of "$run" > /dev/null || fail "unknown run $run"
done
step "netlist $netlist, bench and package from $source_root, corners $corners, runs $runs, output in $out"
step "Icarus $(iverilog -V 2>&1 | head -n 1 | cut -d' ' -f4), Verilator $(verilator --version | cut -d' ' -f2)"

# Extract the parasitics unless a SPEF is given
if [ -z "${GLS_SPEF:-}" ]; then
  [ -f "$odb" ] || fail "database $odb not found"
  if fresh "$spef" "$odb" scripts/gls/extract.tcl; then
    step "parasitics $spef are up to date"
  else
    step "extracting parasitics from $odb with OpenRCX"
    if ! GLS_ODB=$odb GLS_SPEF=$spef.new THREADS=$threads \
        openroad -no_init -no_splash -exit scripts/gls/extract.tcl > "$out/extract.log" 2>&1 || [ ! -s "$spef.new" ]; then
      tail -n 5 "$out/extract.log"
      fail "extraction, see $out/extract.log"
    fi
    mv "$spef.new" "$spef"
    grep 'RCX-0045' "$out/extract.log" | sed 's/^/gls:   /'
  fi
fi
[ -f "$spef" ] || fail "SPEF $spef not found"

# Write one SDF per corner, and its copy for Icarus
for corner in $corners; do
  sdf=$out/$corner.sdf
  if fresh "$sdf" "$netlist" "$spef" scripts/gls/write_sdf.tcl; then
    step "$corner: SDF is up to date"
  else
    step "$corner: writing the SDF with OpenSTA"
    if ! GLS_CORNER=$corner GLS_NETLIST=$netlist GLS_SPEF=$spef GLS_SDF=$sdf.new BLOCK_DIR=${BLOCK_DIR:-blocks/ezhou_hist} \
        THREADS=$threads openroad -no_init -no_splash -exit scripts/gls/write_sdf.tcl > "$out/$corner.sdf.log" 2>&1 ||
        [ ! -s "$sdf.new" ]; then
      grep -e ERROR -e Error "$out/$corner.sdf.log" | head -n 5
      fail "$corner: SDF not written, see $out/$corner.sdf.log"
    fi
    mv "$sdf.new" "$sdf"
    grep '^write_sdf: .*drivers' "$out/$corner.sdf.log" | sed "s/^write_sdf:/gls:   $corner:/"
  fi
  scripts/gls/sdf_for_icarus.pl "$min_wire_ps" "$sram" "$sdf" "$out/$corner.icarus.sdf.new" > "$out/$corner.icarus.txt" ||
    fail "$corner: SDF copy for Icarus"
  if cmp -s "$out/$corner.icarus.sdf.new" "$out/$corner.icarus.sdf"; then
    rm "$out/$corner.icarus.sdf.new"
  else
    mv "$out/$corner.icarus.sdf.new" "$out/$corner.icarus.sdf"
  fi
  sed "s/^sdf_for_icarus:/gls:   $corner:/" "$out/$corner.icarus.txt"
  grep -q '^sdf_for_icarus: model arc A_CLK A_DOUT min' "$out/$corner.icarus.txt" ||
    fail "$corner: the SDF has no SRAM clock-to-output arc for the SRAM wrapper"
done

# Rename the flat netlist's escaped names for Icarus, dots to slashes as in the SDF copy
sim_netlist=$out/netlist_icarus.v
if ! fresh "$sim_netlist" "$netlist"; then
  grep -q '\\[^ ]*/' "$netlist" && fail "$netlist already has a slash in an escaped name"
  perl -pe 's{(\\\S+)}{ (my $name = $1) =~ tr|.|/|; $name }ge' "$netlist" > "$sim_netlist.new" ||
    fail "netlist renaming"
  mv "$sim_netlist.new" "$sim_netlist"
fi

# Build the reference: the testbench on the zero-delay netlist with Verilator
# The kit's cell models get the same two changes as for the power comparison: the timing
# checks' delayed nets are tied to their pins, and the flop primitives become named modules.
cells=$out/sg13g2_stdcell_2state.v
perl -pe '
  if (/^\s*wire\s+delayed_/) { s/delayed_(\w+)/delayed_$1 = $1/g }
  s/^(\s*)(ihp_dff_r|ihp_dff_sr_1)\s*\(/$1 . $2 . " i_" . $2 . "_" . (++$n) . " ("/e
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells.new" || fail "cell model conversion"
if cmp -s "$cells.new" "$cells"; then
  rm "$cells.new"
else
  mv "$cells.new" "$cells"
fi
reference_sources=(
  scripts/gls/record.sv
  scripts/gls/port_samples.sv
  "$source_root/tb/ezhou_hist_tb.sv"
  "$source_root/rtl/ezhou_pkg.sv"
  "$netlist"
  "$cells"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  tests/power/sg13g2_udp_models.v
  "$source_root/tb/sram_model.sv"
  tests/power/sg13g2_io_pads.v
)
reference=$out/reference/Vgls_record
if fresh "$reference" "${reference_sources[@]}"; then
  step "reference build is up to date"
else
  step "building the reference with Verilator"
  rm -rf "$out/reference"
  if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -j "$threads" --build-jobs "$threads" -DFUNCTIONAL -D_udp_def_ihp_dff_r_ -D_udp_def_ihp_dff_sr_1 \
      --top-module gls_record --Mdir "$out/reference" "${reference_sources[@]}" > "$out/reference.build.log" 2>&1; then
    grep '%Error' "$out/reference.build.log" | head -n 5
    fail "Verilator build, see $out/reference.build.log"
  fi
fi

# Rename the testbench's SRAM model for the timed wrapper, which takes its module name
behaviour=$out/sram_behaviour.sv
perl -pe 's/^module RM_IHPSG13_1P_2048x64_c2_bm_bist\b/module gls_sram_behaviour/' "$source_root/tb/sram_model.sv" > "$behaviour.new" ||
  fail "SRAM model renaming"
[ "$(grep -c '^module gls_sram_behaviour\b' "$behaviour.new")" -eq 1 ] || fail "$source_root/tb/sram_model.sv: no module $sram to rename"
if cmp -s "$behaviour.new" "$behaviour"; then
  rm "$behaviour.new"
else
  mv "$behaviour.new" "$behaviour"
fi

# Copy the kit's cell and pad models with a 1 ps time precision
# Icarus rounds each annotated path delay to the precision of the module that holds it, which
# is 10 ps in the kit's files.
timed_models=()
for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_io/verilog/sg13g2_io.v; do
  copy=$out/$(basename "$model" .v)_1ps.v
  perl -pe 's{^`timescale 1ns/10ps\s*$}{`timescale 1ns/1ps\n}' "$kit/$model" > "$copy.new" || fail "model copy of $model"
  grep -q '^`timescale 1ns/10ps' "$copy.new" && fail "$model: a timescale was left at 10 ps"
  if cmp -s "$copy.new" "$copy"; then
    rm "$copy.new"
  else
    mv "$copy.new" "$copy"
  fi
  timed_models+=("$copy")
done

# Build the replay with Icarus, once per delay of the SDF triples
replay_sources=(
  scripts/gls/replay.sv
  scripts/gls/port_samples.sv
  scripts/gls/sram_timed.sv
  "$behaviour"
  "$sim_netlist"
  "${timed_models[@]}"
)
for delay in min max; do
  if fresh "$out/replay_$delay.vvp" "${replay_sources[@]}"; then
    continue
  fi
  step "building the replay with Icarus, $delay delays"
  if ! iverilog -g2012 -gspecify -ginterconnect "-T$delay" -s gls_replay -o "$out/replay_$delay.vvp" \
      "${replay_sources[@]}" > "$out/replay_$delay.build.log" 2>&1; then
    grep -v -e 'Timing checks are not supported' -e 'sorry: ifnone' "$out/replay_$delay.build.log" | head -n 5
    fail "Icarus build, see $out/replay_$delay.build.log"
  fi
done
awk '
  /sorry: ifnone with an edge-sensitive path/ { ifnone++ }
  /Timing checks are not supported/ { checks++ }
  END { printf "gls:   icarus: %d ifnone edge paths dropped, %d timing-check warnings at compile\n", ifnone, checks }
' "$out/replay_max.build.log"

# Run the references, keeping each one's inputs and samples
# A reference must pass the testbench, and gives the time from which the replay compares.
run_reference() {
  local run=$1
  local period=$2
  local log=$out/$run.reference.log
  local options
  options="$(plusargs_of "$run") +period_ns=$period +verilator+seed+1"
  if fresh "$log" "$reference" && [ "$(cat "$out/$run.reference.options" 2>/dev/null)" = "$options" ]; then
    return 0
  fi
  # shellcheck disable=SC2086
  timeout 1800 "$reference" $options "+stimulus=$out/$run.stim" "+samples=$out/$run.reference.smp" > "$log.part" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log.part"; then
    grep -e 'BENCH FAIL' -e '%Error' "$log.part" | head -n 3
    echo "gls: $run: reference ended with exit $status without BENCH PASS, see $log.part"
    return 1
  fi
  mv "$log.part" "$log"
  echo "$options" > "$out/$run.reference.options"
}

reference_runs=$runs
[ "$mode" = selftest ] && reference_runs=selftest
for run in $reference_runs; do
  period=$period_ns
  [ "$run" = selftest ] && period=${GLS_SELFTEST_PERIOD_NS:-4.0}
  step "$run: reference at $period ns"
  run_reference "$run" "$period" || fail "$run: no reference"
  grep -e '^SRAM model' -e 'BIST passed' -e 'reports failing banks' -e 'read out and match' -e ' done$' -e '^BENCH' \
    "$out/$run.reference.log" | sed "s/^/gls:   $run: /"
done

# Cut the readout run after its short sweeps
# The replay stops at the testbench's line for the named sweep. The sweeps before it read every
# bank's four lanes, and the check below makes sure that their samples tell the lanes apart.
if [ "$mode" = check ] && [[ " $runs " == *" readout "* ]]; then
  stop_us=$(sed -n "s/^\[ *\([0-9.]*\) us\] readout: $readout_stop: .* read out and match$/\1/p" "$out/readout.reference.log" | head -n 1)
  [ -n "$stop_us" ] || fail "readout: no line for '$readout_stop' in $out/readout.reference.log"
  perl -e 'printf "%d\n", $ARGV[0] * 1e6 + 0.5' "$stop_us" > "$out/readout.stop_ps"
  banks=$(sed -n 's/.* core clock [0-9.]* ns, \([0-9]*\) banks, .*/\1/p' "$out/readout.reference.log")
  [ -n "$banks" ] || fail "readout: no bank count in $out/readout.reference.log"
  step "readout: replay up to $stop_us us, the end of '$readout_stop'"
  scripts/gls/lanes.pl "$(sed -n 's/^GLS compare_from_ps //p' "$out/readout.reference.log")" \
    "$(cat "$out/readout.stop_ps")" "$banks" "$out/readout.reference.smp" | sed 's/^/gls:   readout: /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "readout: the reference's samples up to $stop_us us do not tell every lane apart"
fi

# Replay one run at one corner, then compare its samples with the reference's
replay() {
  local run=$1
  local corner=$2
  local stop_ps=$3
  local name=$run.$corner
  local delay=max
  [ "$corner" = fast ] && delay=min
  local log=$out/$name.log
  local from_ps end_ps
  from_ps=$(sed -n 's/^GLS compare_from_ps //p' "$out/$run.reference.log")
  end_ps=$(tail -n 1 "$out/$run.stim" | cut -d' ' -f1)
  [ -n "$stop_ps" ] && end_ps=$stop_ps
  local read_ns
  read_ns=$(sed -n "s/^sdf_for_icarus: model arc A_CLK A_DOUT min \([0-9.]*\) max \([0-9.]*\) ns/\1 \2/p" \
    "$out/$corner.icarus.txt")
  if [ "$delay" = max ]; then read_ns=${read_ns#* }; else read_ns=${read_ns% *}; fi
  local begin=$SECONDS
  # shellcheck disable=SC2046
  timeout --kill-after=30 $((timeout_min * 60)) stdbuf -oL vvp -n "$out/replay_$delay.vvp" -sdf-warn \
    "+sdf=$out/$corner.icarus.sdf" "+sram_read_ns=$read_ns" "+stimulus=$out/$run.stim" "+samples=$out/$name.smp" \
    ${stop_ps:+"+stop_ps=$stop_ps"} $(plusargs_of "$run" | tr ' ' '\n' | grep sram_fault_banks) 2>&1 |
    perl -pe 'BEGIN { $| = 1; $begin = time } s/^(replay|REPLAY)/sprintf("[%5d s] %s", time - $begin, $1)/e' > "$log"
  local status=${PIPESTATUS[0]}
  {
    echo "GLS wall_s $((SECONDS - begin)) vvp_exit $status sram_read_ns=$read_ns"
    if [ "$status" -eq 0 ] && grep -q '^\[.*REPLAY END' "$log"; then
      scripts/gls/compare.pl "$from_ps" "$end_ps" "$out/$run.reference.smp" "$out/$name.smp"
      echo "GLS compare_exit $?"
    else
      echo "GLS compare_exit 2"
    fi
  } > "$out/$name.result" 2>&1
}

# Count the simulator's annotation messages of one run
annotation_summary() {
  perl -ne '
    $cond++ if /SDF WARNING: .*COND not supported/;
    $condelse++ if /SDF WARNING: .*CONDELSE not supported/;
    $check++ if /SDF WARNING: .*TIMINGCHECK not supported/;
    $wire++ if /SDF ERROR: .*Could not find intermodpath/;
    $path++ if /SDF ERROR: .*Unable to match ModPath/;
    $scope++ if /SDF ERROR: .*(Cannot find|Unable to find) /;
    $parse++ if /SDF ERROR: .*(Syntax error|Invalid|Too many errors|malformed)/;
    END {
      printf "%d COND and %d CONDELSE IOPATH ignored, %d TIMINGCHECK blocks ignored, %d INTERCONNECT not found, " .
             "%d IOPATH unmatched, %d instances not found, %d parse errors\n",
             $cond, $condelse, $check, $wire, $path, $scope, $parse;
      exit(($scope + $parse) > 0);
    }' "$1"
}

# Start the replays, at most the job count at a time
pairs=()
if [ "$mode" = selftest ]; then
  pairs=("selftest slow")
else
  for corner in $corners; do
    for run in $runs; do
      pairs+=("$run $corner")
    done
  done
fi
for pair in "${pairs[@]}"; do
  read -r run corner <<< "$pair"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 10
  done
  stop_ps=
  [ "$run" = selftest ] && stop_ps=${GLS_SELFTEST_STOP_PS:-60000000}
  [ "$run" = readout ] && stop_ps=$(cat "$out/readout.stop_ps")
  step "$run at $corner: replay started"
  replay "$run" "$corner" "$stop_ps" &
done
wait
step "replays done"

# Report every run, a missing verdict counting as a failure
failures=0
summary=$out/$mode.txt
: > "$summary"
for pair in "${pairs[@]}"; do
  read -r run corner <<< "$pair"
  name=$run.$corner
  result=$out/$name.result
  wall=$(sed -n 's/^GLS wall_s \([0-9]*\).*/\1/p' "$result")
  vvp_exit=$(sed -n 's/.*vvp_exit \([0-9]*\).*/\1/p' "$result")
  compare_exit=$(sed -n 's/^GLS compare_exit //p' "$result")
  annotated=$(sed -n 's/^\[ *\([0-9]*\) s\] replay: annotation done/\1/p' "$out/$name.log")
  messages=$(annotation_summary "$out/$name.log")
  annotation_ok=$?
  {
    echo "gls: $name: vvp exit ${vvp_exit:-none}, ${wall:-?} s, annotation ${annotated:-?} s, $(grep -o 'sram_read_ns=[0-9.]*' "$result")"
    echo "gls: $name: $messages"
    grep '^compare:' "$result" | sed "s/^compare:/gls: $name:/"
  } | tee -a "$summary"
  if [ "${compare_exit:-2}" -eq 0 ] && [ "$annotation_ok" -eq 0 ]; then
    echo "gls: $name: PASS" | tee -a "$summary"
  else
    echo "gls: $name: FAIL" | tee -a "$summary"
    failures=$((failures + 1))
  fi
done
step "done"

if [ "$mode" = selftest ]; then
  if [ "$failures" -eq 1 ] && grep -q '^GLS compare_exit 1' "$out/selftest.slow.result"; then
    echo "gls: selftest PASS, the slow corner fails at a ${GLS_SELFTEST_PERIOD_NS:-4.0} ns core clock"
    exit 0
  fi
  echo "gls: selftest FAIL, the replay at a ${GLS_SELFTEST_PERIOD_NS:-4.0} ns core clock was not caught by the comparison"
  exit 1
fi
if [ "$failures" -eq 0 ]; then
  echo "gls: PASS, ${#pairs[@]} timed runs match their references"
  exit 0
fi
echo "gls: FAIL, $failures of ${#pairs[@]} timed runs"
exit 1
