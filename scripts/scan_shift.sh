#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

mode=check
database=build/ezhou_hist/4_place.odb
report=
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) mode=selftest ;;
    --report) report=${2:-}; shift ;;
    -*) echo "usage: $0 [--selftest] [--report SCAN_CHAINS] [DATABASE]"; exit 2 ;;
    *) database=$1 ;;
  esac
  shift
done
report=${report:-$(dirname "$database")/reports/scan_chains.txt}

out=${SCAN_DIR:-build/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

step() {
  echo "scan_shift: [$((SECONDS - start)) s] $*"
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

# Replace a file only when its new content differs, to keep later steps up to date
update() {
  local target=$1
  if cmp -s "$target.new" "$target"; then
    rm "$target.new"
  else
    mv "$target.new" "$target"
  fi
}

# Check the inputs and tools
[ -f "$database" ] || fail "database $database not found"
[ -f "$report" ] || fail "chain report $report not found"
for tool in openroad yosys verilator perl; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
step "database $database, chain report $report, output in $out"

# Write the logic netlist from the database
netlist=$out/netlist.v
step "writing the netlist with OpenROAD"
if ! SCAN_DB=$database SCAN_NETLIST=$netlist.new \
    openroad -no_init -no_splash -threads 1 -exit tests/scan/write_netlist.tcl > "$out/write_netlist.log" 2>&1 ||
    [ ! -s "$netlist.new" ]; then
  tail -n 5 "$out/write_netlist.log"
  fail "netlist not written, see $out/write_netlist.log"
fi
grep '^write_netlist: ' "$out/write_netlist.log" | sed 's/^write_netlist: /scan_shift:   /'
update "$netlist"

# Derive cell models from the kit's Liberty
# Functions do not change with the corner, so the typical views serve. The scan clock gate has
# no function that yosys reads and comes from tests/scan. Verilator settles the clock buffers
# before any flop takes its edge, so zero-delay models hold behind a clock tree.
cells=$out/sg13g2_liberty_cells.v
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
)
if ! fresh "$cells" "${liberty[@]}"; then
  step "reading cell functions from Liberty with yosys"
  read_commands=""
  for file in "${liberty[@]}"; do
    read_commands+="read_liberty -ignore_miss_func $file; "
  done
  TMPDIR=/tmp yosys -q -p "${read_commands}write_verilog -noattr $cells.new" > "$out/cells.log" 2>&1 ||
    fail "yosys read_liberty, see $out/cells.log"
  mv "$cells.new" "$cells"
fi

# Read the chain table from the report
chains=$out/chains.txt
perl -ne '
  BEGIN { %domain = (clk => 0, ev_clk => 1, tck => 2) }
  if (/^# chain\s+scan_in/) { $table = 1; next }
  if ($table && /^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+\S+$/) {
    my ($chain, $in, $scan_out, $clock, $length) = ($1, $2, $3, $4, $5);
    die "chain $chain: scan_in $in, scan_out $scan_out\n" if $in ne "ev_data[$chain]" || $scan_out ne "ro_data[$chain]";
    die "chain $chain: unknown shift clock $clock\n" unless exists $domain{$clock};
    print "$chain $domain{$clock} $length\n";
    next;
  }
  $table = 0 if $table && /^\s*$/;
' "$report" > "$chains" || fail "chain table in $report"
[ "$(wc -l < "$chains")" -eq 16 ] || fail "$report lists $(wc -l < "$chains") chains, 16 expected"

# Match the report's flops against the netlist's scan flops
# Every scan flop must be on exactly one chain, and every chain's list must have its length.
step "matching the report's chains against the netlist's scan flops"
perl -e '
  my ($netlist, $report, $chains) = @ARGV;
  my (%scan, %listed, %length, %count);
  open(my $in, "<", $netlist) or die "$netlist: $!\n";
  while (<$in>) {
    $scan{$2} = 1 if /^\s*(sg13g2_sdf\w+)\s+\\?(\S+)\s+\(/;
  }
  open($in, "<", $chains) or die "$chains: $!\n";
  while (<$in>) {
    my ($chain, $domain, $length) = split;
    $length{$chain} = $length;
  }
  open($in, "<", $report) or die "$report: $!\n";
  my $chain;
  my $problems = 0;
  while (<$in>) {
    if (/^chain (\d+)$/) { $chain = $1; next }
    next unless defined $chain && /^\s*\d+\s+(rising|falling)\s+(\S+)$/;
    my $name = $2;
    $count{$chain}++;
    if (exists $listed{$name}) { print "scan_shift:   $name is listed twice\n"; $problems++ }
    $listed{$name} = 1;
    if (!exists $scan{$name}) { print "scan_shift:   $name of chain $chain is no scan flop in the netlist\n"; $problems++ }
  }
  for my $name (sort keys %scan) {
    next if exists $listed{$name};
    print "scan_shift:   scan flop $name is on no chain\n";
    $problems++;
  }
  for my $chain (sort { $a <=> $b } keys %length) {
    next if ($count{$chain} // 0) == $length{$chain};
    printf "scan_shift:   chain %d lists %d flops, its length is %d\n", $chain, $count{$chain} // 0, $length{$chain};
    $problems++;
  }
  printf "scan_shift:   %d scan flops in the netlist, %d on the report'"'"'s chains\n", scalar(keys %scan),
    scalar(keys %listed);
  exit($problems > 0);
' "$netlist" "$report" "$chains"
membership=$?
[ "$membership" -le 1 ] || fail "chain membership check stopped"

# Build the harness on one netlist with Verilator
# C++ optimization is off: the build then takes about a third of the time, and the shift
# itself runs for well under a second either way.
build() {
  local name=$1
  local design=$2
  local sources=(
    tests/scan/scan_shift_tb.sv
    "$design"
    "$cells"
    tests/scan/sg13g2_slgcp_1.v
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  )
  simulator=$out/$name/Vscan_shift_tb
  if fresh "$simulator" "${sources[@]}" scripts/scan_shift.sh; then
    step "$name: build is up to date"
    return 0
  fi
  step "$name: building with Verilator $(verilator --version | cut -d' ' -f2)"
  rm -rf "$out/$name"
  if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      -j 2 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -DFUNCTIONAL --top-module scan_shift_tb --Mdir "$out/$name" "${sources[@]}" > "$out/$name.build.log" 2>&1; then
    grep '%Error' "$out/$name.build.log" | head -n 5
    fail "$name: Verilator build, see $out/$name.build.log"
  fi
  step "$name: build done"
}

# Shift every chain and keep the harness's verdict in its log
simulate() {
  local name=$1
  local log=$out/$name.log
  step "$name: shifting all chains"
  timeout 600 "$simulator" "+chains=$chains" > "$log" 2>&1
  local status=$?
  grep -e '^\[' -e '^CHAIN ' -e '^  ' -e '^SCAN ' "$log" | sed "s/^/scan_shift: $name: /"
  if [ "$status" -ne 0 ]; then
    echo "scan_shift: $name: simulation ended with exit $status (124 is the time-out), see $log"
    return 2
  fi
  grep -q '^SCAN PASS' "$log" && return 0
  grep -q '^SCAN FAIL' "$log" && return 1
  echo "scan_shift: $name: no verdict in $log"
  return 2
}

if [ "$mode" = check ]; then
  build design "$netlist"
  simulate design
  verdict=$?
  step "done"
  if [ "$verdict" -eq 0 ] && [ "$membership" -eq 0 ]; then
    echo "scan_shift: PASS"
    exit 0
  fi
  [ "$membership" -eq 0 ] || echo "scan_shift: the report's chains do not cover the netlist's scan flops"
  echo "scan_shift: FAIL"
  exit 1
fi

# Break two chains in a copy of the netlist
# One clk chain gets the scan inputs of its 100th and 110th flops swapped, which closes a loop
# of ten flops and leaves the chain ten flops short. The first ev_clk chain gets the scan input
# of its 50th flop tied low, so no pattern reaches its end.
swap_chain=$(awk '$2 == 0 { print $1; exit }' "$chains")
cut_chain=$(awk '$2 == 1 { print $1; exit }' "$chains")
[ -n "$swap_chain" ] && [ -n "$cut_chain" ] || fail "the report has no clk or no ev_clk chain to break"
flop_at() {
  awk -v chain="$1" -v position="$2" '
    $1 == "chain" { inside = ($2 == chain); next }
    inside && $1 == position { print $3; exit }' "$report"
}
first=$(flop_at "$swap_chain" 100)
second=$(flop_at "$swap_chain" 110)
cut=$(flop_at "$cut_chain" 50)
[ -n "$first" ] && [ -n "$second" ] && [ -n "$cut" ] || fail "the chains to break are too short"
step "self-test: chain $swap_chain swaps the scan inputs of $first and $second"
step "self-test: chain $cut_chain ties the scan input of $cut low"
faulty=$out/netlist_selftest.v
perl -0777 -pe '
  BEGIN { ($first, $second, $cut) = splice(@ARGV, 0, 3) }
  sub scd_of {
    my $name = shift;
    /\\\Q$name\E\s+\([^;]*?\.SCD\(([^()]*?)\)/ or die "no scan input found for $name\n";
    return $1;
  }
  sub set_scd {
    my ($name, $net) = @_;
    s/(\\\Q$name\E\s+\([^;]*?\.SCD\()[^()]*?(\))/$1$net$2/ or die "cannot rewire $name\n";
  }
  my ($first_net, $second_net) = (scd_of($first), scd_of($second));
  set_scd($first, $second_net);
  set_scd($second, $first_net);
  set_scd($cut, "1'"'"'b0");
' "$first" "$second" "$cut" "$netlist" > "$faulty.new" || fail "self-test netlist edit"
update "$faulty"
diff "$netlist" "$faulty" | grep '^[<>]' | sed 's/^/scan_shift: self-test: /'
build selftest "$faulty"
simulate selftest
verdict=$?
step "done"

# Require exactly the two broken chains to fail
wrong=0
for chain in $(seq 0 15); do
  result=$(awk -v chain="$chain" '$1 == "CHAIN" && $2 == chain { print ($NF == "PASS") ? "PASS" : "FAIL" }' "$out/selftest.log")
  if [ "$chain" = "$swap_chain" ] || [ "$chain" = "$cut_chain" ]; then
    expected=FAIL
  else
    expected=PASS
  fi
  if [ "$result" != "$expected" ]; then
    echo "scan_shift: self-test: chain $chain gave '${result:-nothing}', $expected expected"
    wrong=$((wrong + 1))
  fi
done
if [ "$verdict" -eq 1 ] && [ "$wrong" -eq 0 ]; then
  echo "scan_shift: selftest PASS, chains $swap_chain and $cut_chain fail and the other 14 pass"
  exit 0
fi
echo "scan_shift: selftest FAIL"
exit 1
