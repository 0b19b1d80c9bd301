# Decap in the row gaps

# Fill the row gaps with decap
# Gaps of four sites or more take as much decap as fits, 7 sites for the larger cell and 4 for
# the smaller one. The few sites left over take plain fill cells at the finishing stage. Decap is
# placed ahead of detailed routing, so that the router keeps its wires clear of the cells' Metal1.
proc place_decap {} {
  set block [ord::get_db_block]
  set decap_large [[ord::get_db] findMaster sg13g2_decap_8]
  set decap_small [[ord::get_db] findMaster sg13g2_decap_4]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set large_sites [expr {[$decap_large getWidth] / $site_width}]
  set small_sites [expr {[$decap_small getWidth] / $site_width}]

  # Collect the taken spans of each row, blockages included
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Walk each row's gaps on the site grid
  set decap_count 0
  set decap_sites 0
  set name_index 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set spans {}
    if {[dict exists $occupied $y]} {
      set spans [lsort -integer -index 0 [dict get $occupied $y]]
    }
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set x [$row_box xMin]
    foreach span $spans {
      lassign $span start end
      if {$end <= [$row_box xMin] || $start > [$row_box xMax]} {
        continue
      }
      set x [expr {[$row_box xMin] + ($x - [$row_box xMin] + $site_width - 1) / $site_width * $site_width}]
      set sites [expr {($start - $x) / $site_width}]
      if {$sites >= $small_sites} {

        # Choose the mix of the two cells that covers the most sites
        set best_large 0
        set best_small 0
        for {set small 0} {$small < $large_sites && $small * $small_sites <= $sites} {incr small} {
          set large [expr {($sites - $small * $small_sites) / $large_sites}]
          if {$large * $large_sites + $small * $small_sites > $best_large * $large_sites + $best_small * $small_sites} {
            set best_large $large
            set best_small $small
          }
        }
        foreach master [concat [lrepeat $best_large $decap_large] [lrepeat $best_small $decap_small]] {
          while {[$block findInst "DECAP_$name_index"] ne "NULL"} {
            incr name_index
          }
          set decap [odb::dbInst_create $block $master "DECAP_$name_index"]
          $decap setOrient [$row getOrient]
          $decap setLocation $x $y
          $decap setPlacementStatus PLACED
          set x [expr {$x + [$master getWidth]}]
          incr decap_sites [expr {[$master getWidth] / $site_width}]
          incr decap_count
        }
      }
      set x [expr {max($x, $end)}]
    }
  }
  puts "route: $decap_count decap cells over $decap_sites sites"
  check_placement -verbose
  global_connect
}
