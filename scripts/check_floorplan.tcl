# Placed design against the floorplan and scan targets

set build_dir $::env(BUILD_DIR)
set block_dir $::env(BLOCK_DIR)
source $block_dir/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]

# Targets of the plan
set utilization_tolerance 0.02
set min_neighbour_gap 5.0
set centre_gap 100.0
set min_halo 5.0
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
result [expr {[llength $north] == 4 && [llength $south] == 4}] strips \
  "[llength $north] macros north, [llength $south] south"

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

# Gaps between neighbours, their blockages, and the centre gaps
set blockages [$block getBlockages]
foreach strip [list $north $south] {
  for {set i 0} {$i < [llength $strip] - 1} {incr i} {
    set left [[lindex $strip $i] getBBox]
    set right [[lindex $strip [expr {$i + 1}]] getBBox]
    set gap [um [expr {[$right xMin] - [$left xMax]}]]
    if {$i == 1} {
      result [expr {abs($gap - $centre_gap) < 0.5}] centre_gap \
        [format "%s to %s: %.3f um, plan %.0f um" [[lindex $strip $i] getName] \
          [[lindex $strip [expr {$i + 1}]] getName] $gap $centre_gap]
      continue
    }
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

# Clock pads: ev_clk and ro_clk in the middle of their rows, clk above the north centre gap
proc pad_of_port {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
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
set clock_box [[pad_of_port clk] getBBox]
set gap_left [[lindex $north 1] getBBox]
set gap_right [[lindex $north 2] getBBox]
set clock_centre [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
result [expr {$clock_centre > [$gap_left xMax] && $clock_centre < [$gap_right xMin]}] clock_pads \
  [format "clk pad centre at x %.1f um, north centre gap %.1f to %.1f um" \
    [um $clock_centre] [um [$gap_left xMax]] [um [$gap_right xMin]]]

# Scan: every flop a scan flop, and the chains once stitched
# A placeholder ties SCD to the flop's own Q until the chains are stitched, so the source of each
# SCD is traced back through repair buffers: a chain starts where that source is not a scan flop.
proc scan_source {net} {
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
set plain {}
set scan_masters [dict values $scan_twins]
set looped 0
set chain_heads 0
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_masters} {
    if {[$inst getName] ni $scan_exceptions} {
      lappend plain [$inst getName]
    }
    continue
  }
  set source [scan_source [[$inst findITerm SCD] getNet]]
  if {$source eq "NULL"} {
    incr chain_heads
  } elseif {[[$source getInst] getName] eq [$inst getName]} {
    incr looped
  } elseif {[[[$source getInst] getMaster] getName] ni $scan_masters} {
    incr chain_heads
  }
}
result [expr {[llength $plain] == 0}] scan_flops \
  "[llength $flops] flip-flops, [llength $plain] without scan[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"
if {$looped == [llength $flops]} {
  puts "NOTE scan_chains: not stitched yet, every SCD takes its own Q; $scan_chains chains are planned"
} else {
  result [expr {$chain_heads == $scan_chains && $looped == 0}] scan_chains \
    "$chain_heads chains, plan $scan_chains; $looped flops still loop to themselves"
}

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
