# Clock tree stage

source flow/common.tcl
source $block_dir/clock.tcl

# Load the placed design at the slow corner alone
# With several corners in one session, OpenSTA gives a divided clock the slow corner's latency up
# to its divider at every corner, so the tree is built and judged here at the slow corner, and
# each corner is repaired in a session of its own.
set corners [list $setup_corner]
load_stage $build_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer \
  -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layer $clock_wire_layer

# Add the spare cell clusters
# They go in ahead of the tree, so that the tree clocks the spare flip-flops.
source flow/spares.tcl

# Find the latest clock arrival at an instance pin, in ns
proc arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Find the pad on a clock's source port
proc source_pad {clock} {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 42 "no pad on the port of $clock"
}

# Find the driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Find a pin's location in um
proc location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Space repeater points along a route
# The route runs in x first and then in y, with a point at both ends and at most one step
# between neighbours.
proc route_points {start end step} {
  lassign $start x0 y0
  lassign $end x1 y1
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$run + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set points {}
  for {set i 0} {$i <= $count} {incr i} {
    set along [expr {$i * $length / $count}]
    if {$along <= $run} {
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]]
    }
  }
  return $points
}

# Chain repeaters from a net to some of its loads
# The repeaters stand at the given points, in order from the driver, and the last one takes
# the loads.
proc insert_repeaters {net loads points cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set index 0
  foreach point $points {
    lassign $point x y
    set repeater [odb::dbInst_create $block $master "${prefix}_$index"]
    $repeater setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${prefix}_net_$index"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    set net $output
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Remove a chain of repeaters
proc remove_repeaters {prefix} {
  set block [ord::get_db_block]
  for {set index 0} {[set repeater [$block findInst "${prefix}_$index"]] ne "NULL"} {incr index} {
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy [$block findNet "${prefix}_net_$index"]
  }
}

# Find the clock path from a register clock pin up to the pad
# Each entry holds a net, its driver's arrival and whether a clock gate drives it.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      break
    }
    set gate [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
    lappend path [list $net [arrival $inst [[$driver getMTerm] getName]] $gate]
    set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# Find the pin of a net nearest to a point
proc nearest_pin {net point} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [location $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

# Build a branch from a tap to some pins and time it
proc try_branch {tap loads points name load_pin} {
  global repeater_cell
  remove_repeaters $name
  insert_repeaters $tap $loads $points $repeater_cell $name
  estimate_parasitics -placement
  return [get_property [get_pins $load_pin] arrival_max_rise]
}

# Hang clock pins on a branch from a tap ahead of a register
# The tap is the latest ungated net on the register's clock path, or else one of the given early
# nets, from which the pins' arrival is no later than the target, and which has room
# for one more load. The branch's first repeater stands beside the tap's pin nearest to the clock
# pins, so that the branch's long wire does not load the tree. Each try is timed again.
proc hang_ahead {loads register target name {early {}}} {
  global repeater_cell repeater_step repeater_delay max_fanout branch_tolerance
  set ungated {}
  foreach entry [clock_path [$register findITerm CLK]] {
    if {[lindex $entry 2]} {
      set ungated {}
    } else {
      lappend ungated $entry
    }
  }
  foreach net $early {
    set driver [driver_of $net]
    lappend ungated [list $net [arrival [$driver getInst] [[$driver getMTerm] getName]] 0]
  }

  # Climb the path until the pins are early enough
  # Nets without room, and nets from which the branch's repeaters alone would be too late, are
  # passed over untried.
  set load [lindex $loads 0]
  set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set room [lmap entry $ungated {
    expr {[llength [[lindex $entry 0] getITerms]] <= $max_fanout ? $entry : [continue]}
  }]
  if {[llength $room] == 0} {
    utl::error FLW 41 "no clock net with room for a branch above [$register getName]"
  }
  foreach entry $room {
    lassign $entry tap driven
    set start [location [nearest_pin $tap [location $load]]]
    set points [route_points $start [location $load] $repeater_step]
    set estimate [expr {$driven + [llength $points] * $repeater_delay}]
    if {$estimate > $target && $entry ne [lindex $room end]} {
      continue
    }
    set time [try_branch $tap $loads $points $name $load_pin]
    if {$time <= $target} {
      break
    }
  }

  # Add repeaters beside the pins while the branch is too early
  # Each one delays the pins by about a repeater's delay, and one that would make them late is
  # taken off again.
  while {$time < $target - $branch_tolerance} {
    lappend points [lindex $points end]
    set padded [try_branch $tap $loads $points $name $load_pin]
    if {$padded > $target} {
      set points [lrange $points 0 end-1]
      set time [try_branch $tap $loads $points $name $load_pin]
      break
    }
    set time $padded
  }
  puts [format "cts: %s from %s over %d repeaters, %.3f ns against a target of %.3f ns" \
    $name [$tap getName] [llength $points] $time $target]
  return $time
}

# Take the SRAM clock pins off the core clock
# The tree builder puts macros on a tree of their own and balances it with the registers, so the
# SRAMs join the tree again after it is built, each on its bank's branch ahead of the registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lappend srams $inst
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] disconnect
  }
}
puts "cts: [llength $srams] SRAM clocks taken off the tree"

