# Release 1.1 global routes of the touched nets

source flow/common.tcl
set corners [list $setup_corner]
load_stage $::env(ECO_FROM)
set block [ord::get_db_block]
source eco/route.tcl
source eco/route_layers.tcl
set stream [open $::env(ECO_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream

# Split each base net that only gains pins into its held wiring and a branch to route
eco_split_branches [eco_read_branches $::env(ECO_BRANCHES)] $::env(ECO_SPLIT) \
  [eco_read_lines $::env(ECO_FAILED)]
set names [eco_route_names $names [eco_read_split $::env(ECO_SPLIT)]]

# Lay the global routes with every other wire in place
set held [eco_hold_all $names]
global_route -verbose
foreach {net wire} $held {
  eco_release_net $net $wire
}

# Save the routes and the region they cover
set region [eco_region $names $eco_region_margin]
eco_write_region $region $::env(ECO_REGION)
write_db $::env(ECO_TO)
puts "eco_route: global routes of [llength $names] nets and branches in [dict size [lindex $region 1]] bins of $eco_bin_size um"
