# Placed design against the floorplan and scan targets

set build_dir $::env(BUILD_DIR)
set block_dir $::env(BLOCK_DIR)
source $block_dir/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]

# Targets of the plan
set utilization_tolerance 0.02
set banks_per_strip 5
set min_neighbour_gap 5.0
set min_halo 5.0
set clock_pad_offset_max 1.0
set edge_of_port {
  ev_data west ev_valid west ev_clk west ev_afull west
  ro_data east ro_valid east ro_ready east ro_clk east
  clk north rst_n north spi_sclk north spi_cs_n north spi_mosi north spi_miso north
  jtag_tck south jtag_tms south jtag_tdi south jtag_tdo south jtag_trst_n south test_mode south
}
set supplies_of_edge {
  west  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  east  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  south {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
}
set domain_of_pad {u_pad_clk clk u_pad_ev_clk ev_clk u_pad_jtag_tck tck}

# Flops allowed off the chains, with the reason
# None: every flop, synchronizer first stages included, is on a chain.
set scan_exceptions {}

puts "check_floorplan: reading $database"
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
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set pads {}
set cell_area 0.0
set macro_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$name eq $sram_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isPad] || [$master getType] eq "COVER"} {
    if {[string match sg13g2_IOPad* $name]} {
      lappend pads $inst
    }
  } elseif {[$master isCore] && ![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_s?df} $name]} {
      lappend flops $inst
    }
  }
}

# Utilization: cells, taps and spares with the macros, over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +/- %.0f points" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

# Macros: legal, inside the core, on the grid, fixed
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$inside && $on_grid && $fixed}] macro_legal \
    "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) inside $inside, on grid $on_grid, [$inst getPlacementStatus]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      result 0 macro_overlap "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Strips: sort the macros into north and south, west to east
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] > $centre_y} {
    lappend north [list [$box xMin] $inst]
  } else {
    lappend south [list [$box xMin] $inst]
  }
}
set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
result [expr {[llength $north] == $banks_per_strip && [llength $south] == $banks_per_strip}] strips \
  "[llength $north] macros north, [llength $south] south, plan $banks_per_strip each"

# Strip ends flush with the core's west and east edges, strips against the north and south edges
foreach {name strip edge_y} [list north $north [$core yMax] south $south [$core yMin]] {
  set first [[lindex $strip 0] getBBox]
  set last [[lindex $strip end] getBBox]
  set west_gap [um [expr {[$first xMin] - [$core xMin]}]]
  set east_gap [um [expr {[$core xMax] - [$last xMax]}]]
  set edge_gap 0.0
  foreach inst $strip {
    set box [$inst getBBox]
    set gap [um [expr {$name eq "north" ? $edge_y - [$box yMax] : [$box yMin] - $edge_y}]]
    set edge_gap [expr {max($edge_gap, $gap)}]
  }
  result [expr {$west_gap < 0.01 && $east_gap < 0.01 && $edge_gap < 0.01}] strip_ends \
    [format "%s strip %.3f um from the west edge, %.3f um from the east edge, %.3f um from its own edge" \
      $name $west_gap $east_gap $edge_gap]
}

# Orientation, with the pins toward the channel
foreach {strip orient} [list $north R0 $south MX] {
  foreach inst $strip {
    set box [$inst getBBox]
    set pin_edge_ok 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {$orient eq "R0" && [$pin yMin] - [$box yMin] > $dbu} {
        set pin_edge_ok 0
      }
      if {$orient eq "MX" && [$box yMax] - [$pin yMax] > $dbu} {
        set pin_edge_ok 0
      }
    }
    result [expr {[$inst getOrient] eq $orient && $pin_edge_ok}] orientation \
      "[$inst getName] is [$inst getOrient], plan $orient, pins toward the channel $pin_edge_ok"
  }
}

