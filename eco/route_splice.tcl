# Release 1.1 routes copied into the changed database

source flow/common.tcl
set corners [list $setup_corner]
load_stage $::env(ECO_FROM)
set block [ord::get_db_block]
source eco/route.tcl
set stream [open $::env(ECO_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream

# Copy each routed net's wiring from the scratch copy's DEF
# A branch is added to its base net's own wire.
set parents [eco_read_split $::env(ECO_SPLIT)]
set routed [eco_route_names $names $parents]
set routing [eco_read_routing $::env(ECO_DEF) $routed]
foreach name $names route $routed {
  eco_encode_wire [$block findNet $name] [dict get $routing $route] [expr {$route ne $name}]
}
write_db $::env(ECO_TO)
puts "eco_route: wiring of [llength $names] nets copied into $::env(ECO_TO), [dict size $parents] of them as branches"
