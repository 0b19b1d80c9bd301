# Timing repair on the routed database, at one corner and in one mode

source flow/common.tcl
source $block_dir/clock.tcl
source flow/decap.tcl
source flow/reroute.tcl

# Extract a routed database as sign-off does, in a session of its own
# The extractor rewrites the wires that it reads, which the detailed router then rejects as
# non-orthogonal (DRT-1010), so the repair sessions read only the SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $::env(ECO_SPEF).spef

  # Scale the capacitance unit for each corner, as sign-off scales the nominal extraction
  set extraction_cap_scale {slow 1.12 typ 1 fast 0.88}
  set stream [open $::env(ECO_SPEF).spef]
  set text [read $stream]
  close $stream
  foreach {corner scale} $extraction_cap_scale {
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      utl::error FLW 73 "timing_eco: no capacitance unit of 1 PF in $::env(ECO_SPEF).spef"
    }
    set stream [open $::env(ECO_SPEF)_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
  }
  file delete $::env(ECO_SPEF).spef
  exit
}
proc extract_routed {odb spef} {
  exec env ECO_EXTRACT=$odb ECO_SPEF=$spef openroad -no_init -no_splash -exit flow/timing_eco.tcl \
    >@ stdout 2>@ stderr
}

# Load the database at one corner alone
# The corner, the mode and the databases come from the make target.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set corners [list $corner]
set sdc constraints/$mode.sdc
set ::clock_tree_built 1
read_views
read_db $build_dir/$::env(ECO_FROM).odb
read_constraints $sdc
source $block_dir/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $build_dir/timing_eco
file mkdir $eco_dir
set tag ${mode}_$corner
set report $report_dir/6_2_timing_eco_$tag.rpt
file delete -force $report

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer \
  -clock $clock_min_layer-$clock_max_layer

# Note the routed database's cells and nets
# The sessions only place their cells, and the last one routes every net that differs from the
# routed database, with every other wire held.
set routed_spef $eco_dir/routed
set routed_snapshot $eco_dir/routed_snapshot.txt
if {$::env(ECO_FROM) eq "6_route"} {
  extract_routed $build_dir/6_route.odb $routed_spef
  reroute_write_snapshot [reroute_snapshot] $routed_snapshot
}

# Time the extracted routes
# Later sessions read the routed database's SPEF too. Only the nets of the earlier sessions'
# cells differ from it, and they go unannotated until they are routed.
read_spef ${routed_spef}_$corner.spef

# Report the misses
proc report_misses {label} {
  global report
  set stream [open $report a]
  puts $stream "== $label"
  puts $stream [format "worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]
  close $stream
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end >> $report
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
report_misses "before repair in $mode at the $corner corner"

# Take out the decap, so that new and resized cells find room
# The last session puts it back in every gap.
set session_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  } else {
    dict set session_cells [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# Repair slew, capacitance, setup and hold
# Slew, capacitance and setup are repaired at the slow corner in func, and hold in every
# session. Slew and capacitance are repaired with the func case analysis lifted too, as at
# placement. The bist constraints are the func ones, so func covers the bist paths.
if {$corner eq $setup_corner && $mode eq "func"} {
  repair_design
  foreach {object value} $case_analysis_lifted {
    unset_case_analysis $object
  }
  repair_design
  foreach {object value} $case_analysis_lifted {
    set_case_analysis $value $object
  }
}
if {$corner eq $setup_corner && $mode eq "func"} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin($mode)

# Delay the readout outputs to their hold margin at the fast corner
# The data and the forwarded clock leave through equal pads, but the pad's rising edge is
# slower than its falling one, so a falling data edge must start later than the clock. A delay
# cell at a time goes ahead of each output pad until the output keeps its margin.
if {$corner eq $hold_corner && $mode eq "func"} {
  foreach port [get_ports $readout_outputs] {
    set name [get_full_name $port]
    set pad [$block findInst u_pad_[string map {[ _ ] {}} $name]]
    if {$pad eq "NULL"} {
      utl::error FLW 71 "timing_eco: no pad for $name"
    }
    lassign [[$pad findITerm c2p] getAvgXY] found x y
    set added 0
    while {[set slack [get_property [find_timing_paths -path_delay min -to $port] slack]] < $readout_hold_margin} {
      if {$added == $readout_delay_max} {
        utl::error FLW 72 [format "timing_eco: %s keeps %.3f ns of hold after %d delay cells" $name $slack $added]
      }
      insert_buffer -buffer_cell $readout_delay_cell -load_pins [list [sta::find_pin "[$pad getName]/c2p"]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name readout_delay_ -net_name readout_delay_
      incr added
    }
    puts [format "timing_eco: %s hold slack %.3f ns with %d delay cells" $name $slack $added]
  }
}

# Legalize this session's new and resized cells, others held in place
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $session_cells $name] && [dict get $session_cells $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "timing_eco: $changed new or resized cells in $tag"

# Route what differs from the routed database, in the last session
if {[info exists ::env(ECO_ROUTE)]} {
  set snapshot [reroute_read_snapshot $routed_snapshot]
  set routed_cells [dict get $snapshot cells]
  set new_cells 0
  set resized_cells 0
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $routed_cells $name]} {
      incr new_cells
      continue
    }
    lassign [dict get $routed_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized_cells
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved_cells
    }
  }

  # Put the decap back and route the changed nets
  place_decap
  global_route -end_incremental
  set changes [reroute_changes $snapshot]
  puts "timing_eco: $new_cells new, $resized_cells resized and $moved_cells moved cells,\
    [llength [dict get $changes whole]] nets to route again, [llength [dict get $changes branches]] branches"
  set routed [reroute_nets $changes 6_2_timing_eco]

  # Note the routing
  # The routing stops on any marker that it leaves on a routed net, so none is left.
  set stream [open $report a]
  puts $stream "== routed"
  puts $stream "new cells                $new_cells"
  puts $stream "resized cells            $resized_cells"
  puts $stream "moved cells              $moved_cells"
  puts $stream "nets routed again        [llength [dict get $routed whole]]"
  puts $stream "branches routed          [dict get $routed branches]"
  puts $stream "routing method           [dict get $routed method]"
  puts $stream "routing rounds           [dict get $routed rounds]"
  puts $stream "routing time             [dict get $routed seconds] s"
  puts $stream "router violations        0"
  close $stream
} else {
  global_route -end_incremental
}
save_stage $::env(ECO_TO)

# Time the routed result
if {[info exists ::env(ECO_ROUTE)]} {
  extract_routed $build_dir/$::env(ECO_TO).odb $eco_dir/eco
  read_spef $eco_dir/eco_$corner.spef
  report_misses "after repair and routing, extracted, in $mode at the $corner corner"
}