# Gaps between neighbours and their blockages
set blockages [$block getBlockages]
foreach strip [list $north $south] {
  for {set i 0} {$i < [llength $strip] - 1} {incr i} {
    set left [[lindex $strip $i] getBBox]
    set right [[lindex $strip [expr {$i + 1}]] getBBox]
    set gap [um [expr {[$right xMin] - [$left xMax]}]]
    result [expr {$gap >= $min_neighbour_gap}] macro_spacing \
      [format "%s to %s: %.3f um, at least %.1f um" [[lindex $strip $i] getName] \
        [[lindex $strip [expr {$i + 1}]] getName] $gap $min_neighbour_gap]
    set covered 0
    foreach blockage $blockages {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$left xMax] && [$area xMax] >= [$right xMin]
          && [$area yMin] <= [$left yMin] && [$area yMax] >= [$left yMax]} {
        set covered 1
      }
    }
    result $covered keepout [format "placement blockage over the gap at x %.3f um" [um [$left xMax]]]
  }
}

# Halos: no row and no cell within the halo of a macro
set row_hits 0
foreach row [$block getRows] {
  set area [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($min_halo * $dbu)}]
    if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo
        && [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
      incr row_hits
    }
  }
}
result [expr {$row_hits == 0}] halo_rows "$row_hits row segments within $min_halo um of a macro"
set cell_hits 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set area [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]
        && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      incr cell_hits
    }
  }
}
result [expr {$cell_hits == 0}] halo_cells "$cell_hits standard cells overlap a macro"

# Pads: each on its planned edge
proc edge_of {box} {
  global core
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box yMax] <= [$core yMin]} { return south }
  return core
}
set wrong_edge {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  regsub {\[[0-9]+\]$} $port {} bus
  if {![dict exists $edge_of_port $bus]} {
    continue
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    lappend wrong_edge "$port has no pad"
  } elseif {[edge_of [$pad getBBox]] ne [dict get $edge_of_port $bus]} {
    lappend wrong_edge "$port on [edge_of [$pad getBBox]]"
  }
}
result [expr {[llength $wrong_edge] == 0}] pad_sides \
  "[expr {[llength $wrong_edge] ? [join $wrong_edge {, }] : {every signal pad on its planned edge}}]"

# Supply pads by edge
foreach {edge counts} $supplies_of_edge {
  foreach {master count} $counts {
    set found 0
    foreach pad $pads {
      if {[[$pad getMaster] getName] eq $master && [edge_of [$pad getBBox]] eq $edge} {
        incr found
      }
    }
    result [expr {$found == $count}] supply_pads "$edge edge has $found $master, plan $count"
  }
}

# Supply pads: a filler between each and its neighbours
set abutting {}
foreach pad $pads {
  if {![regexp {IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$pad getMaster] getName]]} {
    continue
  }
  set box [$pad getBBox]
  foreach other $pads {
    if {$other eq $pad} {
      continue
    }
    set near [$other getBBox]
    set touch_x [expr {([$near xMin] == [$box xMax] || [$near xMax] == [$box xMin])
                       && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}]
    set touch_y [expr {([$near yMin] == [$box yMax] || [$near yMax] == [$box yMin])
                       && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]}]
    if {$touch_x || $touch_y} {
      lappend abutting "[$pad getName]-[$other getName]"
    }
  }
}
result [expr {[llength $abutting] == 0}] supply_pad_fillers \
  "[expr {[llength $abutting] ? [join $abutting {, }] : {no supply pad abuts another pad}}]"

