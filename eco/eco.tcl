# Release 1.1 netlist change on release 1.0's database

source flow/common.tcl
set corners [list $setup_corner]
load_stage $::env(ECO_BASE)
set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]

source eco/netlist.tcl

# Check the loads of every touched net
# The kit's fanout limit of 8 holds for the new and the reused nets alike.
set worst 0
foreach name $eco_touched {
  set net [$block findNet $name]
  set loads 0
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 && ![string match spare_*_tie_*_net $name]} {
    utl::error FLW 221 "$name has $drivers drivers"
  }
  if {$loads > 8} {
    utl::error FLW 222 "$name has $loads loads, over the fanout limit of 8"
  }
  set worst [expr {max($worst, $loads)}]
}
if {[llength [$block getInsts]] != $base_cells} {
  utl::error FLW 223 "the change added or removed cells"
}
puts "eco: [llength $eco_touched] nets touched, at most $worst loads each"

# Save the changed netlist and the nets to route
save_stage 7_1_eco_netlist
set stream [open $build_dir/7_1_eco_nets.txt w]
puts $stream [join $eco_touched "\n"]
close $stream
# Base nets that only gain pins keep their wiring, and the router adds a branch to it
# Each line names the net and its new pins as instance and pin pairs.
set stream [open $build_dir/7_1_eco_branches.txt w]
foreach name $eco_touched {
  if {[dict exists $eco_gained $name] && [lsearch -exact $eco_lost $name] < 0
      && [[$block findNet $name] getWire] ne "NULL"} {
    puts $stream [list $name {*}[dict get $eco_gained $name]]
  }
}
close $stream
set stream [open $report_dir/7_1_eco_spares.txt w]
foreach name $eco_used {
  set inst [$block findInst $name]
  puts $stream "$name [[$inst getMaster] getName]"
}
close $stream

# Keep the base's chain report beside the ECO's database
# The change adds no scan flop, so the scan shift simulation follows the base's chains.
file copy -force [file dirname $::env(ECO_BASE)]/reports/scan_chains.txt $report_dir/scan_chains.txt