# Hold the divided clock's buffer in place
# ro_div_clk is defined on its output and ro_clk counts from there. A fixed driver is never
# cloned by the tree builder.
set divided_source [sta::sta_to_db_pin [lindex [get_property [get_clocks ro_div_clk] sources] 0]]
set divided_buffer [$divided_source getInst]
$divided_buffer setPlacementStatus FIRM

# Keep the divider's output to the divided clock's buffer
# Its other loads, the toggle feedback and the scan path, move behind a buffer beside the
# divider, since a long scan wire there slowed the divided clock's edge to 1 ns.
set divider_output [[$divided_buffer findITerm A] getNet]
set divider [[driver_of $divider_output] getInst]
set divider_loads {}
foreach iterm [$divider_output getITerms] {
  if {[$iterm getIoType] ne "OUTPUT" && [$iterm getInst] ne $divided_buffer} {
    lappend divider_loads $iterm
  }
}
insert_repeaters $divider_output $divider_loads [list [location [$divider findITerm Q]]] \
  $branch_buffer divider_loads

# Find the channel between the SRAM strips
set core [$block getCoreArea]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_top [$core yMax]
set channel_bottom [$core yMin]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] > $core_centre_y} {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  } else {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  }
}
set channel_centre [expr {($channel_top + $channel_bottom) / 2.0 / $dbu}]
set channel_edge_margin 20.0
set channel_top [expr {$channel_top / double($dbu) - $channel_edge_margin}]
set channel_bottom [expr {$channel_bottom / double($dbu) + $channel_edge_margin}]
puts [format "cts: channel from %.1f to %.1f um, centre %.1f um" $channel_bottom $channel_top $channel_centre]

# Build the core clock trunk
# The pad's net crosses the north strip through the gap below the pad, since the SRAM straps
# take Metal5 over the strip. Repeaters start at the strip's edge and run down to the channel centre.
set clock_pad [source_pad clk]
set pad_output [$clock_pad findITerm p2c]
set clock_root [$pad_output getNet]

# Clock the spare flip-flops from the core clock
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match *dfrbpq* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] connect $clock_root
  }
}
set trunk_x [lindex [location $pad_output] 0]
set trunk_points [route_points [list $trunk_x $channel_top] [list $trunk_x $channel_centre] $repeater_step]
set trunk_loads {}
foreach iterm [$clock_root getITerms] {
  if {$iterm ne $pad_output} {
    lappend trunk_loads $iterm
  }
}
set tree_root [insert_repeaters $clock_root $trunk_loads $trunk_points $repeater_cell clk_trunk]
puts "cts: core clock trunk of [llength $trunk_points] repeaters down to [$tree_root getName]"

# Repeat the forwarded clock to its pad
# The chain starts beside the divider's buffer and runs along the channel to the core's edge in
# front of the ro_clk pad, which leaves the test clock mux alone on the buffer's short net. The
# tree builder skips that net, since it would balance the mux against the far pad.
set divided_net [$divided_source getNet]
set forward_pad [source_pad ro_clk]
set forward_input [$forward_pad findITerm c2p]
lassign [location $forward_input] pad_x pad_y
if {$pad_x * $dbu > ([$core xMin] + [$core xMax]) / 2} {
  set edge_x [expr {[$core xMax] / double($dbu) - $channel_edge_margin}]
} else {
  set edge_x [expr {[$core xMin] / double($dbu) + $channel_edge_margin}]
}
set edge_y [expr {min(max($pad_y, $channel_bottom), $channel_top)}]
set forward_points [route_points [location $divided_source] [list $edge_x $edge_y] $repeater_step]
insert_repeaters $divided_net [list $forward_input] $forward_points $repeater_cell ro_clk_forward
set_cts_config -skip_nets [$divided_net getName]
puts "cts: forwarded clock over [llength $forward_points] repeaters to [$forward_pad getName]"

