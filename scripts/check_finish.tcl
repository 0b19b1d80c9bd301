# Finished design against the utilization, spare cell and decap targets

set build_dir $::env(BUILD_DIR)
set block_dir $::env(BLOCK_DIR)
source $block_dir/setup.tcl
source scripts/cell_kinds.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]

# Targets of the plan
set utilization_tolerance 0.02
set spare_share_min 0.015
set spare_share_max 0.025
set spare_reach 300.0
set decap_min_sites 4
set spare_kinds {
  nand {^sg13g2_nand}
  nor  {^sg13g2_nor}
  inv  {^sg13g2_inv}
  buf  {^sg13g2_buf}
  mux  {^sg13g2_mux}
  flop {^sg13g2_s?dfr}
}
set tie_limit 1000
set tie_fanout_limit 8

puts "check_finish: reading $database"
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok item message} {
  global failures
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Sort the instances
set cell_area 0.0
set macro_area 0.0
set logic_count 0
set spares {}
set spare_ties {}
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  if {$type eq "CORE_SPACER"} {
    set kind [expr {[string match sg13g2_decap_* $name] ? "decap" : "fill"}]
  } else {
    set kind cell
    set cell_area [expr {$cell_area + $area}]
  }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $kind]
  if {[regexp $spare_tie_pattern [$inst getName]]} {
    lappend spare_ties $inst
  } elseif {[regexp $spare_pattern [$inst getName]]} {
    lappend spares $inst
  } elseif {$type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr logic_count
  }
}
puts "check_finish: $logic_count logic instances, [llength $spares] spare cells, [llength $spare_ties] spare tie cells"

# Utilization: cells, taps and spares with the macros, over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +/- %.0f points" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

# Spares that an ECO has connected
# A spare is used once its output drives a load. The count, ties and reach below hold the free
# ones, and the used ones are listed by type.
set free_spares {}
set used [dict create]
foreach inst $spares {
  set driving 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set driving 1
    }
  }
  if {$driving} {
    dict incr used [[$inst getMaster] getName]
  } else {
    lappend free_spares $inst
  }
}
set used_count [expr {[llength $spares] - [llength $free_spares]}]
set used_list [lmap {master count} $used {string cat "$count $master"}]
result 1 spare_use [format "%d spare cells used%s, %d free" $used_count \
  [expr {$used_count ? " ([join $used_list {, }])" : ""}] [llength $free_spares]]

# Spare count against the logic instances
set spare_share [expr {double([llength $free_spares]) / max($logic_count, 1)}]
result [expr {$spare_share >= $spare_share_min && $spare_share <= $spare_share_max}] spare_count \
  [format "%d free spare cells, %.2f%% of %d logic instances, target %.1f%% to %.1f%%" \
    [llength $free_spares] [expr {100 * $spare_share}] $logic_count \
    [expr {100 * $spare_share_min}] [expr {100 * $spare_share_max}]]

# Cluster contents: every kind in every cluster
set clusters [dict create]
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  dict lappend clusters $cluster $inst
}
set incomplete {}
dict for {cluster insts} $clusters {
  foreach {kind pattern} $spare_kinds {
    set found 0
    foreach inst $insts {
      if {[regexp $pattern [[$inst getMaster] getName]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend incomplete "$cluster lacks $kind"
    }
  }
}
set sizes [lmap {cluster insts} $clusters {llength $insts}]
if {[llength $sizes] == 0} {
  set sizes 0
}
result [expr {[dict size $clusters] > 0 && [llength $incomplete] == 0}] spare_mix \
  [format "%d clusters of %d to %d cells%s" [dict size $clusters] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
    [expr {[llength $incomplete] ? ", [join [lrange $incomplete 0 4] {, }]" : ""}]]

# Spare inputs tied, every other cell kept from repair but the flip-flops
set untied 0
set loose 0
foreach inst $free_spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      incr untied
    }
  }
  if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    incr loose
  }
}
result [expr {$untied == 0 && $loose == 0}] spare_inputs \
  "$untied spare inputs without a tie cell, $loose spare gates without dont_touch"

