# Clock tree stage

source flow/common.tcl
load_stage $build_dir/4_place.odb
source $block_dir/clock.tcl
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer \
  -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the tree
# They join the tree again after it is built, a branch ahead of their bank's registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    dict set sram_clocks [$inst getName] $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Build the tree
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none

# Merge the tree builder's clones of clock-defining cells
# The builder splits a clock net's other loads onto a copy of its driver, and the ro_clk pad
# then hangs on a copy of the cell whose pin defines ro_div_clk, off the master clock's path.
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> name]} {
    continue
  }
  set original [$block findInst $name]
  if {$original eq "NULL" || ![$original isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set clone_net [$iterm getNet]
    }
  }
  foreach iterm [$original getITerms] {
    if {[$iterm isOutputSignal]} {
      set original_net [$iterm getNet]
    }
  }
  foreach iterm [$clone_net getITerms] {
    if {[[$iterm getInst] getName] ne [$inst getName]} {
      $iterm connect $original_net
    }
  }
  puts "cts: merged [$inst getName] back into $name"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Time with propagated clocks
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Find a pin's latest clock arrival in ns
# The property needs an up-to-date timing graph, which the skew report builds.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
report_clock_skew

# Hang each SRAM clock on its bank's branch ahead of the registers
foreach sram [dict keys $sram_clocks] {
  regsub {\.[^.]+\.[^.]+$} $sram {} bank

  # Find the bank's register nearest the SRAM clock pin
  set clock_pin [[[$block findInst $sram] findITerm [lindex $sram_clock_pins 0]] getBBox]
  set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
  set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {[string first "$bank." [$inst getName]] != 0 || [$inst findITerm CLK] eq "NULL"
        || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no register of $bank found for $sram"
  }

  set target [expr {[clock_arrival [$best getName]/CLK] - $sram_clock_lead}]

  # Collect the branch from the register up to the root
  # A clock gate is passed through its CLK pin, and only nets above the last gate may take
  # the SRAM clock, which must not be gated.
  set branch {}
  set net [[$best findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set gate [expr {[[$driver_inst getMaster] getName] eq "sg13g2_slgcp_1"}]
    set arrival [clock_arrival "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    lappend branch [list $net $arrival $gate]
    set input [$driver_inst findITerm [expr {$gate ? "CLK" : "A"}]]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  set ungated {}
  foreach entry $branch {
    if {[lindex $entry 2]} {
      set ungated {}
    } else {
      lappend ungated $entry
    }
  }
  if {[llength $ungated] == 0} {
    utl::error FLW 41 "no ungated clock net above [$best getName]"
  }

  # Take the first ungated net at least the lead ahead of the register
  set chosen [lindex $ungated end 0]
  foreach entry $ungated {
    if {[lindex $entry 1] <= $target} {
      set chosen [lindex $entry 0]
      break
    }
  }
  foreach pin $sram_clock_pins {
    [[$block findInst $sram] findITerm $pin] connect $chosen
  }
  puts [format "sram clock: %s on %s, register %s at %.3f ns" $sram [$chosen getName] \
    [$best getName] [clock_arrival [$best getName]/CLK]]
}
estimate_parasitics -placement

# Report the tree
report_clock_skew
report_clock_latency -include_internal_latency > $report_dir/5_cts_latency.rpt
foreach sram [dict keys $sram_clocks] {
  puts [format "sram clock arrival %s: %.3f ns" $sram [clock_arrival $sram/A_CLK]]
}

# Repair setup and hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report_dir/5_cts_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/5_cts_timing.rpt
report_tns -digits 3 >> $report_dir/5_cts_timing.rpt
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report_dir/5_cts_timing.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report_dir/5_cts_timing.rpt

save_stage 5_cts