# Build the trees
# The builder's dummy loads balance a branch with a buffer or inverter that drives nothing, so
# they are left out: every clock cell then has a load.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -dont_use_dummy_load \
  -apply_ndr none
$divided_buffer setPlacementStatus PLACED

# Split clock nets over the fanout limit
# Where a gated clock's sinks sit close together, the builder drives up to 16 branches from one
# buffer. The loads, taken in order of x, are shared out among buffers at their groups' centres.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads [list [lindex [location $iterm] 0] $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set groups [expr {int(ceil(double([llength $loads]) / $max_fanout))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set loads [lmap load [lsort -real -index 0 $loads] {lindex $load 1}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    insert_repeaters $net $group [list $centre] $clock_root_buffer clk_split_$split_count
    incr split_count
  }
}
puts "cts: $split_count buffers added to keep clock nets within a fanout of $max_fanout"

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Time with propagated clocks
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_skew -digits 3

# Size the tree's buffers to their loads
# The builder characterizes and places only its root cell, so every leaf is a 16x buffer. From
# the deepest level up, each buffer takes the smallest cell that keeps the edges at its loads
# within the sizing target and adds at most the delay budget to its stage, which bounds the
# insertion that the smaller cells add. Trunk and forwarded-clock repeaters drive long wires and
# keep their cell.
proc stage_timing {inst} {
  set name [$inst getName]
  set start [get_property [get_pins "$name/A"] arrival_max_rise]
  set worst_slew 0.0
  set worst_arrival $start
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $worst_arrival} {
      set worst_arrival $arrival
    }
  }
  return [list $worst_slew [expr {$worst_arrival - $start}]]
}
set sized_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match clk_split_* $name]} {
    continue
  }
  lappend sized_buffers [list [get_property [get_pins "$name/A"] arrival_max_rise] $inst]
}
set size_counts [dict create]
foreach entry [lsort -real -decreasing -index 0 $sized_buffers] {
  set inst [lindex $entry 1]
  set cell [get_cells [$inst getName]]
  set original [[$inst getMaster] getName]
  set original_delay [lindex [stage_timing $inst] 1]
  foreach size $clock_sizes {
    if {$size eq $original} {
      break
    }
    replace_cell $cell $size
    lassign [stage_timing $inst] slew delay
    if {$slew <= $clock_size_slew && $delay - $original_delay <= $clock_size_delay} {
      break
    }
    replace_cell $cell $original
  }
  dict incr size_counts [[$inst getMaster] getName]
}
puts "cts: tree buffers sized to their loads: $size_counts"
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3

# Add early nets beside the trunk's first repeater
# The SRAM and divider branches that must leave ahead of the whole trunk hang on these, which
# keeps the pad's own load to the trunk and them.
set early_nets {}
set trunk_first [[$clock_pad findITerm p2c] getNet]
for {set i 0} {$i < $early_net_count} {incr i} {
  lappend early_nets [insert_repeaters $trunk_first {} [list [list $trunk_x $channel_top]] \
    $repeater_cell clk_early_$i]
}

# Buffer clock pins with a slow edge
# The builder may leave a sink on an upper level's long wire.
set slow_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name==CLK"] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $clock_pin_slew} {
    lappend slow_pins [sta::sta_to_db_pin $pin]
  }
}
foreach iterm $slow_pins {
  regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _ label
  insert_repeaters [$iterm getNet] [list $iterm] [list [location $iterm]] $branch_buffer clk_sink_$label
}
if {[llength $slow_pins] > 0} {
  estimate_parasitics -placement
}
puts "cts: [llength $slow_pins] clock pins above $clock_pin_slew ns buffered"

# Find the mean clock arrival at some registers
proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [arrival $inst CLK]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# Find the registers that launch into some pins
proc launching_registers {pins} {
  set registers {}
  foreach cell [get_fanin -to $pins -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      lappend registers $inst
    }
  }
  return $registers
}

