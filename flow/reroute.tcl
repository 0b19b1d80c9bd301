# Routing of changed nets alone

set reroute_margin 10.0
set reroute_bin_size 20.0
set reroute_iterations 4
set reroute_rounds 6
set reroute_anchor_tries 3
set reroute_whole_limit 50

# Whether the router may route a net
proc reroute_routable {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Pins of a net, as instance/pin and port names
proc reroute_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# Shapes of a placed pin, as layer and box
proc reroute_pin_shapes {iterm} {
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return [lsort $shapes]
}

# Shapes that a pin of a master had at an earlier place
# Rows hold cells in R0, MX, MY and R180 alone. Any other orientation returns nothing, so the pin
# counts as moved.
proc reroute_old_pin_shapes {master_name location orient pin} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [set mterm [$master findMTerm $pin]] eq "NULL"} {
    return {}
  }
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $location x y
  switch $orient {
    R0 {set matrix {1 0 0 1}; set origin [list $x $y]}
    MX {set matrix {1 0 0 -1}; set origin [list $x [expr {$y + $height}]]}
    MY {set matrix {-1 0 0 1}; set origin [list [expr {$x + $width}] $y]}
    R180 {set matrix {-1 0 0 -1}; set origin [list [expr {$x + $width}] [expr {$y + $height}]]}
    default {return {}}
  }
  lassign $matrix a b c d
  lassign $origin ox oy
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set x1 [expr {$a * [$box xMin] + $b * [$box yMin] + $ox}]
      set y1 [expr {$c * [$box xMin] + $d * [$box yMin] + $oy}]
      set x2 [expr {$a * [$box xMax] + $b * [$box yMax] + $ox}]
      set y2 [expr {$c * [$box xMax] + $d * [$box yMax] + $oy}]
      lappend shapes [list [$layer getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
  }
  return [lsort $shapes]
}

# Note every cell's place and every routable net's pins
proc reroute_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set cells [$inst getName] $place
    dict set places $place 1
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[reroute_routable $net]} {
      dict set nets [$net getName] [reroute_pins $net]
    }
  }
  return [dict create cells $cells places $places nets $nets]
}

proc reroute_write_snapshot {snapshot path} {
  set stream [open $path w]
  puts $stream $snapshot
  close $stream
}

proc reroute_read_snapshot {path} {
  set stream [open $path]
  set snapshot [read $stream]
  close $stream
  return $snapshot
}

# Compare the database with a snapshot
# A net is routed whole when it is new, loses a pin, or has a pin whose shapes moved (a moved
# cell, or a resized one whose pin differs). A net that only gains pins keeps its wire and gets
# a branch to each new pin. A cell counts as changed when its master, place or orientation is
# new. A cell without signal pins that stands where one of its master stood before, such as a
# decap cell placed again under another name, is unchanged. Anchors maps a new pin to the pin
# that its branch should start from, such as a diode's gate. The result holds the lists whole,
# branches (each a net, its new pins and their anchors), cells and open (nets left with fewer
# than two pins, whose wire only goes).
proc reroute_changes {snapshot {anchors {}}} {
  set block [ord::get_db_block]
  set old_cells [dict get $snapshot cells]
  set old_places [dict get $snapshot places]
  set old_nets [dict get $snapshot nets]

  # Find the changed cells and the nets whose pins moved
  set cells {}
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq $place} {
      continue
    }
    set signal_pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [reroute_routable [$iterm getNet]]} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 && [dict exists $old_places $place]} {
      continue
    }
    lappend cells $name
    if {![dict exists $old_cells $name]} {
      continue
    }
    lassign [dict get $old_cells $name] old_master old_location old_orient
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![reroute_routable $net]} {
        continue
      }
      set before [reroute_old_pin_shapes $old_master $old_location $old_orient [[$iterm getMTerm] getName]]
      if {$before ne [reroute_pin_shapes $iterm]} {
        dict set moved [$net getName] 1
      }
    }
  }

  # Compare each net's pins
  set whole {}
  set branches {}
  set open {}
  foreach net [$block getNets] {
    if {![reroute_routable $net]} {
      continue
    }
    set name [$net getName]
    set pins [reroute_pins $net]
    set routable [expr {[llength $pins] >= 2}]
    if {![dict exists $old_nets $name]} {
      if {$routable} {
        lappend whole $name
      }
      continue
    }
    set before [dict create]
    foreach pin [dict get $old_nets $name] {
      dict set before $pin 1
    }
    set gained {}
    foreach pin $pins {
      if {[dict exists $before $pin]} {
        dict unset before $pin
      } else {
        lappend gained $pin
      }
    }
    set lost [dict size $before]
    set wire [$net getWire]
    if {$lost > 0 || [dict exists $moved $name]} {
      if {$routable} {
        lappend whole $name
      } elseif {$wire ne "NULL"} {
        lappend open $name
      }
    } elseif {[llength $gained] > 0} {
      if {$wire eq "NULL"} {
        lappend whole $name
        continue
      }

      # One branch for each anchor, one for the pins without
      # Pins anchored at the same box share a branch, which names each of their anchor pins. Two
      # diodes for two gates on one Metal2 island get the same box, and two anchors at one place
      # are two pins at one place, which the global router refuses (GRT-0080).
      set plain {}
      set anchored [dict create]
      foreach pin $gained {
        if {[dict exists $anchors $pin]} {
          set anchor [dict get $anchors $pin]
          set boxes [lsearch -all -inline -index 0 -exact $anchor box]
          set place [expr {[llength $boxes] > 0 ? $boxes : [list $pin]}]
          if {![dict exists $anchored $place]} {
            dict set anchored $place [list {} $boxes]
          }
          lassign [dict get $anchored $place] pins named
          lappend pins $pin
          foreach entry $anchor {
            if {[lindex $entry 0] ne "box" && [lsearch -exact $named $entry] < 0} {
              set named [linsert $named end-[llength $boxes] $entry]
            }
          }
          dict set anchored $place [list $pins $named]
        } else {
          lappend plain $pin
        }
      }
      dict for {place entry} $anchored {
        lassign $entry pins named
        lappend branches [list $name $pins $named]
      }
      if {[llength $plain] > 0} {
        lappend branches [list $name $plain {}]
      }
    } elseif {$wire eq "NULL" && $routable} {
      lappend whole $name
    }
  }
  return [dict create whole $whole branches $branches cells $cells open $open]
}

