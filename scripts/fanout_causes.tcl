# Fanout repair buffers by whether their cause still holds
# Placement adds a fanout buffer where a driver has more than the fanout limit's loads. For each
# fanout buffer of the database this counts the loads that its driver would have if that one
# buffer alone were taken out: the driver's other loads plus the buffer's own. A buffer whose
# driver would stay within the limit has no fanout cause left on the finished netlist. Timing,
# slew and capacitance are not judged, and nothing is written back to the database.

set build_dir $::env(BUILD_DIR)
set block_dir $::env(BLOCK_DIR)
source $block_dir/setup.tcl
set database [expr {[info exists ::env(FANOUT_DB)] ? $::env(FANOUT_DB) : "$build_dir/6_final.odb"}]
set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 8}]
puts "fanout_causes: reading $database, fanout limit $limit"
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# Input pins and ports that a net drives, the buffer's own input left out
proc net_loads {net skip} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $skip} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

set buffers 0
set within 0
set histogram [dict create]
set examples {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match fanout* $name]} {
    continue
  }
  set in_term {}
  set out_term {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set in_term $iterm
    } elseif {[$iterm isOutputSignal]} {
      set out_term $iterm
    }
  }
  if {$in_term eq {} || $out_term eq {}} {
    utl::error FLW 401 "fanout_causes: $name has no connected input or output"
  }
  incr buffers
  set merged [expr {[net_loads [$in_term getNet] $in_term] + [net_loads [$out_term getNet] {}]}]
  dict incr histogram $merged
  if {$merged <= $limit} {
    incr within
    if {[llength $examples] < 5} {
      lappend examples "$name ([[$inst getMaster] getName]) would leave [[$in_term getNet] getName] with $merged loads"
    }
  }
}
if {$buffers == 0} {
  utl::error FLW 402 "fanout_causes: no fanout buffer in $database"
}

puts "\nLoads of the driver with one fanout buffer taken out"
puts [format "  %6s %8s" loads buffers]
foreach loads [lsort -integer [dict keys $histogram]] {
  puts [format "  %6d %8d" $loads [dict get $histogram $loads]]
}
puts "\nfanout_causes: $buffers fanout buffers, $within of them would leave their driver within $limit loads if taken out alone"
foreach line $examples {
  puts "  $line"
}
