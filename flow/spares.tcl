# Spare cell clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents, repeated or cut to the cluster size
set spare_mix {
  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_mux2_1
  sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_dfrbpq_1
}
set spare_share 0.02
set spare_reach 300.0
set cluster_size_max 11

# Count the logic instances
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr logic_count
  }
}
set spare_target [expr {round($spare_share * $logic_count)}]
puts "spares: $logic_count logic instances, $spare_target spare cells wanted"

# Collect the row edges as lines in um
set row_lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  lappend row_lines [list [expr {[$box yMin] / double($dbu)}] $x0 $x1]
  lappend row_lines [list [expr {[$box yMax] / double($dbu)}] $x0 $x1]
}
set row_lines [lsort -real -index 0 [lsort -unique $row_lines]]

# Find the first row point farther than a reach from every centre
# Each row line is swept left to right over the spans that the centres cover on it.
proc first_uncovered {lines centres reach} {
  foreach line $lines {
    lassign $line y x0 x1
    set spans {}
    foreach centre $centres {
      lassign $centre cx cy
      set dy [expr {abs($cy - $y)}]
      if {$dy <= $reach} {
        set half [expr {sqrt($reach * $reach - $dy * $dy)}]
        lappend spans [list [expr {$cx - $half}] [expr {$cx + $half}]]
      }
    }
    set covered $x0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span start end
      if {$start > $covered} {
        break
      }
      set covered [expr {max($covered, $end)}]
    }
    if {$covered < $x1} {
      return [list $covered $y]
    }
  }
  return {}
}

# Find the row point nearest to a point
proc nearest_row_point {lines x y} {
  set best {}
  set best_distance Inf
  foreach line $lines {
    lassign $line ly x0 x1
    set px [expr {min(max($x, $x0), $x1)}]
    set distance [expr {hypot($px - $x, $ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $ly $distance]
    }
  }
  return $best
}

# Plan cluster centres for a reach
# A triangular lattice with a spacing of the reach times sqrt(3) leaves no core point beyond the
# reach. Lattice points over a macro move to the nearest row point, points with no row within
# reach are dropped, and a cluster is added at each row point that is still out of reach.
proc plan_clusters {lines core reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set step_x [expr {$reach * sqrt(3.0)}]
  set step_y [expr {1.5 * $reach}]
  set centres {}
  set lattice_row 0
  for {set y [expr {$y0 + $reach / 2}]} {$y < $y1 + $step_y / 2} {set y [expr {$y + $step_y}]} {
    set shift [expr {($lattice_row % 2) * $step_x / 2}]
    for {set x [expr {$x0 + $shift}]} {$x < $x1 + $step_x / 2} {set x [expr {$x + $step_x}]} {
      set point [nearest_row_point $lines [expr {min($x, $x1)}] [expr {min($y, $y1)}]]
      if {[lindex $point 2] <= $reach} {
        lappend centres [lrange $point 0 1]
      }
    }
    incr lattice_row
  }
  while {[set gap [first_uncovered $lines $centres $reach]] ne {}} {
    lappend centres $gap
  }
  return $centres
}

# Plan the clusters
# The plan starts 35 um inside the reach, which covers the spread of a cluster's cells after
# legalization, and closes in until the clusters hold about ten cells each.
set core [$block getCoreArea]
set plan_reach [expr {$spare_reach - 35.0}]
while 1 {
  set centres [plan_clusters $row_lines $core $plan_reach]
  set cluster_count [llength $centres]
  set cluster_size [expr {max(6, round(double($spare_target) / $cluster_count))}]
  if {$cluster_size <= $cluster_size_max || $plan_reach < 100.0} {
    break
  }
  set plan_reach [expr {$plan_reach - 10.0}]
}
puts [format "spares: %d clusters of %d cells, planned within %.0f um of every row point" \
  $cluster_count $cluster_size $plan_reach]

# Lock the placed cells
# Only the spare cells then move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Create the clusters
# Each input is tied low, at most eight to a tie cell, the kit's fanout limit.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout 8
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_count [expr {[$core dy] / $row_height}]
set spare_count 0
set cluster 0
foreach centre $centres {
  lassign $centre cx cy
  set row_index [expr {min(int(($cy * $dbu - [$core yMin]) / $row_height), $row_count - 1)}]
  set row_y [expr {[$core yMin] + $row_index * $row_height}]
  set x [expr {round($cx * $dbu)}]
  set inputs {}
  for {set i 0} {$i < $cluster_size} {incr i} {
    set master [[ord::get_db] findMaster [lindex $spare_mix [expr {$i % [llength $spare_mix]}]]]
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$i"]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
    incr spare_count
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_$tie_index"]
    $tie setLocation $x $row_y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "spare_${cluster}_tie_${tie_index}_net"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
  incr cluster
}
puts [format "spares: %d spare cells in %d clusters, %.2f%% of the logic instances" \
  $spare_count $cluster_count [expr {100.0 * $spare_count / $logic_count}]]

# Legalize the clusters and free the other cells again
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Keep the spare cells from repair
# The flip-flops stay free, since a dont_touch flip-flop stops a later clock tree build.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *dfrbpq* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
