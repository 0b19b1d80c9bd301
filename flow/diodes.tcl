# Antenna diodes on a routed database

source flow/reroute.tcl
source flow/diode_trim.tcl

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

# The lowest layer over the rules for each gate in an antenna report
# A via layer's entry stands for the metal below it, since that metal carries its charge.
proc antenna_gate_layers {antenna_report} {
  set stream [open $antenna_report]
  set layers [dict create]
  set pin_name ""
  set layer_name ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin_name $name
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> name]} {
      set layer_name $name
    } elseif {[string match "*VIOLATED*" $line] && ![dict exists $layers $pin_name]} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {[$layer getType] eq "CUT"} {
        set layer [$layer getLowerLayer]
      }
      dict set layers $pin_name [$layer getName]
    }
  }
  close $stream
  return $layers
}

# Metal2 shapes that a gate's charge collects on up to its layer over the rules
# The island is what joins the gate pin on Metal1, Via1 and Metal2 alone, and, for a rule broken
# above Metal2, on the layers up to that one. Only its Metal2 shapes are returned, since a diode's
# branch is routed on Metal1 and Metal2, and a diode joined to them protects the gate on every
# layer from Metal2 up. Minimum-area patches are left out. Each box is x1 y1 x2 y2.
proc diode_island_boxes {net iterm layer_name} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $layer_name] getRoutingLevel]
  set top_level [expr {max($top_level, 2)}]
  set items {}
  foreach entry [trim_wire_shapes $net] {
    # A patch joins no path of the wire, so a branch that met only a patch would stay apart
    if {[lindex $entry 1] eq "patch"} {
      continue
    }
    set boxes [lindex $entry 3]
    set low 1
    foreach box $boxes {
      if {[[$tech findLayer [lindex $box 0]] getRoutingLevel] > $top_level} {
        set low 0
      }
    }
    if {$low && [llength $boxes] > 0} {
      lappend items $boxes
    }
  }
  set gate [llength $items]
  lappend items [reroute_pin_shapes $iterm]
  set neighbours [trim_touching $items]
  set reached($gate) 1
  set queue [list $gate]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    foreach next [lindex $neighbours $item] {
      if {![info exists reached($next)]} {
        set reached($next) 1
        lappend queue $next
      }
    }
  }
  set result {}
  foreach item [array names reached] {
    foreach box [lindex $items $item] {
      if {[lindex $box 0] eq "Metal2"} {
        lappend result [lrange $box 1 end]
      }
    }
  }
  return [lsort -unique $result]
}

# Put a diode beside each gate that an antenna report shows over the rules
# The diode takes the place of a decap cell near the gate's Metal2 island, and smaller decap
# cells fill what it leaves where they fit. The diodes are named PREFIX_N. Returns the map of
# each diode's pin to its anchor: the gate's pin and the point of the island that the diode's
# branch joins on Metal2.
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
  set gate_layers [antenna_gate_layers $antenna_report]

  set anchors [dict create]
  set name_index 0
  foreach gate $gates {
    lassign $gate net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      utl::error FLW 91 "$net_name or $pin_name is not in the database"
    }
    if {![dict exists $gate_layers $pin_name]} {
      utl::error FLW 93 "no layer over the rules for $pin_name in $antenna_report"
    }

    # The gate's Metal2 island
    # A diode protects its gate only where its branch joins the gate's own Metal2 island: joined
    # above it, as a diode beside its gate was along the row on Metal3, it protects nothing. On
    # one build a 347 um Metal2 wire ran straight into a scan input, and three diodes beside the
    # pin, joined on Metal3, left it over the rule. So the diode goes under the island, and its
    # branch is routed on Metal1 and Metal2 to the nearest point of it. Metal2 runs upright, so
    # an offset across is counted four times over: a branch along a row has to pass the cells'
    # own Metal1.
    set island [diode_island_boxes $net $iterm [dict get $gate_layers $pin_name]]
    if {[llength $island] == 0} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set island [list [list $pin_x $pin_y $pin_x $pin_y]]
    }
    set low_y ""
    set high_y ""
    foreach box $island {
      lassign $box x1 y1 x2 y2
      if {$low_y eq "" || $y1 < $low_y} {
        set low_y $y1
      }
      if {$high_y eq "" || $y2 > $high_y} {
        set high_y $y2
      }
    }
    set pin_y_offset [expr {([$diode_pin yMin] + [$diode_pin yMax]) / 2}]

    set best ""
    set best_distance 0
    set best_x 0
    set best_point {}
    dict for {row_y row_decaps} $decaps {
      if {$row_y + $row_height < $low_y - 2 * $row_height || $row_y > $high_y + 2 * $row_height} {
        continue
      }
      foreach decap $row_decaps {
        set box [$decap getBBox]
        set cell_y [$box yMin]
        foreach island_box $island {
          lassign $island_box x1 y1 x2 y2
          # The diode's pin nearest to the box in x, on the decap cell's sites
          set target [expr {max($x1, min($x2, ($x1 + $x2) / 2))}]
          set x [expr {$target - $diode_pin_x}]
          set x [expr {max([$box xMin], min([$box xMax] - [$diode_master getWidth], $x))}]
          set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
          set pin_x [expr {$x + $diode_pin_x}]
          set pin_y [expr {$cell_y + ([$decap getOrient] eq "MX" ? $row_height - $pin_y_offset : $pin_y_offset)}]
          set dx [expr {$pin_x < $x1 ? $x1 - $pin_x : ($pin_x > $x2 ? $pin_x - $x2 : 0)}]
          set dy [expr {$pin_y < $y1 ? $y1 - $pin_y : ($pin_y > $y2 ? $pin_y - $y2 : 0)}]
          set distance [expr {4 * $dx + $dy}]
          if {$best eq "" || $distance < $best_distance} {
            set best $decap
            set best_distance $distance
            set best_x $x
            set best_point [list $island_box [expr {min(max($pin_x, $x1), $x2)}] \
              [expr {min(max($pin_y, $y1), $y2)}]]
          }
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 92 "no decap cell near $pin_name"
    }

    # Swap it for the diode and what decap still fits on either side
    # The decap's edges are read before the cell goes, since its box is destroyed with it. One
    # build, which read them after, left a 4-site gap without decap beside a diode.
    set box [$best getBBox]
    set box_x1 [$box xMin]
    set box_x2 [$box xMax]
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
    foreach {start end} [list $box_x1 $x [expr {$x + [$diode_master getWidth]}] $box_x2] {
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

    # The anchor: a square of the island's wire width at the point nearest to the diode's pin
    lassign $best_point island_box point_x point_y
    lassign $island_box x1 y1 x2 y2
    set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
    set ax [expr {min(max($point_x, $x1 + $half), $x2 - $half)}]
    set ay [expr {min(max($point_y, $y1 + $half), $y2 - $half)}]
    set anchor [list box Metal2 [expr {$ax - $half}] [expr {$ay - $half}] [expr {$ax + $half}] \
      [expr {$ay + $half}]]
    puts [format "diodes: %s for %s at (%.2f, %.2f) um, %.1f um from its Metal2 island at (%.2f, %.2f) um, rule broken on %s" \
      [$diode getName] $pin_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {($best_distance) / 1000.0}] [expr {$ax / 1000.0}] [expr {$ay / 1000.0}] \
      [dict get $gate_layers $pin_name]]
    dict set anchors [$diode getName]/A [list $pin_name $anchor]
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
