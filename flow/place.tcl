# Placement stage

source flow/common.tcl
load_stage $build_dir/3_pdn.odb
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer \
  -clock $clock_min_layer-$clock_max_layer

# Fail on an endpoint or clock that the constraints leave out
# An output port that carries a generated clock is the forwarded clock's source, which OpenSTA
# still lists as an endpoint without a delay, so it is noted and passed.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set setup_problems 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {$name in $clock_sources} {
    puts "note: $name is a forwarded clock's source, not an endpoint"
    continue
  }
  incr setup_problems
}
if {$setup_problems > 0} {
  utl::error FLW 30 "check_setup reported $setup_problems problems (see the log above)"
}

# Global placement, timing driven, without region guidance
# The placer already sets each bank's logic in front of its SRAM. A fence holding the front end's
# and addresser's flops at the channel's west end lengthened the wires and failed legalization.
# Buffers that placement sizes for its early, spread-out positions are not kept: repair sizes
# them for the final ones.
global_placement -timing_driven -keep_resize_below_overflow 0 \
  -timing_driven_net_weight_max $place_net_weight_max \
  -density $place_density -pad_left 1 -pad_right 1

# Stitch the scan chains by placed location
source flow/scan.tcl

# Share the tie cells among nearby constant pins
source flow/ties.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair the nets behind the case analysis
# The func constraints hold test_mode low, which makes the scan enable a constant that
# repair_design skips, so a net that reaches every flop would stay unbuffered. Its case analysis
# is lifted for one more repair.
foreach {object value} $case_analysis_lifted {
  unset_case_analysis $object
}
repair_design
foreach {object value} $case_analysis_lifted {
  set_case_analysis $value $object
}
report_design_area

# Repair setup
repair_timing -setup
report_design_area

# Legalize
set max_displacement {500 50}
if {[catch {detailed_placement -max_displacement $max_displacement} message]} {
  save_stage 4_place_failed
  utl::error FLW 32 "legalization failed: $message"
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of new cells
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  utl::error FLW 31 "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
}
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# Report placed timing in func at the slow corner
set timing_report $report_dir/4_place_timing.rpt
set report [open $timing_report w]
puts $report "Placed timing in func at the $setup_corner corner"
puts $report [format "worst slack %.3f ns, total negative slack %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
close $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $timing_report
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_drv.rpt
utl::teeStringBegin
report_design_area
set area_line [string trim [utl::teeStringEnd]]

# Report the placed wire length
set hpwl 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    set box [$net getTermBBox]
    incr hpwl [expr {[$box dx] + [$box dy]}]
  }
}
set hpwl_line [format "placed HPWL %.0f um over signal and clock nets" \
  [expr {$hpwl / double([$block getDbUnitsPerMicron])}]]
puts $hpwl_line
set report [open $report_dir/4_place_area.rpt w]
puts $report $area_line
puts $report $hpwl_line
close $report

save_stage 4_place
