# Release 1.1 worst paths through the new logic

source flow/common.tcl
set corner $::env(ECO_CORNER)
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints $sdc_func
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Output pins of the spare cells that the ECO uses
set stream [open $::env(ECO_SPARES)]
set outputs {}
foreach line [split [string trim [read $stream]] "\n"] {
  set inst [lindex $line 0]
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    lappend outputs $pin
  }
}
close $stream
puts "eco_paths: [llength $outputs] output pins of the used spare cells, $corner corner, func mode"

# Whole design first, so the session can be set beside sign-off's figures
foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts [format "eco_paths: worst %s slack of the design %.3f ns" $label [get_property $path slack]]
}

# Paths through the new cells, worst first
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -through $outputs -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    puts [format "eco_paths: %s slack %.3f ns from %s to %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $side -through $outputs -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3
}

# Every path into the sticky bit
set sticky [get_pins -of_objects [get_nets u_regs.saturated_sticky] -filter "direction == output"]
set sticky_d [get_pins -of_objects [get_cells -of_objects $sticky] -filter "lib_pin_name == D"]
foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -to $sticky_d -sort_by_slack] 0]
  puts [format "eco_paths: sticky bit %s slack %.3f ns from %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  report_checks -path_delay $side -to $sticky_d -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# The flag's hop across the die, from the ten flag registers
set flags {}
for {set bank 0} {$bank < 10} {incr bank} {
  lappend flags {*}[get_cells -of_objects [get_pins -of_objects [get_nets "u_core.bank_saturated\\\[$bank\\\]"] \
    -filter "direction == output"]]
}
foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -from $flags -to $sticky_d -sort_by_slack] 0]
  puts [format "eco_paths: flag hop %s slack %.3f ns from %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