# Count and checksum of a wire's first entries
proc reroute_wire_sum {wire {count -1}} {
  if {$count < 0} {
    set count [$wire length]
  }
  set data {}
  for {set i 0} {$i < $count} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return [list $count [zlib crc32 $data]]
}

# Count and checksum of every routable net's wire
proc reroute_wire_sums {} {
  set sums [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[reroute_routable $net] && [set wire [$net getWire]] ne "NULL"} {
      dict set sums [$net getName] [reroute_wire_sum $wire]
    }
  }
  return $sums
}

# Pins of a net that its wiring does not join to its first pin
# The wire's segments, the metal of its vias and the pins' shapes are joined wherever they touch
# on one layer, and a via joins its own layers.
proc reroute_open_pins {net} {
  set items {}
  set groups {}

  # Collect the wire's shapes
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          set group {}
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
              lappend group [llength $items]
              lappend items [list [$layer getName] [expr {[$box xMin] + [$point getX]}] \
                [expr {[$box yMin] + [$point getY]}] [expr {[$box xMax] + [$point getX]}] \
                [expr {[$box yMax] + [$point getY]}]]
            }
          }
          lappend groups $group
        } else {
          lappend groups [list [llength $items]]
          lappend items [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $iterator
  }

  # Collect the pins' shapes
  set pins {}
  foreach iterm [$net getITerms] {
    set group {}
    foreach shape [reroute_pin_shapes $iterm] {
      lappend group [llength $items]
      lappend items $shape
    }
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [lindex $group 0]]
    lappend groups $group
  }
  foreach bterm [$net getBTerms] {
    set group {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend group [llength $items]
        lappend items [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] [lindex $group 0]]
    lappend groups $group
  }

  # Join the shapes of each group, then the touching shapes of each layer
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  foreach group $groups {
    foreach item [lrange $group 1 end] {
      reroute_join parent [lindex $group 0] $item
    }
  }
  set by_layer [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend by_layer [lindex $items $i 0] [concat [lrange [lindex $items $i] 1 end] $i]
  }
  dict for {layer boxes} $by_layer {
    set boxes [lsort -integer -index 0 $boxes]
    set length [llength $boxes]
    for {set i 0} {$i < $length} {incr i} {
      lassign [lindex $boxes $i] x1 y1 x2 y2 first
      for {set j [expr {$i + 1}]} {$j < $length} {incr j} {
        lassign [lindex $boxes $j] u1 v1 u2 v2 second
        if {$u1 > $x2} {
          break
        }
        if {$v1 <= $y2 && $y1 <= $v2} {
          reroute_join parent $first $second
        }
      }
    }
  }

  # List the pins apart from the first
  set open {}
  set root ""
  foreach pin $pins {
    lassign $pin name item
    if {$item eq ""} {
      lappend open $name
      continue
    }
    set top [reroute_find parent $item]
    if {$root eq ""} {
      set root $top
    } elseif {$top ne $root} {
      lappend open $name
    }
  }
  return $open
}

