# Timing repair after the clock tree, at one corner and in one mode

source flow/common.tcl
source $block_dir/clock.tcl

# Load the tree at one corner alone
# A session with several corners gives ro_div_clk and ro_clk the slow corner's latency up to the
# divider at every corner, so each corner is repaired in a session of its own, as sign-off times it.
# The corner, the mode and the databases come from the make target.
set corner $::env(CTS_CORNER)
set mode $::env(CTS_MODE)
set corners [list $corner]
set sdc constraints/$mode.sdc
set ::clock_tree_built 1
read_views
read_db $build_dir/$::env(CTS_FROM).odb
read_constraints $sdc
source $block_dir/rc.tcl
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer \
  -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Read the constraints again with parasitics
# A load that the constraints set after the first timing is timed wrongly until the parasitics
# are estimated again.
read_constraints $sdc
estimate_parasitics -placement

# Repair setup at the slow corner in func, and hold everywhere
if {$corner eq $setup_corner && $mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin($mode)

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report
set timing_report $report_dir/5_cts_${mode}_${corner}_timing.rpt
set stream [open $timing_report w]
puts $stream "Timing after the clock tree in $mode at the $corner corner"
close $stream
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_clock_skew -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $timing_report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $timing_report

# Report the SRAM paths in func
if {$mode eq "func"} {
  set srams [get_cells -filter "ref_name==$sram_master" *]
  set sram_inputs [get_pins -of_objects $srams -filter "direction==input"]
  set sram_outputs [get_pins -of_objects $srams -filter "direction==output"]
  set sram_report $report_dir/5_cts_sram_${corner}.rpt
  set stream [open $sram_report w]
  puts $stream "SRAM input hold and read paths in func at the $corner corner"
  close $stream
  report_checks -path_delay min -to $sram_inputs -group_path_count 2 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $sram_report
  report_checks -path_delay max -through $sram_outputs -group_path_count 2 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $sram_report

}

save_stage $::env(CTS_TO)
