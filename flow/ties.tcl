# Shared tie cells

# Synthesis gives every constant pin a tie cell of its own. After global placement the pins of
# each kind are split into groups of at most tie_fanout pins that lie close together, and each
# group hangs on one new tie cell at its centre. Every constant pin stays on a tie cell.
set tie_fanout 8
set tie_spread 150.0
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# Split a list of {x y iterm} into compact groups
# A group larger than the fanout is cut across its longer side so that one part holds a whole
# number of full groups, and a group wider than the spread (half perimeter, um) is cut in half.
proc tie_groups {pins fanout spread} {
  set x_min 1e30
  set x_max -1e30
  set y_min 1e30
  set y_max -1e30
  foreach pin $pins {
    lassign $pin x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set width [expr {$x_max - $x_min}]
  set height [expr {$y_max - $y_min}]
  if {[llength $pins] <= $fanout && $width + $height <= $spread} {
    return [list $pins]
  }
  if {[llength $pins] == 1} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $index $pins]
  set needed [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  if {$needed > 1} {
    set cut [expr {($needed + 1) / 2 * $fanout}]
  } else {
    set cut [expr {[llength $sorted] / 2}]
  }
  return [concat \
    [tie_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout $spread] \
    [tie_groups [lrange $sorted $cut end] $fanout $spread]]
}

set tie_block [ord::get_db_block]
set tie_dbu [$tie_block getDbUnitsPerMicron]
set tie_before 0
set tie_after 0
foreach {tie_master_name tie_pin} $tie_cells {
  set tie_master [[ord::get_db] findMaster $tie_master_name]

  # Collect the constant pins and take their ties off
  set pins {}
  foreach inst [$tie_block getInsts] {
    if {[$inst getMaster] ne $tie_master} {
      continue
    }
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend pins [list [expr {double($x) / $tie_dbu}] [expr {double($y) / $tie_dbu}] $iterm]
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr tie_before
  }
  if {[llength $pins] == 0} {
    continue
  }

  # Hang each group on a tie cell at its centre
  set index 0
  foreach group [tie_groups $pins $tie_fanout $tie_spread] {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
      set sum_x [expr {$sum_x + [lindex $pin 0]}]
      set sum_y [expr {$sum_y + [lindex $pin 1]}]
    }
    set name "${tie_master_name}_shared_$index"
    set tie [odb::dbInst_create $tie_block $tie_master $name]
    $tie setLocation [expr {round($sum_x / [llength $group] * $tie_dbu - [$tie_master getWidth] / 2)}] \
      [expr {round($sum_y / [llength $group] * $tie_dbu - [$tie_master getHeight] / 2)}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $tie_block "${name}_net"]
    [$tie findITerm $tie_pin] connect $net
    foreach pin $group {
      [lindex $pin 2] connect $net
    }
    incr index
  }
  puts "ties: [llength $pins] pins of $tie_master_name on $index shared cells"
  incr tie_after $index
}
puts "ties: $tie_before tie cells replaced by $tie_after"
