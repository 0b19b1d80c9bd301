# Trimming of unneeded antenna diodes

source flow/reroute.tcl

# Shapes of a wire, each as its shape id, kind, description and boxes on routing layers
# A patch also carries the layer, wire type, point and offsets that encode it again.
proc trim_wire_shapes {net} {
  set wire [$net getWire]
  set names [dict create]
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
    dict set names [set odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set shapes {}
  set first 1
  set last {}
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
    set id [odb::dbWireDecoder_getJunctionId $decoder]
    switch [dict get $names $opcode] {
      PATH - JUNCTION {
        set first 1
        set wire_type [odb::dbWireDecoder_getWireType $decoder]
      }
      SHORT - VWIRE {
        utl::error FLW 340 "[$net getName] has a short or virtual wire, which the trim does\
          not handle"
      }
      POINT - POINT_EXT {
        if {[dict get $names $opcode] eq "POINT"} {
          set point [odb::dbWireDecoder_getPoint $decoder]
        } else {
          set point [lrange [odb::dbWireDecoder_getPoint_ext $decoder] 0 1]
        }

        # Take the segment's box from the database
        if {!$first && $point ne $last} {
          set shape [odb::dbWire_getShape $wire $id]
          set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]
          lappend shapes [list $id segment $box [list $box]]
        }
        set first 0
        set last $point
      }
      VIA - TECH_VIA {
        if {[dict get $names $opcode] eq "VIA"} {
          set via [odb::dbWireDecoder_getVia $decoder]
        } else {
          set via [odb::dbWireDecoder_getTechVia $decoder]
        }
        lassign $last x y
        set boxes {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] \
              [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
        lappend shapes [list $id via [list [$via getName] $x $y] $boxes]
      }
      RECT {
        # Read the patch's offsets from the wire, since the decoder returns them by reference
        set offsets {}
        for {set i 0} {$i < 4} {incr i} {
          lappend offsets [odb::dbWire_getData $wire [expr {$id + $i}]]
        }
        lassign $last x y
        lassign $offsets x1 y1 x2 y2
        set layer [[odb::dbWireDecoder_getLayer $decoder] getName]
        set box [list $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
          [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
        lappend shapes [list $id patch [concat patch $box] [list $box] \
          [concat $layer $wire_type $x $y $offsets]]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

# Items that touch, as a list of neighbours for each item
# Each item is a list of boxes, and two items touch where boxes on one layer meet or overlap.
proc trim_touching {items} {
  set by_layer [dict create]
  set index 0
  foreach boxes $items {
    set touching($index) {}
    foreach box $boxes {
      dict lappend by_layer [lindex $box 0] [concat [lrange $box 1 end] $index]
    }
    incr index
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
        if {$first != $second && $v1 <= $y2 && $y1 <= $v2} {
          lappend touching($first) $second
          lappend touching($second) $first
        }
      }
    }
  }
  set neighbours {}
  for {set i 0} {$i < $index} {incr i} {
    lappend neighbours [lsort -integer -unique $touching($i)]
  }
  return $neighbours
}

# Whether a set of items is joined by their own contacts
proc trim_joined {members neighbours} {
  if {[llength $members] < 2} {
    return 1
  }
  foreach member $members {
    set inside($member) 1
  }
  set reached([lindex $members 0]) 1
  set queue [list [lindex $members 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    foreach next [lindex $neighbours $item] {
      if {[info exists inside($next)] && ![info exists reached($next)]} {
        set reached($next) 1
        lappend queue $next
      }
    }
  }
  expr {[array size reached] == [llength $members]}
}

# Shapes of a wire that served only a disconnected diode pin
# A shape goes when it touches no other pin and the shapes left around it still touch each
# other, so it ends a branch. A patch goes only when nothing but removed shapes touches it. The
# search starts at the diode's pin and repeats until nothing more goes, so it stops at the first
# junction or pin. A shape then comes back where its removal would leave a piece of metal under
# the layer's minimum area. The result is whether the stub comes off cleanly, which fails when a
# shape that stays touches the diode's pin, and the shapes removed.
proc trim_stub {net iterm shapes} {
  # Collect the shapes and pins
  set items {}
  set kinds {}
  foreach entry $shapes {
    lappend items [lindex $entry 3]
    lappend kinds [lindex $entry 1]
  }
  set diode [llength $items]
  lappend items [reroute_pin_shapes $iterm]
  foreach other [$net getITerms] {
    lappend items [reroute_pin_shapes $other]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax]]
      }
    }
    lappend items $boxes
  }

  # Find the contacts and minimum areas
  set neighbours [trim_touching $items]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set areas [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set areas [$layer getName] [expr {[$layer getArea] * $scale * $scale}]
    }
  }

  # Grow the stub from the diode's pin
  set stub [dict create $diode 1]
  set changed 1
  while {$changed} {
    set changed 0
    set candidates {}
    foreach item [dict keys $stub] {
      foreach next [lindex $neighbours $item] {
        if {$next < $diode && ![dict exists $stub $next]} {
          lappend candidates $next
        }
      }
    }
    foreach candidate [lsort -integer -unique $candidates] {
      if {[trim_removable $candidate $kinds $neighbours $stub $diode]} {
        dict set stub $candidate 1
        set changed 1
      }
    }
  }

  # Put back shapes for minimum area
  set changed 1
  while {$changed} {
    set changed 0
    foreach item [dict keys $stub] {
      if {$item != $diode && ![trim_area_kept $item $items $neighbours $stub $areas]} {
        dict unset stub $item
        set changed 1
        break
      }
    }
  }

  # Give up on a pin left touched
  foreach next [lindex $neighbours $diode] {
    if {![dict exists $stub $next]} {
      return [list 0 {}]
    }
  }
  set removed {}
  foreach item [lsort -integer [dict keys $stub]] {
    if {$item != $diode} {
      lappend removed [lindex $shapes $item]
    }
  }
  return [list 1 $removed]
}

