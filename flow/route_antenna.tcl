# Antenna repair on the first detailed route, and the routing stage's summary

source flow/common.tcl
set corners [list $setup_corner]
load_stage $build_dir/6_1_detailed_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer \
  -clock $clock_min_layer-$clock_max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The routing stage wrote its global route's overflow total, which stopped it unless 0
set stream [open $report_dir/6_1_global_route_overflow.txt]
set overflow [string trim [read $stream]]
close $stream
if {![string is integer -strict $overflow]} {
  utl::error FLW 53 "no overflow total in $report_dir/6_1_global_route_overflow.txt"
}

source flow/decap.tcl
source flow/diodes.tcl

# Trim the diodes that the detailed routes do not need
# On one build, 550 of the global route's 696 diodes had no cause on the detailed routes. Each
# goes with only the wire that led to its pin, so nothing is routed again, and decap fills the
# gaps that they leave.
lassign [trim_unneeded_diodes $report_dir/6_route_diodes_trimmed.rpt] diodes_read diodes_trimmed \
  trimmed_nets
place_decap
puts "route: $diodes_trimmed of $diodes_read diodes trimmed from $trimmed_nets nets"

# Repair the antennas left on the routed wires
# Each round puts a diode beside each gate over the rules and routes only the diodes' branches,
# with every other wire held, so it takes minutes where a detailed route of the die takes 15.
lassign [repair_routed_antennas 6_route ANTENNA_ROUTE 3] first_antenna_nets antenna_rounds \
  antenna_added antenna_seconds
puts "route: $first_antenna_nets nets broke the antenna rules after detailed route,\
  $antenna_added diodes in $antenna_rounds rounds, routed in $antenna_seconds s"

# Summarize the routing
# Each marker in the router's report starts with its violation type.
set stream [open $report_dir/6_route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_nets [check_antennas -report_file $report_dir/6_antennas.rpt]
utl::teeStringBegin
report_wire_length -detailed_route -summary
set wire_log [utl::teeStringEnd]
set wire_length 0.0
foreach {match layer length} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)um} $wire_log] {
  set wire_length [expr {$wire_length + $length}]
}
set antenna_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr antenna_diodes
  }
}
set summary [open $report_dir/6_route_summary.rpt w]
puts $summary "global route overflow       $overflow"
puts $summary "router violations           $drc_count"
puts $summary "antenna violations (nets)   $antenna_nets"
puts $summary "antenna diodes              $antenna_diodes"
puts $summary "diodes trimmed, no cause    $diodes_trimmed of $diodes_read, from $trimmed_nets nets"
puts $summary "diodes added after routing  $antenna_added in $antenna_rounds rounds"
puts $summary [format "signal wire length          %.0f um" $wire_length]
puts $summary $wire_log
close $summary

save_stage 6_route
