# Broken copies of the finished design for the check's self-test

set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(BREAK_DB)] ? $::env(BREAK_DB) : "$build_dir/6_final.odb"}]
set selftest_dir [expr {[info exists ::env(BREAK_DIR)] ? $::env(BREAK_DIR) : "$build_dir/selftest"}]
source scripts/cell_kinds.tcl
file mkdir $selftest_dir

# The check's tie limits
set tie_limit 1000
set tie_fanout_limit 8

# Each copy starts from the finished design and carries one damage. Its name, the check item
# that must fail on it and a text that the item must print go into expected.txt.
set expected [open $selftest_dir/expected.txt w]

# Load a fresh copy of the finished design
proc load_copy {} {
  global database copy
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $database
  return [[$copy getChip] getBlock]
}

# Write the copy with what the check must print for it
proc save_copy {name item text} {
  global copy selftest_dir expected
  odb::write_db $copy $selftest_dir/$name
  odb::dbDatabase_destroy $copy
  puts $expected [join [list $selftest_dir/$name $item $text] "\t"]
  puts "break_finish: wrote $selftest_dir/$name, where $item must fail and print '$text'"
}

# Find the tie cells and the pins they hold, spare clusters aside, by master
proc ties_by_master {block} {
  global tie_masters spare_tie_pattern
  set ties [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $tie_masters && ![regexp $spare_tie_pattern [$inst getName]]} {
      set output [output_pin $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]] > 0} {
        dict lappend ties [[$inst getMaster] getName] $inst
      }
    }
  }
  return $ties
}

# Remove the spare cluster farthest from its nearest neighbour
# Its own place is then left farthest from any spare cell.
set block [load_copy]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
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
save_copy 6_final_no_cluster.odb spare_coverage "limit 300 um"

# Add a buffer that drives nothing
# Its input joins the output net of the first flip-flop found.
set block [load_copy]
set buffer [odb::dbInst_create $block [$copy findMaster sg13g2_buf_1] selftest_unloaded_buffer]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    set flop $inst
    break
  }
}
[$buffer findITerm A] connect [[$flop findITerm Q] getNet]
[$buffer findITerm X] connect [odb::dbNet_create $block selftest_unloaded_net]
puts "break_finish: added selftest_unloaded_buffer on the output of [$flop getName]"
save_copy 6_final_unloaded.odb unloaded "selftest_unloaded_buffer (sg13g2_buf_1)"

# Move constant pins onto one tie net until it holds one more than the limit
set block [load_copy]
set ties [ties_by_master $block]
set master [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $ties] 0]
if {$master eq ""} {
  puts "break_finish: FAIL no tie cell with a load outside the spare clusters"
  exit 1
}
set target [lindex [dict get $ties $master] 0]
set target_net [[output_pin $target] getNet]
foreach other [lrange [dict get $ties $master] 1 end] {
  foreach load [net_loads [[output_pin $other] getNet]] {
    if {[llength [net_loads $target_net]] > $tie_fanout_limit} {
      break
    }
    $load disconnect
    $load connect $target_net
  }
}
set pins [llength [net_loads $target_net]]
if {$pins <= $tie_fanout_limit} {
  puts "break_finish: FAIL only $pins constant pins of $master found to crowd onto one tie net"
  exit 1
}
puts "break_finish: [$target getName] ($master) now holds $pins pins"
save_copy 6_final_tie_fanout.odb tie_fanout "[$target getName] holds $pins pins"

# Put one constant pin on the supply rail
set block [load_copy]
set ties [ties_by_master $block]
set master [lindex [dict keys $ties] 0]
set tie [lindex [dict get $ties $master] 0]
set load [lindex [net_loads [[output_pin $tie] getNet]] 0]
foreach net [$block getNets] {
  if {[$net getSigType] eq [expr {$master eq "sg13g2_tielo" ? "GROUND" : "POWER"}]} {
    set rail $net
    break
  }
}
$load disconnect
$load connect $rail
set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
puts "break_finish: $pin_name moved from [$tie getName] to [$rail getName]"
save_copy 6_final_tie_rail.odb tie_rail "$pin_name on [$rail getName]"

# Add tie cells until the count is over the limit
set block [load_copy]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} {
    incr count
  }
}
set added [expr {max(1, $tie_limit + 1 - $count)}]
for {set i 0} {$i < $added} {incr i} {
  odb::dbInst_create $block [$copy findMaster sg13g2_tiehi] selftest_tie_$i
}
puts "break_finish: added $added tie cells to $count"
save_copy 6_final_tie_count.odb tie_count "[expr {$count + $added}] tie cells"
close $expected
