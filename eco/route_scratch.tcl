# Release 1.1 detailed routes on a scratch copy

source flow/common.tcl
set corners [list $setup_corner]
load_stage $::env(ECO_FROM)
set block [ord::get_db_block]
source eco/route.tcl
source eco/route_layers.tcl
set stream [open $::env(ECO_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set parents [eco_read_split $::env(ECO_SPLIT)]
set names [eco_route_names $names $parents]
set region [eco_read_region $::env(ECO_REGION)]

# Keep the region alone, find pin access, then hold the wires there
# The router writes access points back for every pin, which fails on the pins of special nets,
# so pin access runs before any wire is held.
eco_empty_outside $region $names
pin_access
set held [eco_hold_all $names 1]
puts "eco_route: [llength $names] nets and branches to route, [expr {[llength $held] / 2}] wires held"

# Route along the stored global routes
# A marker that a held wire causes stays through every later iteration, so the round stops
# early and the next one frees that wire.
set start [clock seconds]
file delete -force $::env(ECO_REPORT)
detailed_route -output_drc $::env(ECO_REPORT) -droute_end_iter $eco_route_iterations -no_pin_access \
  -disable_via_gen -verbose 1
puts "eco_route: detailed route in [expr {[clock seconds] - $start}] s"
if {![file exists $::env(ECO_REPORT)]} {
  utl::error FLW 237 "the router wrote no report"
}
write_def $::env(ECO_DEF)

# List the markers on routed nets and the held nets that they name
lassign [eco_report_nets $::env(ECO_REPORT) $names $parents] markers nets whole
set stream [open $::env(ECO_REPORT).nets w]
puts $stream "markers $markers"
foreach name $nets {
  puts $stream $name
}
foreach name $whole {
  puts $stream "whole $name"
}
close $stream
puts "eco_route: $markers markers on routed nets"