# Whether a shape ends a branch of the removed shapes
proc trim_removable {item kinds neighbours stub diode} {
  set others {}
  foreach next [lindex $neighbours $item] {
    if {[dict exists $stub $next]} {
      continue
    }
    if {$next > $diode} {
      return 0
    }

    # Skip a patch that hangs on this shape alone
    if {[lindex $kinds $next] eq "patch"} {
      set hanging 1
      foreach around [lindex $neighbours $next] {
        if {$around != $item && ![dict exists $stub $around]} {
          set hanging 0
        }
      }
      if {$hanging} {
        continue
      }
    }
    lappend others $next
  }
  if {[lindex $kinds $item] eq "patch"} {
    return [expr {[llength $others] == 0}]
  }
  trim_joined $others $neighbours
}

# Whether a shape can go without leaving a piece of metal below its layer's minimum area
# A piece is the metal on one of the shape's layers that touched it, followed through boxes of
# that layer, and the diode's pin and the other removed shapes are no part of it. Without this
# a segment that ran from a via stack to the diode leaves the stack's pad under the minimum.
proc trim_area_kept {item items neighbours stub areas} {
  foreach box [lindex $items $item] {
    set layer [lindex $box 0]
    set minimum [dict get $areas $layer]
    if {$minimum <= 0} {
      continue
    }
    set reached($item) 1
    foreach seed [lindex $neighbours $item] {
      if {[info exists reached($seed)] || [dict exists $stub $seed]
          || ![trim_meet [list $box] [lindex $items $seed] $layer]} {
        continue
      }

      # Collect the piece from this seed
      set reached($seed) 1
      set queue [list $seed]
      set piece {}
      set large 0
      while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach part [lindex $items $current] {
          lassign $part name x1 y1 x2 y2
          if {$name eq $layer} {
            lappend piece $part
            if {($x2 - $x1) * ($y2 - $y1) >= $minimum} {
              set large 1
            }
          }
        }
        foreach next [lindex $neighbours $current] {
          if {![info exists reached($next)] && ![dict exists $stub $next]
              && [trim_meet [lindex $items $current] [lindex $items $next] $layer]} {
            set reached($next) 1
            lappend queue $next
          }
        }
      }
      if {!$large && [trim_union_area $piece] < $minimum} {
        return 0
      }
    }
    array unset reached
  }
  return 1
}

