# Broken copy of the finished design for the check's self-test

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the centre of each spare cluster
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend members $cluster $inst
  }
}
set centres [dict create]
dict for {cluster insts} $members {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  dict set centres $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Pick the cluster farthest from its nearest neighbour
# Its own place is then left farthest from any spare cell.
set chosen ""
set chosen_distance -1.0
dict for {cluster centre} $centres {
  set nearest Inf
  dict for {other place} $centres {
    if {$other ne $cluster} {
      set nearest [expr {min($nearest, hypot([lindex $place 0] - [lindex $centre 0], [lindex $place 1] - [lindex $centre 1]))}]
    }
  }
  if {$nearest > $chosen_distance} {
    set chosen $cluster
    set chosen_distance $nearest
  }
}

# Remove the cluster with its tie nets
set nets {}
foreach inst [dict get $members $chosen] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]] && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst [dict get $members $chosen] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts [format "break_finish: removed cluster %s at (%.0f, %.0f) um, %.0f um from its nearest neighbour" \
  $chosen {*}[dict get $centres $chosen] $chosen_distance]

file mkdir $build_dir/selftest
write_db $build_dir/selftest/6_final_no_cluster.odb