# Clock pads: ev_clk and ro_clk in the middle of their rows, clk at the centre of the north edge
proc pad_of_port {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
}
foreach {port edge} {ev_clk west ro_clk east} {
  set box [[pad_of_port $port] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set below 0
  set above 0
  foreach pad $pads {
    if {[edge_of [$pad getBBox]] ne $edge || [$pad getName] eq [[pad_of_port $port] getName]} {
      continue
    }
    if {[[$pad getBBox] yMin] < $centre} {
      incr below
    } else {
      incr above
    }
  }
  result [expr {abs($above - $below) <= 1}] clock_pads "$port has $below pads below and $above above"
}
# The clk pad must stand above a gap of the north strip, through which its net crosses
set clock_box [[pad_of_port clk] getBBox]
set clock_centre [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set north_strip {}
foreach macro $macros {
  if {[[$macro getBBox] yMax] == [$core yMax]} {
    lappend north_strip [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
  }
}
set north_strip [lsort -integer -index 0 $north_strip]
set gap_distance ""
foreach left [lrange $north_strip 0 end-1] right [lrange $north_strip 1 end] {
  set gap_centre [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  set distance [expr {abs([um [expr {$clock_centre - $gap_centre}]])}]
  if {$gap_distance eq "" || $distance < $gap_distance} {
    set gap_distance $distance
    set nearest_gap $gap_centre
  }
}
if {$gap_distance eq ""} {
  result 0 clock_pads "no gap found in the north strip"
} else {
  result [expr {$gap_distance <= $clock_pad_offset_max}] clock_pads \
    [format "clk pad centre at x %.1f um, nearest north strip gap at x %.1f um" [um $clock_centre] [um $nearest_gap]]
}

# Scan: every flop a scan flop, stitched into the planned chains
# Sources are traced back through repair buffers. Each chain must start at the core-side pin of
# an ev_data[15:0] pad, end on the test input (A1, selected by test_mode) of the mux ahead of the
# ro_data pad of the same bit, shift on one clock, and take its falling-edge flops first.
proc driver_of {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Trace a clock pin to its pad, counting inversions
# Buffers, inverters and clock gates pass the clock; the test clock mux passes its A1 input,
# which test mode selects, and a divider register passes its own clock.
proc clock_root {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list NULL $inversions]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {
        return [list [$inst getName] $inversions]
      }
      sg13g2_buf_* {
        set iterm [$inst findITerm A]
      }
      sg13g2_inv_* {
        set iterm [$inst findITerm A]
        incr inversions
      }
      sg13g2_slgcp_* -
      sg13g2_sdf* -
      sg13g2_df* {
        set iterm [$inst findITerm CLK]
      }
      sg13g2_mux2_* {
        set iterm [$inst findITerm A1]
      }
      default {
        return [list "$master [$inst getName]" $inversions]
      }
    }
  }
  return [list NULL $inversions]
}

set plain {}
set scan_masters [dict values $scan_twins]
set scan_flops {}
foreach inst $flops {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend scan_flops $inst
  } elseif {[$inst getName] ni $scan_exceptions} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] scan_flops \
  "[llength $flops] flip-flops, [llength $plain] without scan[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"

# Link each flop to the one ahead of it
set successor [dict create]
set head_of_bit [dict create]
set looped 0
set forks {}
set strays {}
foreach inst $scan_flops {
  set name [$inst getName]
  set source [driver_of [[$inst findITerm SCD] getNet]]
  if {$source eq "NULL"} {
    lappend strays "$name has no scan input"
    continue
  }
  set from [$source getInst]
  if {[[$from getMaster] getName] in $scan_masters && [[$source getMTerm] getName] eq "Q"} {
    if {[$from getName] eq $name} {
      incr looped
    } elseif {[dict exists $successor [$from getName]]} {
      lappend forks [$from getName]
    } else {
      dict set successor [$from getName] $name
    }
  } elseif {[regexp {^u_pad_ev_data_([0-9]+)$} [$from getName] -> bit] && $bit < 16
            && [[$source getMTerm] getName] eq "p2c"} {
    if {[dict exists $head_of_bit $bit]} {
      lappend forks [$from getName]
    } else {
      dict set head_of_bit $bit $name
    }
  } else {
    lappend strays "$name takes its scan input from [$from getName]"
  }
}

if {$looped == [llength $scan_flops]} {
  result 0 scan_chains "not stitched, every SCD takes its own Q; $scan_chains chains are planned"
} else {
  # Find each bit's chain end at its test mux
  set problems {}
  set tail_of_bit [dict create]
  for {set bit 0} {$bit < $scan_chains} {incr bit} {
    set pad [$block findInst u_pad_ro_data_$bit]
    set mux [expr {$pad eq "NULL" ? "NULL" : [driver_of [[$pad findITerm c2p] getNet]]}]
    if {$mux eq "NULL" || ![string match sg13g2_mux2_* [[[$mux getInst] getMaster] getName]]} {
      lappend problems "ro_data\[$bit\] has no test mux"
      continue
    }
    set source [driver_of [[[$mux getInst] findITerm A1] getNet]]
    if {$source ne "NULL" && [[[$source getInst] getMaster] getName] in $scan_masters} {
      dict set tail_of_bit $bit [[$source getInst] getName]
    } else {
      lappend problems "scan_out\[$bit\] is not driven by a scan flop"
    }
  }

  # Walk each chain from its head
  set on_chain [dict create]
  set lengths {}
  set domains_seen {}
  set flop_of [dict create]
  foreach inst $scan_flops {
    dict set flop_of [$inst getName] $inst
  }
  foreach bit [lsort -integer [dict keys $head_of_bit]] {
    set name [dict get $head_of_bit $bit]
    set chain_domains {}
    set rising_seen 0
    set length 0
    set last $name
    while {$name ne ""} {
      if {[dict exists $on_chain $name]} {
        lappend problems "chain $bit meets $name twice"
        break
      }
      dict set on_chain $name $bit
      incr length
      lassign [clock_root [[dict get $flop_of $name] findITerm CLK]] root inversions
      set domain [expr {[dict exists $domain_of_pad $root] ? [dict get $domain_of_pad $root] : "unknown ($root)"}]
      if {$domain ni $chain_domains} {
        lappend chain_domains $domain
      }
      if {$inversions % 2} {
        if {$rising_seen} {
          lappend problems "chain $bit has falling-edge $name after a rising-edge flop"
        }
      } else {
        set rising_seen 1
      }
      set last $name
      set name [expr {[dict exists $successor $name] ? [dict get $successor $name] : ""}]
    }
    if {![dict exists $tail_of_bit $bit] || [dict get $tail_of_bit $bit] ne $last} {
      lappend problems "chain $bit ends on $last, not at scan_out\[$bit\]"
    }
    if {[string match $scan_first_stage_pattern $last]} {
      lappend problems "chain $bit ends on synchronizer first stage $last"
    }
    foreach pattern $scan_tail_avoided {
      if {[string match $pattern $last]} {
        lappend problems "chain $bit ends on $last"
      }
    }
    if {[llength $chain_domains] != 1} {
      lappend problems "chain $bit shifts on [join $chain_domains {, }]"
    }
    lappend lengths $length
    lappend domains_seen "$bit:[join $chain_domains /]:$length"
  }
  set missing {}
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]] && [$inst getName] ni $scan_exceptions} {
      lappend missing [$inst getName]
    }
  }
  foreach item $strays {
    lappend problems $item
  }
  foreach item $forks {
    lappend problems "$item feeds more than one scan input"
  }
  if {[llength $missing] > 0} {
    lappend problems "[llength $missing] flops on no chain, first [lindex $missing 0]"
  }
  if {$looped > 0} {
    lappend problems "$looped flops loop to themselves"
  }
  set count [dict size $head_of_bit]
  set on [dict size $on_chain]
  result [expr {$count == $scan_chains && [llength $problems] == 0}] scan_chains \
    [format "%d chains, plan %d; %d of %d scan flops on them, %d listed off; length %s to %s%s" \
      $count $scan_chains $on [llength $scan_flops] [llength $scan_exceptions] \
      [expr {$count ? [tcl::mathfunc::min {*}$lengths] : 0}] [expr {$count ? [tcl::mathfunc::max {*}$lengths] : 0}] \
      [expr {[llength $problems] ? "; [llength $problems] problems, first: [lindex $problems 0]" : ""}]]
  puts "NOTE scan_chains: bit:clock:length [join $domains_seen { }]"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

