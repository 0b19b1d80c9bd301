#!/usr/bin/env bash
# Workload power comparison
set -uo pipefail
cd "$(dirname "$0")/.."

mode=compare
netlist=build/ezhou_hist/1_synth.v
for arg in "$@"; do
  case "$arg" in
    --selftest) mode=selftest ;;
    -*) echo "usage: $0 [--selftest] [NETLIST]"; exit 2 ;;
    *) netlist=$arg ;;
  esac
done

out=${POWER_DIR:-build/power}
tag=power_compare
source_root=.
scope=power_harness/bench/dut
period_ns=11.111
mkdir -p "$out"
source scripts/power_bench.sh

# Check the inputs and tools
[ -f "$netlist" ] || fail "netlist $netlist not found"
for tool in verilator sta perl; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
step "netlist $netlist, output in $out"

# Build the bench on the netlist
write_cell_models
bench_sources
build_bench 2

# Find the windows and dump them
find_windows workload bist
window_of workload
workload_from=$window_from
workload_to=$window_to
window_of bist
bist_from=$window_from
bist_to=$window_to
step "workload window $workload_from to $workload_to ns (offer 256 to the last offer)"
step "bist window $bist_from to $bist_to ns (FIGURE bist_start_ns to bist_end_ns)"
awk -v a="$workload_from" -v b="$workload_to" -v c="$bist_from" -v d="$bist_to" \
  'BEGIN { exit !(b - a > 1000 && d - c > 1000) }' || fail "a window is shorter than 1 us"
dump_windows "workload $workload_from $workload_to" "bist $bist_from $bist_to"

# Power of each window from typical Liberty, in OpenSTA
analyses=()
for test in workload bist; do
  report=$out/$test.power.log
  if fresh "$report" "$out/$test.vcd" scripts/power_compare.tcl constraints/func.sdc constraints/common.tcl; then
    continue
  fi
  step "OpenSTA power of the $test window"
  POWER_LABEL=$test POWER_NETLIST=$netlist POWER_SCOPE=$scope POWER_VCD=$out/$test.vcd \
    sta -no_init -no_splash -threads 1 -exit scripts/power_compare.tcl > "$report.part" 2>&1 &
  analyses+=("$!:$test")
done
for entry in "${analyses[@]}"; do
  wait "${entry%%:*}"
  test=${entry#*:}
  report=$out/$test.power.log
  grep -q "^POWER $test " "$report.part" || fail "OpenSTA gave no power for $test, see $report.part"
  mv "$report.part" "$report"
done
for test in workload bist; do
  awk -v test="$test" '
    $1 == "vcd" { annotated = $2 }
    $1 == "unannotated" { other = $2 }
    END {
      printf "power_compare: %s: %d of %d pins annotated from the dump, the others propagated by OpenSTA\n",
             test, annotated, annotated + other
    }' "$out/$test.power.log"
done

# Take each SRAM clock pin's energy per rising edge
energies=$out/sram_clock_energy.txt
write_sram_energies "$energies"

# Compare the totals, with the labels swapped in the self-test.
# OpenSTA weighs the SRAM clock's conditions by each enable's duty alone, which undercounts
# accesses when MEN, WEN and REN rise together. The SRAM clock power from the counted edges is
# therefore added to the lighter window's total as an upper bound, and the heavier window must
# exceed that bound with its OpenSTA total.
heavy=bist
light=workload
if [ "$mode" = selftest ]; then
  heavy=workload
  light=bist
  step "self-test: the workload window is labelled bist and the bist window workload"
fi
summary=$out/$mode.txt
awk -v heavy="$heavy" -v light="$light" \
    -v workload_ns="$(awk -v a="$workload_from" -v b="$workload_to" 'BEGIN { print b - a }')" \
    -v bist_ns="$(awk -v a="$bist_from" -v b="$bist_to" 'BEGIN { print b - a }')" '
  FILENAME ~ /sram_clock_energy/ { energy[$1, $2] = $3; next }
  /^SRAM_EDGES / {
    window = (FILENAME ~ /workload\.dump\.log$/) ? "workload" : "bist"
    for (code = 0; code < 8; code++) {
      clock_pj[window] += $(code + 3) * energy[$2, code]
      if (code >= 5) accesses[window] += $(code + 3)
    }
    next
  }
  /^POWER / {
    for (i = 3; i < NF; i += 2) value[$2, $i] = $(i + 1)
  }
  END {
    span["workload"] = workload_ns
    span["bist"] = bist_ns
    print "Estimate from typical Liberty (1.20 V, 25 C) with the SRAM typical model, not a sign-off figure"
    printf "%-9s %9s %9s %7s %9s %9s %9s %11s\n", "window", "total mW", "SRAM mW", "SRAM %", "logic mW", "pad mW",
           "clock mW", "accesses/us"
    n = split("bist workload", names, " ")
    for (k = 1; k <= n; k++) {
      window = names[k]
      label = (window == heavy) ? "bist" : "workload"
      total = value[window, "total_mw"]
      macro = value[window, "macro_mw"]
      pad = value[window, "pad_mw"]
      clock_mw[window] = clock_pj[window] / span[window]
      printf "%-9s %9.2f %9.2f %6.1f%% %9.2f %9.2f %9.2f %11.1f\n", label, total, macro, 100 * macro / total,
             total - macro - pad, pad, clock_mw[window], 1000 * accesses[window] / span[window]
    }
    print "SRAM mW is OpenSTA'"'"'s macro group, clock mW the SRAM clock pins'"'"' energy over the counted edges"
    heavy_total = value[heavy, "total_mw"]
    light_bound = value[light, "total_mw"] + clock_mw[light]
    printf "workload upper bound: %.2f mW OpenSTA total plus %.2f mW counted SRAM clock power = %.2f mW\n",
           value[light, "total_mw"], clock_mw[light], light_bound
    if (heavy_total > light_bound) {
      printf "bist is the heavier load: %.2f mW, %.2f mW or %.2f times above the workload upper bound\n",
             heavy_total, heavy_total - light_bound, heavy_total / light_bound
      exit 0
    }
    printf "bist at %.2f mW does not exceed the workload upper bound of %.2f mW\n", heavy_total, light_bound
    exit 1
  }' "$energies" "$out/workload.dump.log" "$out/bist.dump.log" "$out/workload.power.log" "$out/bist.power.log" \
  > "$summary"
verdict=$?
sed 's/^/power_compare: /' "$summary"
step "done"

if [ "$mode" = selftest ]; then
  if [ "$verdict" -ne 0 ]; then
    echo "power_compare: selftest PASS, the swapped windows fail the comparison"
    exit 0
  fi
  echo "power_compare: selftest FAIL, the swapped windows pass the comparison"
  exit 1
fi
if [ "$verdict" -ne 0 ]; then
  echo "power_compare: FAIL"
  exit 1
fi
echo "power_compare: PASS"
exit 0