proc reroute_find {parent_name item} {
  upvar $parent_name parent
  while {$parent($item) != $item} {
    set parent($item) $parent($parent($item))
    set item $parent($item)
  }
  return $item
}

proc reroute_join {parent_name first second} {
  upvar $parent_name parent
  set first [reroute_find parent $first]
  set second [reroute_find parent $second]
  if {$first != $second} {
    set parent($first) $second
  }
}

# Lines of a file, or none if it is missing
proc reroute_read_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path]
  set lines {}
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

proc reroute_write_lines {path lines} {
  set stream [open $path w]
  foreach line $lines {
    puts $stream $line
  }
  close $stream
}

# Hold a net's wire as special wiring
# The router leaves special nets as they are and routes around their shapes. The net's own wire
# is detached, not destroyed, so that it comes back unchanged. With a region, only the shapes that
# meet it are held: a held wire that runs on to a cell left out of the scratch copy would
# otherwise end in a lone via there, which the router marks as a minimum area error in every
# iteration.
proc reroute_hold_net {net {region {}}} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {$region ne {} && ![reroute_meets $region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        continue
      }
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

  # The wire's paths leave out its minimum-area patches, which are metal all the same: on one
  # build a held round routed a new net over a held net's patch, and LVS found the short.
  foreach patch [reroute_wire_patches $wire] {
    lassign $patch layer_name x1 y1 x2 y2
    if {$region ne {} && ![reroute_meets $region $x1 $y1 $x2 $y2]} {
      continue
    }
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return $wire
}

# Minimum-area patches of a wire, each as its layer and box
# A patch is a rectangle given by offsets from the wire's last point.
proc reroute_wire_patches {wire} {
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set patches {}
  set last {}
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set last [odb::dbWireDecoder_getPoint $decoder]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set last [lrange [odb::dbWireDecoder_getPoint_ext $decoder] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # The decoder returns the offsets by reference, so they are read from the wire
      set id [odb::dbWireDecoder_getJunctionId $decoder]
      set offsets {}
      for {set i 0} {$i < 4} {incr i} {
        lappend offsets [odb::dbWire_getData $wire [expr {$id + $i}]]
      }
      lassign $last x y
      lassign $offsets x1 y1 x2 y2
      lappend patches [list [[odb::dbWireDecoder_getLayer $decoder] getName] \
        [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
        [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $patches
}

# Give a held net its own wire back
proc reroute_release_net {net wire} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# Clear the named nets and hold every other wire as special wiring
proc reroute_hold_all {names {keep_guides 0} {region {}}} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 301 "no net $name to route"
    }
    dict set routed $name 1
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
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    lappend held $net [reroute_hold_net $net $region]
  }
  return $held
}

# Bins of the global routes of the named nets, grown by a margin in um
# The region is kept as a set of square bins, so that a box is looked up in a few steps.
proc reroute_region {names margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($margin * $dbu)}]
  set size [expr {round($::reroute_bin_size * $dbu)}]
  set bins [dict create]
  foreach name $names {
    set net [$block findNet $name]
    set boxes {}
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach box $boxes {
      for {set i [expr {([$box xMin] - $grow) / $size}]} {$i <= ([$box xMax] + $grow) / $size} {incr i} {
        for {set j [expr {([$box yMin] - $grow) / $size}]} {$j <= ([$box yMax] + $grow) / $size} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
  }
  return [list $size $bins]
}

# The region grown by one bin on every side
proc reroute_grow {region} {
  lassign $region size bins
  set grown [dict create]
  foreach key [dict keys $bins] {
    lassign [split $key ,] i j
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        dict set grown [expr {$i + $di}],[expr {$j + $dj}] 1
      }
    }
  }
  return [list $size $grown]
}

# Whether a box meets the region
proc reroute_meets {region x1 y1 x2 y2} {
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

# Whether a box lies inside the region
proc reroute_inside {region x1 y1 x2 y2} {
  lassign $region size bins
  for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
    for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
      if {![dict exists $bins $i,$j]} {
        return 0
      }
    }
  }
  return 1
}