# Scan enable on every SCE pin, flops and clock gates alike
set enable_driver [driver_of [$block findNet scan_en]]
set off_enable {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL"} {
    continue
  }
  set driver [driver_of [$sce getNet]]
  if {$enable_driver eq "NULL" || $driver eq "NULL" || [$driver getInst] ne [$enable_driver getInst]} {
    lappend off_enable [$inst getName]
  }
}
result [expr {$enable_driver ne "NULL" && [llength $off_enable] == 0}] scan_enable \
  [expr {[llength $off_enable] ? "[llength $off_enable] SCE pins off the scan_en net, first [lindex $off_enable 0]" : "every SCE pin on the scan_en net"}]

# Routing layers
set tech [ord::get_db_tech]
set max_layer [$tech findLayer $signal_max_layer]
result [expr {$signal_max_layer eq "Metal5" && $signal_min_layer eq "Metal2"}] routing_layers \
  "signals on $signal_min_layer to $signal_max_layer, clocks on $clock_min_layer to $clock_max_layer"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [[$net getWire] getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
      incr high_wires
    }
  }
}
result [expr {$high_wires == 0}] routing_layers "$high_wires signal wire shapes above $signal_max_layer"

# Verdict
if {$failures > 0} {
  puts "check_floorplan: $failures checks FAILED"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