# Hang each SRAM's clock ahead of its bank
# The lead counts from the earliest register that drives one of the SRAM's inputs.
set sram_drivers {}
foreach inst $srams {
  set inputs [get_pins "[$inst getName]/A_*" -filter "direction==input"]
  set earliest ""
  foreach register [launching_registers $inputs] {
    if {$earliest eq "" || [arrival $register CLK] < [arrival $earliest CLK]} {
      set earliest $register
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 40 "no register drives [$inst getName]"
  }
  dict set sram_drivers $inst $earliest
  set loads [lmap pin $sram_clock_pins {$inst findITerm $pin}]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ label
  set target [expr {[arrival $earliest CLK] - $sram_clock_lead}]
  hang_ahead $loads $earliest $target clk_sram_$label $early_nets
}

# Clock the divider ahead by the divided clock's insertion
# The readout port registers on ro_div_clk take data from core clock registers of the readout
# engine. The divider is fed early by the insertion after it (clock-to-output, buffer, test
# clock mux and the divided tree), so that both sides take the same edge.
set divided_registers {}
foreach pin [get_pins -of_objects [all_registers -clock ro_div_clk -edge_triggered] -filter "name==CLK"] {
  lappend divided_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
set divided_inputs [get_pins -of_objects [all_registers -clock ro_div_clk -edge_triggered] -filter "name==D"]
set partners {}
foreach inst [launching_registers $divided_inputs] {
  if {$inst ni $divided_registers && $inst ne $divider} {
    lappend partners $inst
  }
}
set divided_arrival [mean_arrival $divided_registers]
set partner_arrival [mean_arrival $partners]
puts [format "cts: ro_div_clk registers at %.3f ns, %d core clock registers feeding them at %.3f ns" \
  $divided_arrival [llength $partners] $partner_arrival]
set target [expr {[arrival $divider CLK] - ($divided_arrival - $partner_arrival)}]
hang_ahead [list [$divider findITerm CLK]] $divider $target clk_divider $early_nets
puts [format "cts: ro_div_clk registers now at %.3f ns" [mean_arrival $divided_registers]]

# Clock the registers of the tightest outputs early
# The budgets of these pads count the whole clock insertion, so their registers take the clock
# a little ahead of their clock's mean arrival, within the port-register skew allowed around it,
# from the tree or straight from their clock pad's net.
foreach {port lead} $early_output_ports {
  foreach register [launching_registers [get_ports $port]] {
    set clock [get_property [get_pins "[$register getName]/CLK"] clocks]
    set registers [get_cells -of_objects [get_pins -of_objects \
      [all_registers -clock $clock -edge_triggered] -filter "name==CLK"]]
    set target [expr {[mean_arrival [lmap cell $registers {sta::sta_to_db_inst $cell}]] - $lead}]
    if {[arrival $register CLK] <= $target} {
      continue
    }
    regsub -all {[^A-Za-z0-9]+} [$register getName] _ label
    set pad_net [[[source_pad [get_name $clock]] findITerm p2c] getNet]
    hang_ahead [list [$register findITerm CLK]] $register $target clk_port_$label [list $pad_net]
  }
}

# Remove buffers left without a load
# An early net that no branch needed keeps its repeater and nothing else. Spare cells have no
# output net and stay.
set unloaded {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    lappend unloaded [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "cts: [llength $unloaded] unloaded buffers removed: $unloaded"

# Legalize the new buffers
detailed_placement
global_connect
estimate_parasitics -placement

# Take the port budgets from the final tree
read_constraints $sdc_func
estimate_parasitics -placement

# Report the tree
report_clock_skew -digits 3
report_clock_latency -include_internal_latency -digits 3 > $report_dir/5_cts_latency.rpt
set lead_report $report_dir/5_cts_sram_clock.rpt
set stream [open $lead_report w]
puts $stream "SRAM clock lead at the $setup_corner corner (ns): the SRAM clock pin's arrival, the"
puts $stream "earliest register driving the SRAM, the mean of the bank's registers, and the lead"
puts $stream "of the SRAM clock on the earliest register"
puts $stream [format "%-42s %8s %8s %8s %8s" SRAM clock driver bank lead]
foreach inst $srams {
  regsub {\.[^.]+\.[^.]+$} [$inst getName] {} bank
  set bank_registers {}
  foreach other [$block getInsts] {
    if {[string first "$bank." [$other getName]] == 0 && [$other findITerm CLK] ne "NULL"
        && [[$other getMaster] getType] eq "CORE" && [[$other getMaster] getName] ne "sg13g2_slgcp_1"} {
      lappend bank_registers $other
    }
  }
  set clock [arrival $inst A_CLK]
  set driver [arrival [dict get $sram_drivers $inst] CLK]
  set line [format "%-42s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $clock $driver \
    [mean_arrival $bank_registers] [expr {$driver - $clock}]]
  puts $line
  puts $stream $line
}
close $stream

save_stage 5_1_cts_tree