# Whether any shape of a wire meets the region
proc reroute_wire_meets {wire region} {
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  set meets 0
  while {!$meets && [odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[reroute_meets $region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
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

# Named nets with a wire shape outside the region
proc reroute_outside {names region} {
  set block [ord::get_db_block]
  set outside {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $iterator $wire
    set inside 1
    while {$inside && [odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![reroute_inside $region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set inside 0
          break
        }
      }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $iterator
    if {!$inside} {
      lappend outside $name
    }
  }
  return $outside
}

# Empty the die away from the region
# The router spends its time in every tile of the die, whatever it routes, so the scratch copy
# keeps only the cells, wires and supply shapes that meet the region. A wire that leaves the
# region is cut back to its shapes that meet it. The router reads the wires when it finds pin
# access, so a wire that ran on to a cell left out would end in a lone via there, which it marks
# as a minimum area error in every iteration.
proc reroute_empty_outside {region names} {
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![reroute_meets $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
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
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set wires 0
  set cut 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![reroute_meets $region [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
            odb::dbSBox_destroy $sbox
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    set kept [reroute_cut_wire $net $region]
    if {$kept == 0} {
      incr wires
    } elseif {$kept > 0} {
      incr cut
    }
  }
  puts "reroute: $cells cells and $wires wires away from the region left out of the scratch copy,\
    $cut wires cut back to it"
}

# Cut a wire back to its shapes that meet the region
# Each shape that stays becomes a path of its own: a via at its point, any other shape as a patch
# on its centre, which keeps its metal exactly, and so does each minimum-area patch that meets
# the region. Returns -1 for a wire left whole, else the count of shapes kept.
proc reroute_cut_wire {net region} {
  set wire [$net getWire]
  set kept {}
  set dropped 0
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![reroute_meets $region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr dropped
        continue
      }
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          lappend kept [list tech $via [$point getX] [$point getY]]
        } else {
          lappend kept [list block [$shape getVia] [$point getX] [$point getY]]
        }
      } else {
        lappend kept [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  if {$dropped == 0} {
    return -1
  }

  # Keep the minimum-area patches too, which the paths leave out: a patch dropped here let a
  # held round route a new net over it, and LVS found the short
  set tech [ord::get_db_tech]
  foreach patch [reroute_wire_patches $wire] {
    lassign $patch layer_name x1 y1 x2 y2
    if {[reroute_meets $region $x1 $y1 $x2 $y2]} {
      lappend kept [list rect [$tech findLayer $layer_name] $x1 $y1 $x2 $y2]
    }
  }
  odb::dbWire_destroy $wire
  if {[llength $kept] == 0} {
    return 0
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder $wire
  foreach item $kept {
    if {[lindex $item 0] eq "rect"} {
      lassign $item kind layer x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      odb::dbWireEncoder_newPath $encoder $layer ROUTED
      odb::dbWireEncoder_addPoint $encoder $x $y
      odb::dbWireEncoder_addRect $encoder [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    } else {
      lassign $item kind via x y
      odb::dbWireEncoder_newPath $encoder [$via getBottomLayer] ROUTED
      odb::dbWireEncoder_addPoint $encoder $x $y
      if {$kind eq "tech"} {
        odb::dbWireEncoder_addTechVia $encoder $via
      } else {
        odb::dbWireEncoder_addVia $encoder $via
      }
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
  return [llength $kept]
}

# Split each net that only gains pins into its held wiring and branches to route
# A branch is a net of its own in the scratch copy: the new pins and an anchor on the base net.
# The base wiring stays held, so the branch joins it at the anchor once it is copied back. For a
# pin named as the anchor, such as a diode's gate, the first anchor is the top metal of the base
# wire's via on that pin, given to the branch as a port of the copy, so that the branch meets the
# base wire there and puts no second via on the pin. Later anchors are the named pin itself and
# then the base pins nearest to the new pins. A branch that fails at an anchor is tried again from
# the next, and after a few anchors its base net is routed whole. Each entry's key is its net and
# first new pin. Returns the map of branch to base net, which is also written to a file with the
# anchors.
proc reroute_split_branches {entries failed whole path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set whole_nets [dict create]
  foreach name $whole {
    dict set whole_nets $name 1
  }

  # Gather the new pins of each base net, so that none of them is taken as an anchor
  set new_of [dict create]
  foreach entry $entries {
    lassign $entry name new
    foreach pin $new {
      dict set new_of $name $pin 1
    }
  }

  set parents [dict create]
  set used [dict create]
  set stream [open $path w]
  set index 0
  foreach entry $entries {
    lassign $entry name new preferred
    set key [list $name [lindex $new 0]]
    if {[dict exists $whole_nets $name]} {
      continue
    }
    set tries [llength [lsearch -all -exact $failed $key]]
    set parent [$block findNet $name]
    if {$parent eq "NULL"} {
      utl::error FLW 302 "no base net $name to branch from"
    }
    set new_iterms {}
    foreach pin $new {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne $parent} {
        utl::error FLW 303 "$pin is not on $name"
      }
      lappend new_iterms $iterm
    }

    # Order the anchors: the base via on a named pin, the named pins, the nearest pins
    set named {}
    set others {}
    foreach iterm [$parent getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $new_of $name $pin] || [dict exists $used $pin]} {
        continue
      }
      set box [$iterm getBBox]
      set distance -1
      foreach target $new_iterms {
        set other [$target getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax] - [$other xMin] - [$other xMax]) / 2)
                     + abs(([$box yMin] + [$box yMax] - [$other yMin] - [$other yMax]) / 2)}]
        if {$distance < 0 || $d < $distance} {
          set distance $d
        }
      }
      if {[lsearch -exact $preferred $pin] >= 0} {
        set top [reroute_via_top $parent $iterm]
        if {$top ne ""} {
          lappend named [list wire $pin $top $distance]
        }
        lappend named [list pin $pin $iterm $distance]
      } else {
        lappend others [list pin $pin $iterm $distance]
      }
    }
    # A box that the anchors name comes first
    foreach entry $preferred {
      if {[lindex $entry 0] eq "box"} {
        set named [linsert $named 0 [list wire island [lrange $entry 1 end] 0]]
      }
    }
    set candidates [concat $named [lsort -integer -index 3 [lsort -index 1 $others]]]
    if {$tries >= [llength $candidates]} {
      continue
    }
    lassign [lindex $candidates $tries] kind anchor_name anchor distance

    # Make the branch net
    set branch_name reroute_branch_$index
    incr index
    set branch [odb::dbNet_create $block $branch_name]
    $branch setSigType [$parent getSigType]
    foreach iterm $new_iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    if {$kind eq "pin"} {
      dict set used $anchor_name 1
      $anchor disconnect
      $anchor connect $branch
    } else {
      lassign $anchor layer_name x1 y1 x2 y2
      set port [odb::dbBTerm_create $branch ${branch_name}_anchor]
      $port setIoType INOUT
      set bpin [odb::dbBPin_create $port]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
      $bpin setPlacementStatus PLACED
      set anchor_name "$layer_name over $anchor_name"
    }
    dict set parents $branch_name $name
    puts $stream [list $branch_name $name $anchor_name [expr {$distance / double($dbu)}] $key]
  }
  close $stream
  return $parents
}

# Top metal of the via that a net's wire puts on a pin, as layer and box, or nothing
proc reroute_via_top {net iterm} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set pin_shapes [reroute_pin_shapes $iterm]
  set found ""
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while {$found eq "" && [odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        continue
      }
      set point [odb::dbWirePathShape_point_get $path_shape]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [$via getTopLayer]
      set on_pin 0
      set top_box ""
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set x1 [expr {[$box xMin] + [$point getX]}]
        set y1 [expr {[$box yMin] + [$point getY]}]
        set x2 [expr {[$box xMax] + [$point getX]}]
        set y2 [expr {[$box yMax] + [$point getY]}]
        if {[$layer getName] eq $bottom} {
          foreach pin_shape $pin_shapes {
            lassign $pin_shape pin_layer u1 v1 u2 v2
            if {$pin_layer eq $bottom && $u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
              set on_pin 1
            }
          }
        } elseif {$layer eq $top} {
          set top_box [list [$top getName] $x1 $y1 $x2 $y2]
        }
      }
      if {$on_pin && $top_box ne ""} {
        set found $top_box
        break
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  return $found
}

# Map of branch to its entry's key, from the split's file
proc reroute_read_keys {path} {
  set keys [dict create]
  foreach line [reroute_read_lines $path] {
    dict set keys [lindex $line 0] [lindex $line 4]
  }
  return $keys
}

# Markers that the change caused, from a router report
# Each marker names its sources as net:NAME or inst:NAME. A marker counts when it names a routed
# net or a changed cell, and the held signal nets that it names join the next round. A marker
# between held wires alone was there before, or comes from the held wires' cut-off ends, and is
# left to sign-off's own routing check. A branch and the held wiring of its own base net become
# one net once the branch is copied back, so an overlap of their metal, or of one whole cut on
# another, is left out. Any other marker between them, such as a cut overlapping part of another,
# is real on the merged net, so that branch takes its next anchor. The result is the count of
# markers, the held nets that they name, the branches that failed and the routed nets and
# branches that they name.
proc reroute_markers {report names parents cells} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$tech getDbUnitsPerMicron]
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set changed [dict create]
  foreach name $cells {
    dict set changed $name 1
  }
  set nets {}
  set failed {}
  set named [dict create]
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
    set on_routed {}
    set others {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $routed $name]} {
        lappend on_routed $name
      } else {
        lappend others $name
      }
    }
    set on_cells 0
    foreach {match name} [regexp -all -inline {inst:(\S+)} $sources] {
      if {[dict exists $changed $name]} {
        incr on_cells
      }
    }
    if {[llength $on_routed] == 0 && $on_cells == 0} {
      continue
    }

    # A marker between a branch and its own base net alone
    if {[llength $on_routed] == 1 && [llength $others] == 1 && $on_cells == 0
        && [dict exists $parents [lindex $on_routed 0]]
        && [dict get $parents [lindex $on_routed 0]] eq [lindex $others 0]} {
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
        if {[lsearch -exact $failed [lindex $on_routed 0]] < 0} {
          lappend failed [lindex $on_routed 0]
        }
      }
      continue
    }

    incr markers
    foreach name $on_routed {
      dict set named $name 1
    }
    foreach name $others {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  close $stream
  return [list $markers $nets $failed [dict keys $named]]
}

