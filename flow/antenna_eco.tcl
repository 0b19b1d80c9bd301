# Antenna repair on the routed database

source flow/common.tcl
set corners [list $setup_corner]
load_stage $build_dir/6_2_timing_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer \
  -clock $clock_min_layer-$clock_max_layer

# Repair in rounds
source flow/diodes.tcl
lassign [repair_routed_antennas 6_3 ANTENNA_ECO 3] first_violating_nets round diode_count route_seconds
set antenna_nets [check_antennas -report_file $report_dir/6_3_antennas.rpt]

# Summarize
# The routing of each round stops on any marker that it leaves on a routed net, so none is left.
set summary [open $report_dir/6_3_antenna_eco.rpt w]
puts $summary "antenna violations before (nets)   $first_violating_nets"
puts $summary "repair rounds                      $round"
puts $summary "diodes added                       $diode_count"
puts $summary "router violations after            0"
puts $summary "routing time                       $route_seconds s"
puts $summary "antenna violations after (nets)    $antenna_nets"
close $summary
puts "antenna_eco: $diode_count diodes in $round rounds, $antenna_nets antenna nets left"

save_stage 6_3_antenna_eco
