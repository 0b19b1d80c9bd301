#!/usr/bin/env bash
# Route the ECO's nets in rounds
set -euo pipefail

build_dir=${BUILD_DIR:?BUILD_DIR is not set}
rounds=${ECO_ROUNDS:-8}
list=$build_dir/7_2_eco_nets.txt
failed=$build_dir/7_2_eco_branch_failed.txt
openroad="openroad -no_init -no_splash -exit"
cp "$build_dir/7_1_eco_netlist.odb" "$build_dir/7_2_eco_start.odb"
cp "$build_dir/7_1_eco_nets.txt" "$list"
: > "$failed"

# Route each round from the changed netlist
# A round that leaves markers on held nets routes those nets too in the next one.
for round in $(seq 1 "$rounds"); do
  work=$build_dir/7_2_round$round
  report=$build_dir/reports/7_2_eco_route_round$round.rpt
  echo "eco_route: round $round with $(wc -l < "$list") nets"
  export ECO_NETS=$list ECO_REGION=$work.region ECO_REPORT=$report ECO_DEF=$work.def \
    ECO_BRANCHES=$build_dir/7_1_eco_branches.txt ECO_SPLIT=$work.split ECO_FAILED=$failed
  ECO_FROM=$build_dir/7_2_eco_start.odb ECO_TO=$work.guides.odb $openroad eco/route_guides.tcl
  ECO_FROM=$work.guides.odb $openroad eco/route_scratch.tcl
  markers=$(sed -n 's/^markers //p' "$report.nets")
  if [ "$markers" -eq 0 ]; then
    ECO_FROM=$build_dir/7_2_eco_start.odb ECO_TO=$build_dir/7_2_eco_route.odb $openroad eco/route_splice.tcl
    cp "$list" "$build_dir/7_2_eco_routed_nets.txt"
    cp "$work.split" "$build_dir/7_2_eco_branches.txt"
    echo "eco_route: round $round left no marker on the $(wc -l < "$list") routed nets"
    exit 0
  fi
  added=0
  branches=0
  while read -r name; do
    if [[ $name == whole\ * ]]; then
      echo "${name#whole }" >> "$failed"
      branches=$((branches + 1))
    elif ! grep -qxF -- "$name" "$list"; then
      echo "$name" >> "$list"
      added=$((added + 1))
    fi
  done < <(tail -n +2 "$report.nets")
  echo "eco_route: round $round left $markers markers on routed nets, $added held nets join them," \
    "$branches branches take another anchor or their whole base net"
  added=$((added + branches))
  if [ "$added" -eq 0 ]; then
    echo "eco_route: FAILED, the markers are between routed nets alone, see $report"
    exit 1
  fi
done
echo "eco_route: FAILED, markers left after $rounds rounds"
exit 1