# Routing of the named nets from a DEF
proc reroute_read_routing {def names} {
  set stream [open $def]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    utl::error FLW 304 "$def has no NETS section"
  }
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set routing [dict create]
  foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name] || ![dict exists $wanted $name]} {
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
      utl::error FLW 305 "$name is missing from $def"
    }
  }
  return $routing
}

# Give a net the wiring of its DEF entry
# The router's DEF holds paths of points, vias and patches. Anything else stops the copy.
# With append set, the paths are added to the net's own wire, which keeps every shape it had.
proc reroute_encode_wire {net routing {append 0}} {
  set wire [$net getWire]
  if {$append} {
    if {$wire eq "NULL"} {
      utl::error FLW 306 "[$net getName] has no wire to add a branch to"
    }
    if {[string trim $routing] eq ""} {
      utl::error FLW 307 "a branch of [$net getName] has no routing"
    }
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireEncoder_append $encoder $wire
    reroute_encode_paths $net $encoder $routing
    return
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[string trim $routing] eq ""} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 308 "[$net getName] has several pins and no routing"
    }
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder $wire
  reroute_encode_paths $net $encoder $routing
}

# Encode the paths of a DEF entry's routing
proc reroute_encode_paths {net encoder routing} {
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
        utl::error FLW 309 "[$net getName]: unknown layer [lindex $tokens [expr {$i + 1}]]"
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
          utl::error FLW 310 "[$net getName]: unknown via or keyword $token"
        }
        odb::dbWireEncoder_addVia $encoder $via
      }
      incr i
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
}