# Row lines: both edges of every row, in um
set row_lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_lines [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]]]
  lappend row_lines [list [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
}
set row_lines [lsort -unique $row_lines]

# Free spare cell centres, sorted by y
set centres {}
foreach inst $free_spares {
  set box [$inst getBBox]
  lappend centres [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set centres [lsort -real -index 1 $centres]

# Find a row point farther than a reach from every spare cell
proc uncovered {reach} {
  global row_lines centres
  foreach line $row_lines {
    lassign $line y x0 x1
    set spans {}
    foreach centre $centres {
      lassign $centre cx cy
      if {$cy < $y - $reach} {
        continue
      }
      if {$cy > $y + $reach} {
        break
      }
      set half [expr {sqrt($reach * $reach - ($cy - $y) * ($cy - $y))}]
      lappend spans [list [expr {$cx - $half}] [expr {$cx + $half}]]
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

# Coverage: largest distance from a row point to the nearest spare cell
# The distance is found to 1 um by bisection on the reach.
puts "check_finish: measuring the spare cell coverage of [llength $row_lines] row lines"
set gap [uncovered $spare_reach]
if {[llength $centres] == 0} {
  result 0 spare_coverage "no spare cells"
} else {
  set low 0.0
  set high [expr {[um [$core dx]] + [um [$core dy]]}]
  while {$high - $low > 1.0} {
    set middle [expr {($low + $high) / 2}]
    if {[uncovered $middle] eq {}} {
      set high $middle
    } else {
      set low $middle
    }
  }
  set where [expr {$gap eq {} ? "" : [format ", first row point beyond it at (%.1f, %.1f) um" {*}$gap]}]
  result [expr {$gap eq {}}] spare_coverage \
    [format "largest distance from a row point to a spare cell %.0f um, limit %.0f um%s" $high $spare_reach $where]
}

# Row gaps: runs without a cell or decap, and runs without any instance
# A blockage over a row counts as taken.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax] cell]
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_gaps {}
set empty_sites 0
set decap_sites 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set spans {}
  if {[dict exists $occupied [$row_box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $occupied [$row_box yMin]]]
  }
  set solid_end [$row_box xMin]
  set any_end [$row_box xMin]
  foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax] cell]]] {
    lassign $span start end kind
    if {$end <= [$row_box xMin] || $start > [$row_box xMax]} {
      continue
    }
    if {$start > $any_end} {
      incr empty_sites [expr {($start - $any_end) / $site_width}]
    }
    set any_end [expr {max($any_end, $end)}]
    if {$kind eq "fill"} {
      continue
    }
    if {$kind eq "decap"} {
      incr decap_sites [expr {($end - $start) / $site_width}]
    }
    set sites [expr {($start - $solid_end) / $site_width}]
    if {$sites >= $decap_min_sites} {
      lappend decap_gaps [format "%d sites at (%.2f, %.2f)" $sites [um $solid_end] [um [$row_box yMin]]]
    }
    set solid_end [expr {max($solid_end, $end)}]
  }
}
result [expr {[llength $decap_gaps] == 0}] decap_coverage \
  [format "%d decap sites, %d row gaps of %d sites or more without decap or a cell%s" \
    $decap_sites [llength $decap_gaps] $decap_min_sites \
    [expr {[llength $decap_gaps] ? ", first: [join [lrange $decap_gaps 0 2] {; }]" : ""}]]
result [expr {$empty_sites == 0}] row_fill "$empty_sites row sites without an instance"

# Print the instances or pins behind a failed item, one a line
proc list_offenders {lines} {
  foreach line $lines {
    puts "  $line"
  }
}

# Tie cells: count, pins per net and constant pins left on the rail
# The count takes every tie cell, the spare clusters' included.
puts "check_finish: surveying the tie cells"
set tie_kinds [dict create]
set crowded {}
set spare_tie_count 0
set ties [survey_ties $block]
foreach entry $ties {
  lassign $entry inst spare kind loads
  dict incr tie_kinds $kind
  incr spare_tie_count $spare
  if {$loads > $tie_fanout_limit} {
    lappend crowded "[$inst getName] holds $loads pins ($kind)"
  }
}
set kind_list [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $tie_kinds] {string cat "$count $kind"}]
result [expr {[llength $ties] <= $tie_limit}] tie_count \
  [format "%d tie cells, %d of them in spare clusters, limit %d; by the pins they hold: %s" \
    [llength $ties] $spare_tie_count $tie_limit [join $kind_list {, }]]
result [expr {[llength $crowded] == 0}] tie_fanout \
  "[llength $crowded] tie cells hold more than $tie_fanout_limit pins"
list_offenders $crowded
set on_rail [rail_pins $block]
result [expr {[llength $on_rail] == 0}] tie_rail \
  "[llength $on_rail] constant pins of logic cells or SRAMs on a supply or undriven net"
list_offenders [lmap entry $on_rail {
  lassign $entry iterm where
  string cat "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $where"
}]

# Buffers and inverters that drive nothing
set unloaded [unloaded_drivers $block]
result [expr {[llength $unloaded] == 0}] unloaded \
  "[llength $unloaded] buffers and inverters drive nothing, spare cells aside"
list_offenders [lmap inst $unloaded {string cat "[$inst getName] ([[$inst getMaster] getName])"}]

if {$failures > 0} {
  puts "check_finish: $failures checks failed"
  exit 1
}
puts "check_finish: all checks passed"
