#!/usr/bin/env bash
# Workload power of a final netlist
set -uo pipefail
cd "$(dirname "$0")/.."

mode=run
case "${1:-}" in
  "") ;;
  --selftest) mode=selftest ;;
  *) echo "usage: $0 [--selftest]"; exit 2 ;;
esac

netlist=${POWER_FINAL_NETLIST:-build/ezhou_hist/6_final.v}
odb=${POWER_FINAL_ODB:-build/ezhou_hist/6_final.odb}
spef=${POWER_FINAL_SPEF:-build/signoff/ezhou_hist/parasitics/typ_1p20V_25C.spef}
source_root=${POWER_FINAL_SOURCE_ROOT:-.}
out=${POWER_FINAL_DIR:-build/power_final}
reference_mw=${POWER_FINAL_REFERENCE_MW:-}
threads=${THREADS:-4}
block_dir=${BLOCK_DIR:-blocks/ezhou_hist}
tag=power_final
sdc=constraints/func.sdc
scope=power_harness/bench/dut
period_ns=11.111
test=workload
mkdir -p "$out"
source scripts/power_bench.sh

# Limits of the run
# The window must cover at least 100 us of steady traffic (9,000 core cycles). At most 0.1% of
# the clock network's pins and 0.5% of all signal pins, and of the loaded nets' parasitics, may
# be missing.
min_window_ns=100000
max_unannotated_clock_pct=0.1
max_unannotated_pct=0.5
reference_ratio=0.85

# Check the inputs and tools
for tool in verilator openroad perl sha256sum timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$odb" "$spef" "$sdc" "$source_root/tb/ezhou_hist_tb.sv" "$source_root/rtl/ezhou_pkg.sv"; do
  [ -f "$file" ] || fail "$file not found"
done
step "netlist $netlist, database $odb, parasitics $spef"
step "bench and package from $source_root, output in $out"
step "OpenROAD $(openroad -version 2>&1 | head -n 1 | xargs), Verilator $(verilator --version | cut -d' ' -f2)"

# Print the inputs' checksums
# Start afresh when one of them changed, since a time stamp can't tell two netlists apart.
sha256sum "$netlist" "$odb" "$spef" "$sdc" "$source_root/tb/ezhou_hist_tb.sv" "$source_root/rtl/ezhou_pkg.sv" \
  tests/power/power_harness.sv > "$out/inputs.sha256.new" || fail "checksums of the inputs"
