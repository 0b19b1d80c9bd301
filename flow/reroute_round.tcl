# Routing round of the changed nets, on a scratch copy

source flow/common.tcl
set corners [list $setup_corner]
set work $::env(REROUTE_DIR)
set round $::env(REROUTE_ROUND)
load_stage $work/start.odb
set block [ord::get_db_block]
source flow/reroute.tcl

# Route a round of branches alone on Metal1 and Metal2
# A diode's branch must join its gate's wire on Metal2, the layer whose rule it mends.
set whole [reroute_read_lines $work/whole.txt]
if {[llength $whole] == 0} {
  set_routing_layers -signal Metal1-$signal_min_layer \
    -clock $clock_min_layer-$clock_max_layer
} else {
  set_routing_layers -signal $signal_min_layer-$signal_max_layer \
    -clock $clock_min_layer-$clock_max_layer
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Split the branches off their nets
set cells [reroute_read_lines $work/cells.txt]
set parents [reroute_split_branches [reroute_read_lines $work/branches.txt] \
  [reroute_read_lines $work/failed.txt] $whole $work/round$round.split]
set names [concat $whole [dict keys $parents]]

# Lay the global routes with every other wire in place
# The timing-driven cost crashed the global router once its held copy overflowed (signal 11 in
# CalculatePartialSlack), and the few nets here need no timing weight. Overflow is left to the
# detailed router, whose markers decide the next round.
set held [reroute_hold_all $names]
global_route -critical_nets_percentage 0 -allow_congestion -verbose

# Bring the branches' pin access guides down to Metal2
# The global router adds a guide on the layer above each pin for its access, which the detailed
# router refuses outside its layers.
if {[llength $whole] == 0} {
  set top [[ord::get_db_tech] findLayer $signal_min_layer]
  foreach name $names {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        odb::dbGuide_create $net $top $top [$guide getBox] false
        odb::dbGuide_destroy $guide
      }
    }
  }
}
foreach {net wire} $held {
  reroute_release_net $net $wire
}

# Keep the region and a ring of one bin around it alone
# The routed wires must stay inside the region, so that nothing that the copy leaves out can
# lie within a spacing of them.
set margin [expr {$reroute_margin * $round}]
set region [reroute_region $names $margin]
set context [reroute_grow $region]
reroute_empty_outside $context $names

# Find pin access, then hold the wires in the copy
# The router writes access points back for every pin, which fails on the pins of special nets,
# so pin access runs before any wire is held.
pin_access
set held [reroute_hold_all $names 1 $context]
puts "reroute: [llength $whole] nets and [dict size $parents] branches to route in\
  [dict size [lindex $region 1]] bins of $reroute_bin_size um, [expr {[llength $held] / 2}] wires held"

# Route along the global routes
# A marker on a held wire stays through every iteration, so the round stops after a few, and the
# next round frees that wire.
set report $work/round$round.rpt
file delete -force $report
set start [clock seconds]
detailed_route -output_drc $report -droute_end_iter $::env(REROUTE_ITERATIONS) -no_pin_access \
  -disable_via_gen -verbose 1
puts "reroute: detailed route in [expr {[clock seconds] - $start}] s"
if {![file exists $report]} {
  utl::error FLW 320 "the router wrote no report"
}
write_def $work/round$round.def

# Write the markers, the nets that they name, the failed branches and the nets outside
lassign [reroute_markers $report $names $parents $cells] markers joined failed named
set outside [reroute_outside $names $region]
reroute_write_lines $work/round$round.result [list [list $markers $joined $failed $outside $named]]
puts "reroute: $markers markers on routed nets or changed cells, [llength $named] routed nets and\
  branches and [llength $joined] held nets named, [llength $failed] branches failed,\
  [llength $outside] routed nets outside the region"