# Held nets whose wires differ from their noted entries and checksums
# A branched net is compared on the entries that it had, which its branches follow. Returns the
# count of held wires compared and the nets that differ.
proc reroute_check_held {sums whole branched open} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $whole {
    dict set routed $name 1
  }
  set held 0
  set changed {}
  dict for {name sum} $sums {
    if {[dict exists $routed $name] || [set net [$block findNet $name]] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[lsearch -exact $open $name] < 0} {
        lappend changed $name
      }
      continue
    }
    if {[dict exists $branched $name]} {
      set after [reroute_wire_sum $wire [dict get $branched $name]]
    } else {
      set after [reroute_wire_sum $wire]
      incr held
    }
    if {$after ne $sum} {
      lappend changed $name
    }
  }
  return [list $held $changed]
}

# Routed nets with a pin that their wiring does not join, each with those pins
proc reroute_check_joined {names} {
  set block [ord::get_db_block]
  set open {}
  foreach name $names {
    set pins [reroute_open_pins [$block findNet $name]]
    if {[llength $pins] > 0} {
      lappend open "$name ([join $pins {, }])"
    }
  }
  return $open
}

# Route the changed nets with every other wire held
# Each round writes the database and routes its nets in a scratch session of its own
# (flow/reroute_round.tcl), and the wiring of every net and branch that no marker names is copied
# back at once. The next round routes the nets and branches that markers named, the held nets
# that they named, and the branches that failed with their next anchor, so it covers a small part
# of the die. After the last round the held nets' wires must have the entries and checksums that
# they had, each branched net must keep its old entries, and every routed net must join all of
# its pins. Returns the nets routed whole, the count of branches, the rounds and the time in
# seconds.
proc reroute_nets {changes label} {
  global build_dir reroute_rounds reroute_iterations reroute_anchor_tries reroute_whole_limit
  set block [ord::get_db_block]
  set work $build_dir/reroute/$label
  file delete -force $work
  file mkdir $work
  set start [clock seconds]

  # Take the wires off the nets left with one pin
  foreach name [dict get $changes open] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set whole [dict get $changes whole]
  set entries [dict get $changes branches]
  set cells [dict get $changes cells]
  puts "reroute: $label, [llength $whole] nets to route whole, [llength $entries] branches,\
    [llength $cells] changed cells, [llength [dict get $changes open]] wires of open nets removed"
  if {[llength $whole] == 0 && [llength $entries] == 0} {
    return [dict create whole {} branches 0 rounds 0 seconds 0 method none]
  }

  # Route many whole nets with the die's router
  # A whole net that is routed again needs tracks that its neighbours may hold, which the held
  # wires never give up: on one build, 150 nets spread over the die took a region of 3.9 mm2, 6
  # minutes for each of the router's iterations and still had 1,208 markers after the third,
  # where a detailed route of the whole die takes 15 minutes. Past the limit, the changed nets
  # are routed by the die's own detailed route instead, whose other wires stay where they are
  # unless a marker moves them.
  if {[llength $whole] > $reroute_whole_limit} {
    return [reroute_die [concat $whole [lsort -unique [lmap entry $entries {lindex $entry 0}]]] $label]
  }

  # Note the wires that must stay
  set sums_before [reroute_wire_sums]
  reroute_write_lines $work/cells.txt $cells

  # Route in rounds
  set routed_whole [dict create]
  set branched [dict create]
  set branch_count 0
  set failed {}
  set iterations $reroute_iterations
  set round 0
  set method held

  # A branch that markers name in two rounds has its base net routed whole
  # Markers against a macro's own pin shapes stay with the branch whatever its anchor: on one
  # build, a branch to an SRAM data pin kept one marker through four rounds, and the die's router
  # then took 16 minutes for that net alone.
  set named_rounds [dict create]
  while {[llength $whole] > 0 || [llength $entries] > 0} {

    # Route what the rounds leave with the die's detailed route
    # A branch whose markers stay through every anchor, or a held net that keeps meeting a routed
    # one, is given to the die's router with its whole net, which may move other wires to fit it.
    if {$round == $reroute_rounds} {
      set rest [concat $whole [lsort -unique [lmap entry $entries {lindex $entry 0}]]]
      puts "reroute: $label keeps markers on [llength $rest] nets after $round rounds\
        (see $work/round$round.rpt), the die's detailed route takes them"
      reroute_die $rest ${label}_rest
      foreach name $rest {
        dict set routed_whole $name 1
        dict unset branched $name
      }
      set method held+die
      break
    }
    incr round
    write_db $work/start.odb
    reroute_write_lines $work/whole.txt $whole
    reroute_write_lines $work/branches.txt $entries
    reroute_write_lines $work/failed.txt $failed
    set log $work/round$round.log
    set round_start [clock seconds]
    if {[catch {exec env REROUTE_DIR=$work REROUTE_ROUND=$round REROUTE_ITERATIONS=$iterations \
          openroad -no_init -no_splash -exit flow/reroute_round.tcl > $log 2>@1} message]} {
      puts [exec tail -n 20 $log]
      utl::error FLW 311 "reroute: round $round of $label failed, see $log"
    }
    lassign [lindex [reroute_read_lines $work/round$round.result] 0] markers joined failed_branches outside named
    set split [reroute_read_lines $work/round$round.split]
    puts "reroute: $label round $round, [llength $whole] whole nets and [llength $split] branches\
      in [expr {[clock seconds] - $round_start}] s at $iterations iterations, $markers markers,\
      [llength $named] routed nets and branches and [llength $joined] held nets named,\
      [llength $failed_branches] branches take another anchor, [llength $outside] nets outside the region"

    # Copy the wiring of the nets and branches that no marker names
    set again [dict create]
    foreach name [concat $named $outside] {
      dict set again $name 1
    }
    set parents [dict create]
    foreach line $split {
      dict set parents [lindex $line 0] [lindex $line 1]
    }
    set routing [reroute_read_routing $work/round$round.def [concat $whole [dict keys $parents]]]
    set next_whole {}
    foreach name $whole {
      if {[dict exists $again $name]} {
        lappend next_whole $name
        continue
      }
      reroute_encode_wire [$block findNet $name] [dict get $routing $name]
      dict set routed_whole $name 1
      dict unset branched $name
    }
    set done [dict create]
    foreach line $split {
      lassign $line branch name anchor distance key
      if {[dict exists $again $branch] || [lsearch -exact $failed_branches $branch] >= 0} {
        if {[lsearch -exact $failed_branches $branch] >= 0} {
          lappend failed $key
        } else {
          dict incr named_rounds $key
        }
        continue
      }
      if {![dict exists $branched $name]} {
        dict set branched $name [lindex [dict get $sums_before $name] 0]
      }
      reroute_encode_wire [$block findNet $name] [dict get $routing $branch] 1
      dict set done $key 1
      incr branch_count
    }

    # Gather the next round's nets
    foreach name $joined {
      if {[lsearch -exact $next_whole $name] < 0} {
        lappend next_whole $name
      }
    }
    set next_entries {}
    foreach entry $entries {
      lassign $entry name new
      set key [list $name [lindex $new 0]]
      if {[dict exists $done $key]} {
        continue
      }
      if {[llength [lsearch -all -exact $failed $key]] >= $reroute_anchor_tries
          || ([dict exists $named_rounds $key] && [dict get $named_rounds $key] >= 2)} {
        if {[lsearch -exact $next_whole $name] < 0} {
          lappend next_whole $name
        }
        continue
      }
      lappend next_entries $entry
    }
    set entries {}
    foreach entry $next_entries {
      if {[lsearch -exact $next_whole [lindex $entry 0]] < 0} {
        lappend entries $entry
      }
    }
    if {[llength $next_whole] > 0 && [llength $joined] == 0 && [llength $failed_branches] == 0
        && [lsort $next_whole] eq [lsort $whole]} {
      set iterations [expr {2 * $iterations}]
    }
    set whole $next_whole
  }

  # Check the held wires, the branched nets' old entries and the routed nets' pins
  lassign [reroute_check_held $sums_before [dict keys $routed_whole] $branched [dict get $changes open]] \
    held changed
  if {[llength $changed] > 0 && $method eq "held"} {
    utl::error FLW 313 "reroute: $label changed the wires of [llength $changed] held nets, first [lindex $changed 0]"
  }
  if {[llength $changed] > 0} {
    puts "reroute: $label, the die's detailed route changed the wires of [llength $changed] other nets:\
      [join [lrange $changed 0 9] {, }]"
  }
  set open [reroute_check_joined [concat [dict keys $routed_whole] [dict keys $branched]]]
  if {[llength $open] > 0} {
    utl::error FLW 314 "reroute: $label left [llength $open] nets open: [join [lrange $open 0 4] {; }]"
  }
  puts "reroute: $label done in [expr {[clock seconds] - $start}] s and $round rounds,\
    [dict size $routed_whole] nets routed whole and $branch_count branches on [dict size $branched] nets,\
    all joined, [expr {$held - [llength $changed]}] of $held held wires unchanged, method $method"
  file delete $work/start.odb
  return [dict create whole [dict keys $routed_whole] branches $branch_count rounds $round \
    seconds [expr {[clock seconds] - $start}] method $method]
}

