# Routing stage

source flow/common.tcl

# Load the tree at the setup corner alone
# With several corners in one session, OpenSTA gives a divided clock the slow corner's latency
# up to its divider at every corner, so the reports here stay at the setup corner.
set corners [list $setup_corner]
load_stage $build_dir/5_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $sdc_func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer \
  -clock $clock_min_layer-$clock_max_layer

# Check the tracks against the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pitch_x [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  set pitch_y [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
  if {abs($pitch_x - $track_pitch_x) > 1e-6 || abs($pitch_y - $track_pitch_y) > 1e-6} {
    utl::error FLW 50 "$layer tracks at $pitch_x x $pitch_y um, not $track_pitch_x x $track_pitch_y um"
  }
}

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
utl::teeStringBegin
global_route -congestion_report_file $report_dir/6_congestion.rpt -verbose
set global_log [utl::teeStringEnd]
puts "route: global route in [expr {[clock seconds] - $start}] s"

# Stop on overflow
# Detailed routing takes hours here and never clears an overflowed global route.
set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $global_log] end]
if {$overflow eq ""} {
  utl::error FLW 51 "no overflow total in the global route's report"
}
if {$overflow > 0} {
  utl::error FLW 52 "global route overflows by $overflow"
}
set stream [open $report_dir/6_1_global_route_overflow.txt w]
puts $stream $overflow
close $stream
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew and capacitance on the global routes
# Routed nets run longer than placement's estimate, most of all from the banks to the readout
# buffers. The margins cover the difference to extracted parasitics. The nets behind the case
# analysis are repaired with it lifted, as at placement.
set start [clock seconds]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
foreach {object value} $case_analysis_lifted {
  unset_case_analysis $object
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
foreach {object value} $case_analysis_lifted {
  set_case_analysis $value $object
}
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "route: repair on the global routes in [expr {[clock seconds] - $start}] s"

# Repair antennas on the global routes
# Diodes alone are used, since the detailed routes need not follow a jumper of the global ones.
# The repair places its diodes legally and updates the global routes itself. Most of them turn
# out to have no cause on the detailed routes, and the antenna step trims those off again.
set antenna_cell sg13g2_antennanp
set start [clock seconds]
repair_antennas $antenna_cell -diode_only -iterations 5 -ratio_margin 30
check_placement -verbose
puts "route: antenna repair in [expr {[clock seconds] - $start}] s"

# Fill the row gaps with decap
source flow/decap.tcl
place_decap
save_stage 6_1_global_route

# Detailed route
set start [clock seconds]
detailed_route \
  -output_drc $report_dir/6_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
puts "route: detailed route in [expr {[clock seconds] - $start}] s"

# Report timing on the global routes
# The global routes are in this session alone, so the report is written before the antenna stage.
estimate_parasitics -global_routing
set timing_report $report_dir/6_route_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report

save_stage 6_1_detailed_route