# Whether two lists of boxes meet on a layer
proc trim_meet {first second layer} {
  foreach box $first {
    if {[lindex $box 0] ne $layer} {
      continue
    }
    lassign $box name x1 y1 x2 y2
    foreach other $second {
      lassign $other name u1 v1 u2 v2
      if {$name eq $layer && $u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
        return 1
      }
    }
  }
  return 0
}

# Area covered by a list of boxes, counting overlaps once
proc trim_union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs [expr {$i - 1}]]
    set right [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set bottom [lindex $ys [expr {$j - 1}]]
      set top [lindex $ys $j]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {$x1 <= $left && $right <= $x2 && $y1 <= $bottom && $top <= $y2} {
          incr area [expr {($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

# Encode a net's wire again without some of its shapes
# The wire graph drops every patch, so the patches that stay are appended after it. The shapes
# are then read back and must equal the old ones less those removed, compared by description, so
# a shape id that points at another shape also stops the trim. With a saved graph of the whole
# wire and nothing removed, the wire is put back as it was.
proc trim_rewrite_wire {net shapes removed {saved ""}} {
  set wire [$net getWire]
  set gone [dict create]
  foreach entry $removed {
    dict set gone [lindex $entry 0] 1
  }

  # Delete the segments and vias
  if {$saved ne ""} {
    odb::dbWireGraph_encode $saved $wire
  } else {
    set graph [odb::new_dbWireGraph]
    odb::dbWireGraph_decode $graph $wire
    set edges {}
    foreach entry $removed {
      if {[lindex $entry 1] ne "patch"} {
        lappend edges [odb::dbWireGraph_getEdge $graph [lindex $entry 0]]
      }
    }
    foreach edge $edges {
      odb::dbWireGraph_deleteEdge $graph $edge
    }
    odb::dbWireGraph_encode $graph $wire
    odb::delete_dbWireGraph $graph
  }

  # Append the patches that stay
  set patches {}
  foreach entry $shapes {
    if {[lindex $entry 1] eq "patch" && ![dict exists $gone [lindex $entry 0]]} {
      lappend patches [lindex $entry 4]
    }
  }
  if {[llength $patches] > 0} {
    set tech [ord::get_db_tech]
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireEncoder_append $encoder $wire
    foreach patch $patches {
      lassign $patch layer wire_type x y x1 y1 x2 y2
      odb::dbWireEncoder_newPath $encoder [$tech findLayer $layer] $wire_type
      odb::dbWireEncoder_addPoint $encoder $x $y
      odb::dbWireEncoder_addRect $encoder $x1 $y1 $x2 $y2
    }
    odb::dbWireEncoder_end $encoder
    odb::delete_dbWireEncoder $encoder
  }

  # Compare the new wire with the old
  set expected [lmap entry $shapes {lindex $entry 2}]
  foreach entry $removed {
    set index [lsearch -exact $expected [lindex $entry 2]]
    set expected [lreplace $expected $index $index]
  }
  set actual {}
  foreach entry [trim_wire_shapes $net] {
    lappend actual [lindex $entry 2]
  }
  set missing {}
  foreach description $expected {
    set index [lsearch -exact $actual $description]
    if {$index < 0} {
      lappend missing $description
    } else {
      set actual [lreplace $actual $index $index]
    }
  }
  if {[llength $missing] > 0 || [llength $actual] > 0} {
    utl::error FLW 341 "[$net getName] could not be encoded again: [llength $missing] shapes\
      missing ([join [lrange $missing 0 2] {, }]), [llength $actual] others\
      ([join [lrange $actual 0 2] {, }])"
  }
}

# A removed shape for the report, in microns
proc trim_describe {entry scale} {
  set numbers {}
  set text [lindex $entry 2]
  foreach word $text {
    if {[string is integer -strict $word]} {
      lappend numbers [format %.3f [expr {double($word) / $scale}]]
    } else {
      lappend numbers $word
    }
  }
  if {[lindex $entry 1] eq "segment"} {
    return "segment [join $numbers]"
  }
  if {[lindex $entry 1] eq "via"} {
    return "via [join $numbers]"
  }
  join $numbers
}

# Take off the antenna diodes that the routed wires no longer need
# Each diode comes off in turn and stays off when its net still passes the antenna check and
# joins every pin without the diode's pin. The via onto that pin and the wire that led only to
# it then go, up to the first junction or another pin, and the rest of the wire stays as routed.
# Every changed net must join its pins and pass the antenna check at the end. The report has a
# line for each diode removed, and the result is the diodes read, the diodes removed and the
# nets changed.
proc trim_unneeded_diodes {report_path} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set diodes [diodes_by_net]
  set read 0
  dict for {name insts} $diodes {
    incr read [llength $insts]
  }
  puts "trim: $read diodes on [dict size $diodes] nets"

  # Silence the antenna counts
  suppress_message ANT 1
  suppress_message ANT 2

  set lines {}
  set changed [dict create]
  set removed 0
  set needed 0
  set carrying_count 0
  set unclean_count 0
  set parting_count 0
  set done 0
  dict for {name insts} $diodes {
    set net [$block findNet $name]

    # Try the diodes again while any comes off
    # A diode's pin can carry the branch to another diode, so it only comes off after that one.
    set pending $insts
    set progress 1
    while {$progress} {
      set progress 0
      set carrying {}
      set unclean {}
      set parting {}
      foreach inst $pending {
        set iterm [$inst findITerm A]

        # Try the net without the diode
        $iterm disconnect
        if {[check_antennas -net $name] > 0} {
          $iterm connect $net
          incr needed
          continue
        }
        if {[llength [reroute_open_pins $net]] > 0} {
          $iterm connect $net
          lappend carrying $inst
          continue
        }

        # Trim the stub and remove the diode
        set shapes [trim_wire_shapes $net]
        lassign [trim_stub $net $iterm $shapes] clean stub
        if {!$clean} {
          $iterm connect $net
          lappend unclean $inst
          continue
        }
        # Put the wire back when the cut parts a pin
        # A pin can meet the stub in mid-segment, where the wire graph has no junction.
        set saved [odb::new_dbWireGraph]
        odb::dbWireGraph_decode $saved [$net getWire]
        trim_rewrite_wire $net $shapes $stub
        if {[llength [reroute_open_pins $net]] > 0} {
          trim_rewrite_wire $net $shapes {} $saved
          odb::delete_dbWireGraph $saved
          $iterm connect $net
          if {[llength [reroute_open_pins $net]] > 0} {
            utl::error FLW 343 "trim: $name stays parted with its wire put back"
          }
          lappend parting $inst
          continue
        }
        odb::delete_dbWireGraph $saved
        set descriptions {}
        foreach entry $stub {
          lappend descriptions [trim_describe $entry $scale]
        }
        lappend lines "[$inst getName] $name [llength $stub] [join $descriptions {; }]"
        odb::dbInst_destroy $inst
        incr removed
        set progress 1
        dict set changed $name 1
      }
      set pending [concat $carrying $unclean $parting]
    }
    incr carrying_count [llength $carrying]
    incr unclean_count [llength $unclean]
    incr parting_count [llength $parting]
    incr done
    if {$done % 25 == 0 || $done == [dict size $diodes]} {
      puts "trim: $done of [dict size $diodes] nets done, $removed diodes removed"
    }
  }
  # Write the report
  set report [open $report_path w]
  puts -nonewline $report [join [concat $lines {{}}] "\n"]
  close $report

  # Check every changed net
  set faults {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set open [reroute_open_pins $net]
    if {[llength $open] > 0} {
      lappend faults "$name leaves [join $open {, }] unjoined"
    }
    if {[check_antennas -net $name] > 0} {
      lappend faults "$name breaks the antenna rules"
    }
  }
  unsuppress_message ANT 1
  unsuppress_message ANT 2
  if {[llength $faults] > 0} {
    utl::error FLW 342 "trim: [llength $faults] faults on the changed nets:\
      [join [lrange $faults 0 9] {; }]"
  }
  puts "trim: $removed of $read diodes removed from [dict size $changed] nets, see $report_path"
  puts "trim: $needed diodes kept for the antenna rules, $carrying_count that join other pins,\
    $unclean_count whose stub would not come off cleanly, $parting_count whose stub cut parts a pin"
  return [list $read $removed [dict size $changed]]
}