if ! cmp -s "$out/inputs.sha256.new" "$out/inputs.sha256"; then
  rm -rf "$out/obj" "$out"/*.window.log "$out"/*.dump.log "$out"/*.vcd
fi
mv "$out/inputs.sha256.new" "$out/inputs.sha256"
while read -r sum file; do
  step "sha256 $sum $file"
done < "$out/inputs.sha256"

# List the netlist's instances and nets
# An instance line gives its name, master, and 1 when it connects a pin.
list_netlist() {
  local file=$1
  local cells=$2
  local nets=$3
  perl -ne '
    BEGIN {
      open(CELLS, ">", $ARGV[1]) or die;
      open(NETS, ">", $ARGV[2]) or die;
      splice(@ARGV, 1, 2);
      %keyword = map { $_ => 1 } qw(module endmodule input output inout wire assign);
    }
    if (/^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;/) {
      my ($msb, $lsb, $name) = ($1, $2, $3);
      if (defined $msb) {
        my ($low, $high) = $msb < $lsb ? ($msb, $lsb) : ($lsb, $msb);
        print NETS "$name\[$_\]\n" for $low .. $high;
      } else {
        print NETS "$name\n";
      }
    } elsif (/^\s*(\w+)\s+\\?(\S+)\s*\((.*)$/ && !$keyword{$1}) {
      my ($master, $name, $rest) = ($1, $2, $3);
      printf CELLS "%s %s %d\n", $name, $master, ($rest =~ /^\s*\)\s*;/) ? 0 : 1;
    }
  ' "$file" "$cells" "$nets" || fail "netlist listing of $file"
  [ -s "$cells" ] && [ -s "$nets" ] || fail "no instance or net found in $file"
}

# Check a netlist against the database and group the instances
group_instances() {
  local file=$1
  local dir=$2
  mkdir -p "$dir"
  list_netlist "$file" "$dir/netlist_cells.txt" "$dir/netlist_nets.txt"
  BLOCK_DIR=$block_dir POWER_DIR=$dir POWER_ODB=$odb POWER_SDC=$sdc POWER_NETLIST_CELLS=$dir/netlist_cells.txt \
    POWER_NETLIST_NETS=$dir/netlist_nets.txt timeout 1800 openroad -no_init -no_splash -exit \
    scripts/power_final_groups.tcl > "$dir/groups.log" 2>&1
  local status=$?
  grep -e '^MATCH' -e '^GROUPS' "$dir/groups.log" | sed "s/^/$tag:   /"
  [ "$status" -eq 0 ] && grep -q '^MATCH PASS' "$dir/groups.log" && grep -q '^GROUPS' "$dir/groups.log"
}

# Run the power session in a folder that holds the groups
run_power() {
  local dir=$1
  local parasitics=$2
  local vcd_scope=$3
  BLOCK_DIR=$block_dir THREADS=$threads POWER_DIR=$dir POWER_ODB=$odb POWER_SPEF=$parasitics POWER_SDC=$sdc \
    POWER_SCOPE=$vcd_scope POWER_VCD=$vcd POWER_SRAM_LIB=$sram_copy POWER_PERIOD_NS=$period_ns \
    POWER_MAX_UNANNOTATED_PCT=$max_unannotated_pct POWER_MAX_UNANNOTATED_CLOCK_PCT=$max_unannotated_clock_pct \
    timeout 3600 openroad -no_init -no_splash -exit scripts/power_final.tcl > "$dir/power.log" 2>&1
  local status=$?
  grep -e '^PARASITICS' -e '^ACTIVITY' -e '^ANNOTATION' -e '^CHECK' "$dir/power.log" | sed "s/^/$tag:   /"
  [ "$status" -eq 0 ] && grep -q '^CHECK PASS' "$dir/power.log"
}

step "checking the netlist against the database and grouping the instances"
group_instances "$netlist" "$out" || fail "the netlist does not match the database, or grouping failed, see $out/groups.log"

# Write empty models of the physical-only cells that no model file defines
# Fill, decap and pad filler cells have no pin, so an empty module is their whole function.
# A cell with a connection and no model stops the run.
stubs=$out/physical_stubs.v
write_cell_models
bench_sources
models=("${sources[@]:4}")
awk '{ print $2, $3 }' "$out/netlist_cells.txt" | sort -u > "$out/netlist_masters.txt"
grep -ho '^\s*module\s\+\w\+' "${models[@]}" | awk '{ print $2 }' | sort -u > "$out/models.txt"
echo "// Empty models of physical-only cells, written by scripts/power_final.sh" > "$stubs.new"
while read -r master connected; do
  grep -qx "$master" "$out/models.txt" && continue
  [ "$connected" -eq 0 ] || fail "$master has connections in $netlist but no simulation model"
  printf 'module %s ();\nendmodule\n' "$master" >> "$stubs.new"
done < "$out/netlist_masters.txt"
replace_if_changed "$stubs.new" "$stubs"
step "$(grep -c '^module' "$stubs") physical-only cells without a model get an empty one"

# Build the bench on the netlist
# Most of the netlist's nets and cells have names that begin with an underscore, which Verilator
# leaves out of the dump unless told.
bench_sources "$stubs"
build_bench "$threads" --trace-underscore

# Find the window and dump it
find_windows "$test"
window_of "$test"
window_ns=$(awk -v a="$window_from" -v b="$window_to" 'BEGIN { printf "%.1f", b - a }')
step "$test window $window_from to $window_to ns, $window_ns ns (offer 256 to the last offer)"
awk -v span="$window_ns" -v least="$min_window_ns" 'BEGIN { exit !(span >= least) }' ||
  fail "the window of $window_ns ns is shorter than $min_window_ns ns"
dump_windows "$test $window_from $window_to"
vcd=$out/$test.vcd

# Check that the dump covers the window
dump_span=$(awk '
  /^\$timescale/ {
    text = $0
    gsub(/\$timescale|\$end|[ \t]/, "", text)
    unit = text
    sub(/^[0-9]+/, "", unit)
    tick_ns = (text + 0) * ((unit == "fs") ? 1e-6 : (unit == "ps") ? 1e-3 : (unit == "ns") ? 1 : 0)
  }
  /^#/ {
    time = substr($0, 2) + 0
    if (first == "") first = time
    last = time
  }
  END {
    if (tick_ns == 0 || first == "") exit 1
    printf "%.1f %.1f\n", first * tick_ns, (last - first) * tick_ns
  }
' "$vcd") || fail "no time scale or time stamp in $vcd"
read -r dump_from dump_ns <<< "$dump_span"
step "dump from $dump_from ns over $dump_ns ns"
awk -v from="$dump_from" -v span="$dump_ns" -v start="$window_from" -v window="$window_ns" \
  'BEGIN { exit !(from >= start - 1 && from <= start + 1 && span >= 0.99 * window && span <= window + 1) }' ||
  fail "the dump covers $dump_ns ns from $dump_from ns, not the window"

# Print the activity's checksum
# The sum leaves out the dump's $date block, so that two runs of the same inputs give the same sum.
activity_sum=$(awk '
  header && /^[ \t]*\$date/ { skip = 1 }
  skip { if (/\$end/) skip = 0; next }
  /^\$enddefinitions/ { header = 0 }
  { print }
' header=1 "$vcd" | sha256sum | cut -d' ' -f1)
[ "${#activity_sum}" -eq 64 ] || fail "no checksum of $vcd"
echo "$activity_sum  $vcd (without its \$date block)" > "$out/activity.sha256"
step "sha256 $activity_sum $vcd, without its \$date block"

# Copy the SRAM's typical view with a combinational read arc
sram_copy=$out/$(basename "$sram_lib")
perl -pe '
  $read_data = 1 if /^\s*bus\s*\(\s*A_DOUT\s*\)/;
  $count += s/(timing_type\s*:\s*)rising_edge/${1}combinational/ if $read_data;
  END { exit($count == 1 ? 0 : 1) }
' "$sram_lib" > "$sram_copy.new" || fail "expected one clock-to-output arc on A_DOUT in $sram_lib"
replace_if_changed "$sram_copy.new" "$sram_copy"

# Self-test: a netlist, a scope and parasitics that must each fail
if [ "$mode" = selftest ]; then
  cases=0
  failed_as_expected=0

  # Swap the master of the netlist's first clock-tree buffer
  cases=$((cases + 1))
  dir=$out/selftest/netlist
  mkdir -p "$dir"
  perl -pe 's/^(\s*)sg13g2_buf_16(\s+clkbuf_)/$1sg13g2_buf_8$2/ && $done++ if !$done' "$netlist" > "$dir/swapped.v"
  cmp -s "$netlist" "$dir/swapped.v" && fail "self-test: no clock-tree buffer sg13g2_buf_16 to swap in $netlist"
  step "self-test: the first clock-tree buffer's master swapped in the netlist"
  if group_instances "$dir/swapped.v" "$dir"; then
    echo "$tag: self-test: the swapped netlist passed"
  elif grep -q '^MATCH   .* is sg13g2_buf_8 in the netlist and sg13g2_buf_16 in the database' "$dir/groups.log"; then
    failed_as_expected=$((failed_as_expected + 1))
  else
    echo "$tag: self-test: the swapped netlist failed for another reason, see $dir/groups.log"
  fi

  # Read the dump one level above the design
  cases=$((cases + 1))
  dir=$out/selftest/scope
  mkdir -p "$dir"
  cp "$out/groups.tsv" "$out/clock_pins.txt" "$dir/"
  step "self-test: the dump read at the scope ${scope%/*}"
  if run_power "$dir" "$spef" "${scope%/*}"; then
    echo "$tag: self-test: the wrong scope passed"
  elif grep -q '^CHECK FAIL scope: ' "$dir/power.log"; then
    failed_as_expected=$((failed_as_expected + 1))
  else
    echo "$tag: self-test: the wrong scope failed for another reason, see $dir/power.log"
  fi

  # Cut the parasitics after half of their nets
  cases=$((cases + 1))
  dir=$out/selftest/spef
  mkdir -p "$dir"
  cp "$out/groups.tsv" "$out/clock_pins.txt" "$dir/"
  nets=$(grep -c '^\*D_NET' "$spef")
  awk -v keep=$((nets / 2)) '/^\*D_NET/ { if (++count > keep) exit } { print }' "$spef" > "$dir/truncated.spef"
  step "self-test: parasitics cut after $((nets / 2)) of $nets nets"
  if run_power "$dir" "$dir/truncated.spef" "$scope"; then
    echo "$tag: self-test: the truncated parasitics passed"
  elif grep -q '^CHECK FAIL parasitics: ' "$dir/power.log"; then
    failed_as_expected=$((failed_as_expected + 1))
  else
    echo "$tag: self-test: the truncated parasitics failed for another reason, see $dir/power.log"
  fi

  step "done"
  if [ "$failed_as_expected" -eq "$cases" ]; then
    echo "$tag: selftest PASS, the swapped netlist, the wrong scope and the truncated parasitics each fail"
    exit 0
  fi
  echo "$tag: selftest FAIL, $failed_as_expected of $cases bad inputs failed as expected"
  exit 1
fi

# Take the power of the window
step "OpenROAD power of the $test window at the typical corner"
run_power "$out" "$spef" "$scope" || fail "the power run failed a check, see $out/power.log"
[ "$(grep -c '^GROUP ' "$out/power.log")" -eq 6 ] && grep -q '^TOTAL ' "$out/power.log" ||
  fail "a group or the total is missing from $out/power.log"

# Take each SRAM clock pin's energy per rising edge
energies=$out/sram_clock_energy.txt
write_sram_energies "$energies"

# Write the summary and the figures
summary=$out/power_final.txt
figures=$out/figures.txt
awk -v window_ns="$window_ns" -v figures="$figures" -v reference="$reference_mw" -v ratio_limit="$reference_ratio" '
  function add(key, name) {
    sum[key] += total[name]
    sum[key, "count"] += count[name]
    sum[key, "internal"] += internal[name]
    sum[key, "switching"] += switching[name]
    sum[key, "leakage"] += leakage[name]
  }
  function row(label, count, internal, switching, leakage, total) {
    printf "%-22s %8d %10.3f %10.3f %10.4f %10.3f %6.1f%%\n", label, count, internal, switching, leakage, total,
           100 * total / sum["total"]
  }
  function group_row(label, name) {
    row(label, count[name], internal[name], switching[name], leakage[name], total[name])
  }
  function sum_row(label, key) {
    row(label, sum[key, "count"], sum[key, "internal"], sum[key, "switching"], sum[key, "leakage"], sum[key])
  }
  FILENAME ~ /sram_clock_energy/ { energy[$1, $2] = $3; next }
  /^SRAM_EDGES / {
    for (code = 0; code < 8; code++) sram_pj += $(code + 3) * energy[$2, code]
    next
  }
  /^GROUP / {
    count[$2] = $3
    internal[$2] = $4 + 0
    switching[$2] = $5 + 0
    leakage[$2] = $6 + 0
    total[$2] = $7 + 0
    seen++
  }
  END {
    if (seen != 6) exit 2
    n = split("clock_network registers combinational physical_only macros pads", names, " ")
    for (k = 1; k <= n; k++) {
      add("total", names[k])
      if (names[k] != "macros" && names[k] != "pads") add("core", names[k])
    }
    printf "Workload power at the typical corner (1.20 V, 25 C) over %.1f us\n", window_ns / 1000
    printf "%-22s %8s %10s %10s %10s %10s %7s\n", "group (mW)", "cells", "internal", "switching", "leakage", "total",
           "share"
    group_row("clock network", "clock_network")
    group_row("registers", "registers")
    group_row("combinational", "combinational")
    group_row("physical-only cells", "physical_only")
    sum_row("without macros, pads", "core")
    group_row("macros (SRAMs)", "macros")
    group_row("pads", "pads")
    sum_row("total", "total")
    sram_mw = sram_pj / window_ns
    printf "SRAM clock pins by counted accesses: %.3f mW, against %.3f mW for the macros above\n", sram_mw, total["macros"]
    printf "total_mw %.4f\ncore_mw %.4f\nclock_network_mw %.4f\nregisters_mw %.4f\n", sum["total"], sum["core"],
           total["clock_network"], total["registers"] > figures
    printf "combinational_mw %.4f\nphysical_only_mw %.4f\nmacros_mw %.4f\npads_mw %.4f\n", total["combinational"],
           total["physical_only"], total["macros"], total["pads"] > figures
    printf "sram_counted_mw %.4f\nwindow_ns %.1f\n", sram_mw, window_ns > figures
    if (reference != "") {
      printf "without macros and pads: %.3f mW, %.1f%% of the reference %.3f mW (limit %.0f%%)\n", sum["core"],
             100 * sum["core"] / reference, reference, 100 * ratio_limit
      if (sum["core"] > ratio_limit * reference) exit 1
    }
  }' "$energies" "$out/$test.dump.log" "$out/power.log" > "$summary"
verdict=$?
sed "s/^/$tag: /" "$summary"
[ "$verdict" -ne 2 ] || fail "the summary found no group in $out/power.log"
step "done"
if [ "$verdict" -ne 0 ]; then
  echo "$tag: FAIL, the power without macros and pads is over $(awk -v r="$reference_ratio" 'BEGIN { print 100 * r }')% of the reference"
  exit 1
fi
echo "$tag: PASS"
exit 0
