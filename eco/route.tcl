# Routing of the ECO's nets alone

# Hold a net's wire as special wiring
# The router leaves special nets as they are and routes around their shapes. The net's own wire
# is detached, not destroyed, so that it comes back unchanged after the ECO's nets are routed.
proc eco_hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  $wire detach
  $net clearGuides
  $net setSpecial
  return $wire
}

# Give a held net its own wire back
proc eco_release_net {net wire} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# Markers that a router report gives on the routed nets
# Each marker names its sources as net:NAME or inst:NAME. A marker between held wires alone was
# there before the change and is left to sign-off's own routing check. A branch and the held
# wiring of its own base net become one net once the branch is copied back, so an overlap of
# their metal, or of one whole cut on another, is left out. Any other marker between them, such
# as a cut overlapping part of another, is real on the merged net, so that base net is routed
# whole in the next round. The result is the count of markers on routed nets, the held nets that
# they name and the base nets to route whole.
proc eco_report_nets {report names {parents {}}} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set nets {}
  set whole {}
  set markers 0
  set type ""
  set sources ""
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)} $line -> \
            x1 y1 x2 y2 layer_name]} {
      continue
    }

    # Names keep their backslashes, so the line is split by pattern and not read as a list.
    set routed {}
    set others {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[lsearch -exact $names $name] >= 0} {
        lappend routed $name
      } else {
        lappend others $name
      }
    }
    if {[llength $routed] == 0} {
      continue
    }

    # A marker between a branch and its own base net alone
    if {[llength $routed] == 1 && [llength $others] == 1 && [dict exists $parents [lindex $routed 0]]
        && [dict get $parents [lindex $routed 0]] eq [lindex $others 0]} {
      set layer [$tech findLayer $layer_name]
      set harmless 0
      if {$type eq "Short" && [$layer getType] eq "ROUTING"} {
        set harmless 1
      } elseif {$type eq "Cut Short" && [$layer getType] eq "CUT"} {
        set cut [expr {[$layer getWidth] / double($dbu)}]
        if {abs($x2 - $x1 - $cut) < 0.002 && abs($y2 - $y1 - $cut) < 0.002} {
          set harmless 1
        }
      }
      if {!$harmless} {
        incr markers
        if {[lsearch -exact $whole [lindex $others 0]] < 0} {
          lappend whole [lindex $others 0]
        }
      }
      continue
    }

    incr markers
    foreach name $others {
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  close $stream
  return [list $markers $nets $whole]
}

# Base nets that only gain pins, from the netlist stage's list
# Each entry is the net's name followed by its new pins, each a list of instance and pin.
proc eco_read_branches {path} {
  set stream [open $path]
  set entries {}
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[string trim $line] ne ""} {
      lappend entries $line
    }
  }
  close $stream
  return $entries
}

# Split each such net into its held base wiring and a branch to route
# The branch is a net of its own in the scratch copy: the new pins and one base pin near them,
# the anchor. The base wiring stays on the anchor's pin shape, so the branch joins it there once
# it is copied back. A branch whose via meets the base via on its anchor is tried again from the
# next nearest base pin, and after three anchors its base net is routed whole. The map of branch
# to base net and anchor is written to a file.
set eco_branch_tries 3
proc eco_split_branches {entries path {failed {}}} {
  set block [ord::get_db_block]
  set stream [open $path w]
  set index 0
  foreach entry $entries {
    set tries [llength [lsearch -all -exact $failed [lindex $entry 0]]]
    if {$tries >= $::eco_branch_tries} {
      continue
    }
    set parent [$block findNet [lindex $entry 0]]
    if {$parent eq "NULL"} {
      utl::error FLW 238 "no base net [lindex $entry 0] to branch from"
    }
    set new {}
    foreach pair [lrange $entry 1 end] {
      lassign $pair inst pin
      set iterm [[$block findInst $inst] findITerm $pin]
      if {[$iterm getNet] ne $parent} {
        utl::error FLW 239 "$inst/$pin is not on [$parent getName]"
      }
      lappend new $iterm
    }

    # Base pins by distance to the nearest new pin
    set candidates {}
    foreach iterm [$parent getITerms] {
      if {[lsearch -exact $new $iterm] >= 0} {
        continue
      }
      set box [$iterm getBBox]
      set distance -1
      foreach target $new {
        set other [$target getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax] - [$other xMin] - [$other xMax]) / 2)
                     + abs(([$box yMin] + [$box yMax] - [$other yMin] - [$other yMax]) / 2)}]
        if {$distance < 0 || $d < $distance} {
          set distance $d
        }
      }
      lappend candidates [list $distance [[$iterm getInst] getName] [[$iterm getMTerm] getName] $iterm]
    }
    set candidates [lsort -integer -index 0 [lsort -index 1 $candidates]]
    if {$tries >= [llength $candidates]} {
      continue
    }
    lassign [lindex $candidates $tries] best anchor_inst anchor_pin anchor

    set name eco_branch_$index
    incr index
    set branch [odb::dbNet_create $block $name]
    $branch setSigType [$parent getSigType]
    foreach iterm [concat $new [list $anchor]] {
      $iterm disconnect
      $iterm connect $branch
    }
    puts $stream [list $name [$parent getName] [[$anchor getInst] getName] [[$anchor getMTerm] getName] \
      [expr {$best / double([$block getDbUnitsPerMicron])}]]
  }
  close $stream
}

# Lines of a file, or none if it is missing
proc eco_read_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return $lines
}

