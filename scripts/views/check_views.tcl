# Read-back of the hand-off views

package require json
source $::env(BLOCK_DIR)/setup.tcl
source scripts/views/corners.tcl
set views_dir $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)
set_thread_count $::env(THREADS)
set failures 0

# Print one result line
proc item {name passed text} {
  global failures
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

# Run a command and fail the item when it errors or warns
proc quiet {name command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
  if {$failed} {
    item $name 0 "$message [lindex $warnings 0]"
  } elseif {[llength $warnings] > 0} {
    item $name 0 "[llength $warnings] warnings, first: [lindex $warnings 0]"
  } else {
    item $name 1 "read without warnings"
  }
}

# Read the figures of sign-off's report
proc signoff_figures {} {
  set stream [open $::env(SIGNOFF_DIR)/report.json]
  set report [json::json2dict [read $stream]]
  close $stream
  return [dict get $report figures]
}

# Read the kit's LEFs
proc read_kit_lefs {} {
  global tech_lef lef_files
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
}

# Find the cell types that belong to the pad ring
proc pad_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match PAD* [$master getType]] || [$master getType] eq "COVER"} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

if {$check eq "static"} {

  # Link the abstract and the physical netlist with the kit's cells
  read_kit_lefs
  quiet lef/read {read_lef $views_dir/$design.lef}
  read_verilog $views_dir/${design}_physical.v
  utl::teeStringBegin
  set failed [catch {link_design $design} message]
  set log [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^\[ERROR ORD-2013\].*$} $log]
  if {$failed || [llength $missing] > 0} {
    item link/physical 0 "link_design: $message [lindex $missing 0]"
  } else {
    set block [ord::get_db_block]
    item link/physical 1 "[llength [$block getInsts]] instances and [llength [$block getBTerms]] ports, no missing master"
  }

  # Compare every port with its pin in the abstract
  # A port's pin must be its bond pads on TopMetal2, one shape for each pad on the port's net.
  set block [ord::get_db_block]
  set die [[ord::get_db] findMaster $design]
  set pad [[ord::get_db] findMaster bondpad_70x70]
  set ports {}
  set signal_ports {}
  set faults {}
  set pads 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend ports $name
    set expected 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getMaster] eq $pad} {
        incr expected
      }
    }
    set mterm [expr {$die eq "NULL" ? "NULL" : [$die findMTerm $name]}]
    if {$mterm eq "NULL"} {
      lappend faults "$name has no pin"
      continue
    }
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signal_ports $name
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "TopMetal2"
            || [$box getDX] != [$pad getWidth] || [$box getDY] != [$pad getHeight]} {
          lappend faults "$name has a shape that is no bond pad on TopMetal2"
        }
        incr shapes
      }
    }
    if {$expected == 0 || $shapes != $expected} {
      lappend faults "$name has $shapes pin shapes for $expected bond pads"
    }
    incr pads $expected
  }
  if {$die ne "NULL"} {
    foreach mterm [$die getMTerms] {
      if {[lsearch -exact $ports [$mterm getName]] < 0} {
        lappend faults "pin [$mterm getName] is no port of the netlist"
      }
    }
  }
  if {[llength $faults] == 0} {
    item lef/pins 1 "[llength $ports] ports, each on its bond pads on TopMetal2 ($pads pads)"
  } else {
    item lef/pins 0 "[llength $faults] faults, first: [lindex $faults 0]"
  }

  # Compare every port with the timing model of each corner
  foreach {corner name} $corner_names {
    set file $views_dir/${design}_$name.lib
    set library ${design}_$name
    utl::teeStringBegin
    set failed [catch {read_liberty $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      item liberty/$name 0 "read_liberty: $message"
      continue
    }
    set dropped [regexp -all -line {^\[WARNING STA-[0-9]+\]} $log]
    set cell [get_lib_cells -quiet $library/$design]
    if {[llength $cell] != 1} {
      item liberty/$name 0 "$file has no cell $library/$design"
      continue
    }
    set pins {}
    foreach pin [get_lib_pins $library/$design/*] {
      lappend pins [get_property $pin name]
    }
    set absent {}
    foreach port $ports {
      if {[lsearch -exact $pins $port] < 0} {
        lappend absent $port
      }
    }

    # Read the corner's voltage and temperature from its name
    regexp {_([0-9]+)p([0-9]+)V_(m?)([0-9]+)C$} $name -> volts decimals sign degrees
    set voltage $volts.$decimals
    set temperature [expr {$sign eq "m" ? -$degrees : $degrees}]
    set stream [open $file]
    set text [read $stream]
    close $stream
    set conditions ""
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> nominal_voltage
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> nominal_temperature
    if {![info exists nominal_voltage] || ![info exists nominal_temperature]} {
      set conditions "no nominal voltage or temperature"
    } elseif {abs($nominal_voltage - $voltage) > 1e-6 || abs($nominal_temperature - $temperature) > 1e-6} {
      set conditions "nominal $nominal_voltage V $nominal_temperature C for a $voltage V $temperature C corner"
    }
    unset -nocomplain nominal_voltage nominal_temperature

    # List the signal ports that the model gives no timing arc
    set timed {}
    set starts [regexp -all -indices -inline {pin\("([^"]+)"\)} $text]
    foreach {whole pin_name} $starts {next_whole next_name} [lrange $starts 2 end] {
      set end [expr {$next_whole eq "" ? [string length $text] : [lindex $next_whole 0]}]
      if {[string first "timing()" [string range $text [lindex $whole 1] $end]] >= 0} {
        lappend timed [string range $text {*}$pin_name]
      }
    }
    set untimed {}
    foreach port $signal_ports {
      if {[lsearch -exact $timed $port] < 0} {
        lappend untimed $port
      }
    }
    if {[llength $untimed] > 0} {
      puts "NOTE liberty/$name: [llength $untimed] signal ports have no timing arc: $untimed"
    }
    if {[llength $absent] > 0} {
      item liberty/$name 0 "[llength $absent] ports missing, first: [lindex $absent 0]"
    } elseif {$conditions ne ""} {
      item liberty/$name 0 $conditions
    } else {
      item liberty/$name 1 "every one of [llength $ports] ports, at $voltage V $temperature C, $dropped reader warnings"
    }
  }

  # Compare the wire capacitance of each corner with sign-off's
  set figures [signoff_figures]
  foreach {corner name} $corner_names {
    set figure wire_capacitance_${name}_pf
    if {![dict exists $figures $figure]} {
      item spef/$name/capacitance 0 "sign-off's report has no $figure"
      continue
    }
    set total 0.0
    set stream [open $views_dir/${design}_$name.spef]
    while {[gets $stream line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set total [expr {$total + [lindex $line 2]}]
      }
    }
    close $stream
    set reference [dict get $figures $figure]
    item spef/$name/capacitance [expr {abs($total - $reference) <= 0.01 * $reference}] \
      [format "%.2f pF against sign-off's %.2f pF (within 1%%)" $total $reference]
  }

} elseif {$check eq "readout"} {

  # Link the netlist at one corner
  set corner $::env(VIEWS_CORNER)
  set name [dict get $corner_names $corner]
  set tag readout/$name
  read_kit_lefs
  define_corners $corner
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_verilog $views_dir/$design.v
  if {[catch {link_design $design} message]} {
    item $tag 0 "link_design: $message"
    exit 1
  }

  # Read the func constraints without the board's driver and OCV
  # The model is written with ideal input edges and without derates, so the full design is timed
  # the same way here. The board's load stays on every output.
  set stream [open $views_dir/${design}_func.sdc]
  set constraints [read $stream]
  close $stream
  set copy [open $::env(VIEWS_WORK)/check/readout_$name.sdc w]
  set loads {}
  foreach line [split $constraints "\n"] {
    if {[regexp {^set_(driving_cell|timing_derate)\s} $line]} {
      continue
    }
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
      dict set loads $port $load
    }
    puts $copy $line
  }
  close $copy
  quiet sdc/$tag {read_sdc $::env(VIEWS_WORK)/check/readout_$name.sdc}
  quiet spef/$tag {read_spef $views_dir/${design}_$name.spef}
  source scripts/views/readout_timing.tcl
  set tolerance [expr {0.02 * [dict get [signoff_figures] period_ns]}]

  # Read the model as the Liberty reader keeps it
  # Every readout output needs a clock-to-output arc from clk, and ro_ready a setup and a hold.
  set file $views_dir/${design}_$name.lib
  if {[catch {read_liberty $file} message]} {
    item $tag 0 "read_liberty: $message"
    exit 1
  }
  set kept {}
  foreach arc_set [[get_lib_cells ${design}_$name/$design] timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL" && [get_name $from] eq "clk"} {
      dict lappend kept [get_name [$arc_set to]] [$arc_set role]
    }
  }
  set missing {}
  foreach port $readout_outputs {
    set port_name [get_full_name $port]
    if {![dict exists $kept $port_name] || "Reg Clk to Q" ni [dict get $kept $port_name]} {
      lappend missing "$port_name from clk"
    }
  }
  foreach role {setup hold} {
    if {![dict exists $kept ro_ready] || $role ni [dict get $kept ro_ready]} {
      lappend missing "ro_ready $role at clk"
    }
  }
  if {[llength $missing] > 0} {
    item $tag 0 "[llength $missing] readout arcs missing, first: [lindex $missing 0]"
    exit 1
  }

  # Find the group that follows a pattern in a text, up to its closing brace
  proc group_after {text pattern} {
    set start [string first $pattern $text]
    if {$start < 0} {
      return ""
    }
    set depth 0
    for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
      set char [string index $text $at]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    return [string range $text $start $at]
  }

  # Look up one table of a pin's timing group from clk at a load
  # The table is interpolated linearly between its loads and beyond its ends, as the reader does.
  proc model_value {text port timing_type table load} {
    set pin [group_after $text "pin(\"$port\") \{"]
    set rest $pin
    while {[set timing [group_after $rest "timing() \{"]] ne ""} {
      set rest [string range $rest [expr {[string first $timing $rest] + [string length $timing]}] end]
      if {![regexp {related_pin : "clk";} $timing] || ![regexp "timing_type : $timing_type;" $timing]} {
        continue
      }
      set group [group_after $timing "$table\("]
      if {![regexp {values\("([^"]+)"\)} $group -> values]} {
        return ""
      }
      set values [split [string map {" " ""} $values] ,]
      if {![regexp {index_1\("([^"]+)"\)} $group -> index]} {
        return [lindex $values 0]
      }
      set index [split [string map {" " ""} $index] ,]
      set last [expr {[llength $index] - 1}]
      set i 0
      while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
        incr i
      }
      set x0 [lindex $index $i]
      set x1 [lindex $index [expr {$i + 1}]]
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }
    return ""
  }

  # Time the full design's readout port
  # Each output's arrival is read from its own setup path against ro_clk, which launches at a
  # rising edge of clk, and the forwarded clock's rise from the capture side of the same paths.
  # The fall of ro_clk is read from the port's own arrival.
  set stream [open $file]
  set text [read $stream]
  close $stream
  sta::find_timing -full_update
  set design_values {}
  set clock_rises {}
  foreach port $readout_outputs {
    set port_name [get_full_name $port]
    if {$port_name eq "ro_clk"} {
      continue
    }
    foreach rf {rise fall} {
      set end [find_timing_paths -${rf}_to $port -path_delay max]
      if {$end eq ""} {
        item $tag 0 "$port_name has no $rf path against ro_clk"
        exit 1
      }
      dict set design_values $port_name/cell_$rf [sta::time_sta_ui [$end data_arrival_time]]
      lappend clock_rises [sta::time_sta_ui [$end target_clk_delay]]
    }
  }
  dict set design_values ro_clk/cell_rise [tcl::mathfunc::max {*}$clock_rises]
  dict set design_values ro_clk/cell_fall [clock_to_output [get_ports ro_clk] fall]
  foreach check {setup hold} {
    foreach rf {rise fall} {
      dict set design_values ro_ready/${check}_$rf [ready_margin $check $rf]
    }
  }

  # Compare every arc with the full design at the board's load
  set worst 0.0
  set worst_arc ""
  set faults {}
  set model_values {}
  dict for {key value} $design_values {
    lassign [split $key /] port arc
    if {$port eq "ro_ready"} {
      lassign [split $arc _] check rf
      set model [model_value $text $port ${check}_rising ${rf}_constraint 0.0]
      set where "ro_ready $check $rf"
    } else {
      if {![dict exists $loads $port]} {
        lappend faults "$port has no load in the func constraints"
        continue
      }
      set model [model_value $text $port rising_edge $arc [dict get $loads $port]]
      set where "$port $arc at [dict get $loads $port] pF"
    }
    if {$model eq ""} {
      lappend faults "$where has no table in the model"
      continue
    }
    set difference [expr {abs($model - $value)}]
    if {$difference > $tolerance} {
      lappend faults [format "%s: %.3f ns in the model, %.3f ns in the full design" $where $model $value]
    }
    if {$difference >= $worst} {
      set worst $difference
      set worst_arc $where
    }
    if {[string match ro_data* $port] || $port eq "ro_valid"} {
      dict set model_values $port/$arc $model
    }
  }
  set clock_edge [model_value $text ro_clk rising_edge cell_rise [dict get $loads ro_clk]]
  set skews {}
  dict for {key model} $model_values {
    lappend skews [expr {$model - $clock_edge}]
  }
  set skews [lsort -real $skews]
  if {[llength $faults] > 0} {
    item $tag 0 "[llength $faults] readout arcs disagree, first: [lindex $faults 0] (within [format %.3f $tolerance] ns)"
  } else {
    item $tag 1 [format "%d arcs from clk to %d ports agree within %.3f ns, worst %.3f ns on %s;\
      data after ro_clk by %.3f to %.3f ns" [dict size $design_values] [expr {[llength $readout_outputs] + 1}] \
      $tolerance $worst $worst_arc [lindex $skews 0] [lindex $skews end]]
  }

} else {

  # Link the netlist at one corner
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set name [dict get $corner_names $corner]
  set tag $mode/$name
  read_kit_lefs
  define_corners $corner
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_verilog $views_dir/$design.v
  utl::teeStringBegin
  set failed [catch {link_design $design} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    item link/$tag 0 "link_design: $message [regexp -inline -line {^\[ERROR.*$} $log]"
    exit 1
  }
  set block [ord::get_db_block]
  item link/$tag 1 "[llength [$block getInsts]] instances, no missing master"

  # Read the mode's constraints and the corner's parasitics
  quiet sdc/$tag {read_sdc $views_dir/${design}_$mode.sdc}
  quiet spef/$tag {read_spef $views_dir/${design}_$name.spef}

  # Check that every driven net has parasitics
  # Unconnected outputs (spare cells, clock tree loads) carry no load, and the nets from a port to
  # its pad are joined by the pad ring's own shapes, which OpenRCX leaves out.
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::teeStringEnd]
  set pads [pad_masters]
  set floating 0
  set pad_nets 0
  set missing {}
  foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $pin_name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL"} {
      incr floating
      continue
    }
    set on_pads 1
    set loads 0
    foreach net_bterm [$net getBTerms] {
      if {[$net_bterm getIoType] ne "INPUT"} {
        incr loads
      }
    }
    foreach net_iterm [$net getITerms] {
      if {[lsearch -exact $pads [[[$net_iterm getInst] getMaster] getName]] < 0} {
        set on_pads 0
      }
      if {[$net_iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      incr floating
    } elseif {$on_pads} {
      incr pad_nets
    } else {
      lappend missing $pin_name
    }
  }
  if {![regexp {Found ([0-9]+) unannotated drivers} $log -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $log -> partial]} {
    item annotation/$tag 0 "report_parasitic_annotation gave no counts"
  } elseif {[llength $missing] > 0 || $partial > 0 || $floating + $pad_nets != $unannotated} {
    item annotation/$tag 0 "[llength $missing] driven nets without parasitics (first [lindex $missing 0]),\
      $partial partial, [expr {$floating + $pad_nets}] of $unannotated unannotated drivers explained"
  } else {
    item annotation/$tag 1 "every driven net annotated, aside from $floating unloaded outputs and $pad_nets port-to-pad nets"
  }

  # Compare the worst slacks with sign-off's
  set figures [signoff_figures]
  set period [dict get $figures period_ns]
  set tolerance [expr {0.02 * $period}]
  foreach {check min_max} {setup -max hold -min} {
    set figure ${check}_slack_${mode}_${name}_ns
    set slack [sta::worst_slack $min_max]
    if {![dict exists $figures $figure]} {
      item $check/$tag 0 "sign-off's report has no $figure"
      continue
    }
    set reference [dict get $figures $figure]
    if {abs($slack) > 1e6} {
      item $check/$tag 0 "no timed path, against sign-off's $reference ns"
      continue
    }
    item $check/$tag [expr {abs($slack - $reference) <= $tolerance}] \
      [format "worst %.3f ns against sign-off's %.3f ns (within %.3f ns)" $slack $reference $tolerance]
  }
}

if {$failures > 0} {
  puts "check_views: $failures failed"
  exit 1
}
