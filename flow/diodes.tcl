# Antenna diodes on a routed database

source flow/reroute.tcl

# List the gates that an antenna report shows over the rules
# A pin's entry ends in VIOLATED on the layer whose ratio is over the limit. Each gate is given
# once, as its net and pin.
proc antenna_gates {antenna_report} {
  set stream [open $antenna_report]
  set gates {}
  set net_name ""
  set pin_name ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net_name $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin_name $name
    } elseif {[string match "*VIOLATED*" $line]} {
      if {[lsearch -exact $gates [list $net_name $pin_name]] < 0} {
        lappend gates [list $net_name $pin_name]
      }
    }
  }
  close $stream
  return $gates
}

# Put a diode beside each gate that an antenna report shows over the rules
# The diode takes the place of a decap cell near the gate, and smaller decap cells fill what it
# leaves where they fit. The diodes are named PREFIX_N. Returns the map of each diode's pin to its
# gate's pin, from which the diode's branch is routed.
proc add_diodes {antenna_report prefix} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set small_decap [[ord::get_db] findMaster sg13g2_decap_4]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set diode_pin [[$diode_master findMTerm A] getBBox]
  set diode_pin_x [expr {([$diode_pin xMin] + [$diode_pin xMax]) / 2}]

  # Collect the decap cells by row
  set decaps [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      dict lappend decaps [[$inst getBBox] yMin] $inst
    }
  }

  set gates [antenna_gates $antenna_report]
  if {[llength $gates] == 0} {
    utl::error FLW 90 "no violating gate found in $antenna_report"
  }

  set anchors [dict create]
  set name_index 0
  foreach gate $gates {
    lassign $gate net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      utl::error FLW 91 "$net_name or $pin_name is not in the database"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set gate_y [[[$iterm getInst] getBBox] yMin]
    set in_rows [expr {![[[$iterm getInst] getMaster] isBlock]}]

    # Find the decap cell with a diode site under the pin
    # The rules broken here are Metal2's, and a diode protects its gate only where its branch
    # joins the gate's Metal2. Metal2 runs upright, so the diode goes in the next row up or down at
    # the pin's x, where the branch is one straight Metal2 wire. A diode in the gate's own row is
    # joined along the row on Metal3 and protects nothing, so that row counts 20 um further off.
    # An SRAM input stands outside the rows, so its diode takes the row nearest to the pin.
    set best ""
    set best_distance 0
    set best_x 0
    dict for {row_y row_decaps} $decaps {
      if {$in_rows} {
        if {abs($row_y - $gate_y) > $row_height} {
          continue
        }
        set penalty [expr {$row_y == $gate_y ? 20000 : 0}]
      } else {
        set penalty [expr {abs($row_y + $row_height / 2 - $pin_y)}]
      }
      foreach decap $row_decaps {
        set box [$decap getBBox]
        set x [expr {$pin_x - $diode_pin_x}]
        set x [expr {max([$box xMin], min([$box xMax] - [$diode_master getWidth], $x))}]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
        set distance [expr {abs($x + $diode_pin_x - $pin_x) + $penalty}]
        if {$best eq "" || $distance < $best_distance} {
          set best $decap
          set best_distance $distance
          set best_x $x
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 92 "no decap cell near $pin_name"
    }

    # Swap it for the diode and what decap still fits on either side
    set box [$best getBBox]
    set x $best_x
    set y [$box yMin]
    set orient [$best getOrient]
    dict set decaps $y [lsearch -all -inline -not -exact [dict get $decaps $y] $best]
    odb::dbInst_destroy $best
    while {[$block findInst ${prefix}_$name_index] ne "NULL"
           || [$block findInst DECAP_${prefix}_${name_index}_0] ne "NULL"} {
      incr name_index
    }
    set diode [odb::dbInst_create $block $diode_master ${prefix}_$name_index]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    set fill_index 0
    foreach {start end} [list [$box xMin] $x [expr {$x + [$diode_master getWidth]}] [$box xMax]] {
      while {$end - $start >= [$small_decap getWidth]} {
        set decap [odb::dbInst_create $block $small_decap DECAP_${prefix}_${name_index}_$fill_index]
        $decap setOrient $orient
        $decap setLocation $start $y
        $decap setPlacementStatus PLACED
        dict lappend decaps $y $decap
        incr fill_index
        incr start [$small_decap getWidth]
      }
    }
    puts [format "diodes: %s for %s at (%.2f, %.2f) um, %.1f um from the pin in x%s" \
      [$diode getName] $pin_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {abs($x + $diode_pin_x - $pin_x) / 1000.0}] \
      [expr {$in_rows && $y == $gate_y ? ", in the gate's row" : ""}]]
    dict set anchors [$diode getName]/A $pin_name
  }
  global_connect
  return $anchors
}

# Repair the antenna rules on the routed wires in rounds
# Each round puts a diode beside every gate over the rules and routes a branch from the diode to
# that gate, with every other wire held, so the diode joins the gate's own wire on the lowest
# layer. A gate that a diode does not bring under the rule gets another in the next round. The
# reports are named after the label, and the result is the count of nets over the rules before
# the first round, the rounds, the diodes added, the routing time and the nets left.
proc repair_routed_antennas {label prefix rounds} {
  global report_dir
  set first [check_antennas -report_file $report_dir/${label}_antennas_before.rpt]
  set violating $first
  set diodes 0
  set seconds 0
  set round 0
  while {$violating > 0 && $round < $rounds} {
    incr round
    set antenna_report $report_dir/${label}_antennas_round$round.rpt
    check_antennas -report_file $antenna_report
    puts "diodes: $label round $round, $violating nets break the antenna rules"

    # Place the diodes and route their branches
    set snapshot [reroute_snapshot]
    set anchors [add_diodes $antenna_report $prefix]
    check_placement -verbose
    incr diodes [dict size $anchors]
    set start [clock seconds]
    reroute_nets [reroute_changes $snapshot $anchors] ${label}_antenna$round
    incr seconds [expr {[clock seconds] - $start}]
    set violating [check_antennas]
  }
  return [list $first $round $diodes $seconds $violating]
}

# Diodes by net
proc diodes_by_net {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL"} {
        dict lappend nets [$net getName] $inst
      }
    }
  }
  return $nets
}