# Map of branch to base net, from the split's file
proc eco_read_split {path} {
  set parents [dict create]
  if {[file exists $path]} {
    set stream [open $path]
    foreach line [split [string trim [read $stream]] "\n"] {
      if {[string trim $line] ne ""} {
        dict set parents [lindex $line 0] [lindex $line 1]
      }
    }
    close $stream
  }
  return $parents
}

# Names to route: each base net that gains pins alone is replaced by its branch
proc eco_route_names {names parents} {
  set result {}
  dict for {branch parent} $parents {
    set of($parent) $branch
  }
  foreach name $names {
    if {[info exists of($name)]} {
      lappend result $of($name)
    } else {
      lappend result $name
    }
  }
  return $result
}

set eco_route_iterations 8
set eco_region_margin 10.0

# Bins of the global routes of the named nets, grown by a margin in um
# The region is kept as a set of square bins, so that a box is looked up in a few steps.
set eco_bin_size 20.0
proc eco_region {names margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($margin * $dbu)}]
  set size [expr {round($::eco_bin_size * $dbu)}]
  set bins [dict create]
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set i [expr {([$box xMin] - $grow) / $size}]} {$i <= ([$box xMax] + $grow) / $size} {incr i} {
        for {set j [expr {([$box yMin] - $grow) / $size}]} {$j <= ([$box yMax] + $grow) / $size} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
  }
  return [list $size $bins]
}

# Whether a box meets the region
proc eco_meets {region x1 y1 x2 y2} {
  lassign $region size bins
  for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
    for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
      if {[dict exists $bins $i,$j]} {
        return 1
      }
    }
  }
  return 0
}

# Clear the named nets and hold every other wire as special wiring
proc eco_hold_all {names {keep_guides 0}} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 231 "no net $name to route"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {!$keep_guides} {
      $net clearGuides
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $names [$net getName]] >= 0} {
      continue
    }
    lappend held $net [eco_hold_net $net]
  }
  return $held
}

# Write the region's bins
proc eco_write_region {region path} {
  lassign $region size bins
  set stream [open $path w]
  puts $stream $size
  puts $stream [dict keys $bins]
  close $stream
}

# Read the region's bins
proc eco_read_region {path} {
  set stream [open $path]
  set size [gets $stream]
  set bins [dict create]
  foreach key [gets $stream] {
    dict set bins $key 1
  }
  close $stream
  return [list $size $bins]
}

# Whether any shape of a wire meets the region
proc eco_wire_meets {wire region} {
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  set meets 0
  while {!$meets && [odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[eco_meets $region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set meets 1
        break
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  return $meets
}

# Empty the die away from the region
# The router spends its time in every tile of the die, whatever it routes, so the scratch copy
# keeps only the cells, wires and supply shapes that meet the region.
proc eco_empty_outside {region names} {
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![eco_meets $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr cells
    }
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![eco_meets $region [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
            odb::dbSBox_destroy $sbox
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $names [$net getName]] >= 0} {
      continue
    }
    if {![eco_wire_meets $wire $region]} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "eco_route: $cells cells and $wires wires away from the region left out of the scratch copy"
}

# Give a net the wiring of its DEF entry
# The router's DEF holds paths of points, vias and patches. Anything else stops the copy.
# With append set, the paths are added to the net's own wire, which keeps every shape it had.
proc eco_encode_wire {net routing {append 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$append} {
    if {$wire eq "NULL"} {
      utl::error FLW 243 "[$net getName] has no wire to add a branch to"
    }
    if {[string trim $routing] eq ""} {
      utl::error FLW 244 "the branch of [$net getName] has no routing"
    }
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireEncoder_append $encoder $wire
    eco_encode_paths $net $encoder $routing
    return
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[string trim $routing] eq ""} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 235 "[$net getName] has several pins and no routing"
    }
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder $wire
  eco_encode_paths $net $encoder $routing
}

# Encode the paths of a DEF entry's routing
proc eco_encode_paths {net encoder routing} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tokens [regexp -all -inline {\S+} $routing]
  set count [llength $tokens]
  set x 0
  set y 0
  set i 0
  while {$i < $count} {
    set token [lindex $tokens $i]
    if {$token eq "ROUTED" || $token eq "NEW"} {
      set layer [$tech findLayer [lindex $tokens [expr {$i + 1}]]]
      if {$layer eq "NULL"} {
        utl::error FLW 233 "[$net getName]: unknown layer [lindex $tokens [expr {$i + 1}]]"
      }
      odb::dbWireEncoder_newPath $encoder $layer ROUTED
      incr i 2
    } elseif {$token eq "("} {
      set end [lsearch -start $i -exact $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        odb::dbWireEncoder_addPoint $encoder $x $y [lindex $values 2]
      } else {
        odb::dbWireEncoder_addPoint $encoder $x $y
      }
      set i [expr {$end + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
      odb::dbWireEncoder_addRect $encoder $x1 $y1 $x2 $y2
      incr i 7
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        odb::dbWireEncoder_addTechVia $encoder $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          utl::error FLW 234 "[$net getName]: unknown via or keyword $token"
        }
        odb::dbWireEncoder_addVia $encoder $via
      }
      incr i
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
}

# Routing of the named nets from a DEF
proc eco_read_routing {def names} {
  set stream [open $def]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  set routing [dict create]
  foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
      continue
    }
    if {[lsearch -exact $names $name] < 0} {
      continue
    }
    set at [string first "+ ROUTED" $entry]
    if {$at < 0} {
      dict set routing $name ""
      continue
    }
    set body [string range $entry [expr {$at + 2}] end]
    regsub {\+ (USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE).*$} $body "" body
    dict set routing $name $body
  }
  foreach name $names {
    if {![dict exists $routing $name]} {
      utl::error FLW 236 "$name is missing from $def"
    }
  }
  return $routing
}