# Route the named nets again with the die's detailed route
# Their wires are destroyed inside an incremental global route and the detailed router joins them
# again, with every other wire in place. Any marker left stops the flow.
proc reroute_die {names label} {
  global report_dir
  set block [ord::get_db_block]
  set start [clock seconds]
  puts "reroute: $label, [llength $names] nets routed again by the die's detailed route"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }

    # Connect the pins again so that the global router sees the net
    # It only routes nets that change after its start, and a net made before that, such as a new
    # buffer's output, was otherwise left without a route: 16 of them in the first finishing pass.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  set report $report_dir/${label}_route_drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  if {![file exists $report]} {
    utl::error FLW 317 "reroute: the router wrote no report for $label"
  }
  set stream [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {$markers > 0} {
    utl::error FLW 315 "reroute: $label left $markers router markers, see $report"
  }
  set open [reroute_check_joined $names]
  if {[llength $open] > 0} {
    utl::error FLW 316 "reroute: $label left [llength $open] nets open: [join [lrange $open 0 4] {; }]"
  }
  set seconds [expr {[clock seconds] - $start}]
  puts "reroute: $label done in $seconds s by the die's detailed route, [llength $names] nets, all joined"
  return [dict create whole $names branches 0 rounds 1 seconds $seconds method die]
}
