# Ezhou-HIST floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pad ring geometry
set pad_width 80.0
set pad_height 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set ring_gap 50.0
set io_offset [expr {$sealring_offset + $bondpad_size}]
set pad_margin [expr {$io_offset + $pad_height + $ring_gap}]

# Pad order by edge
# West and east run bottom to top, north and south left to right. A supply pad never
# abuts another pad: the evenly spread edges leave a filler beside every pad, and the
# north and south edges place theirs apart from the signal pads.
set west_pads {
  ev_data[0] ev_data[1] ev_data[2] ev_data[3] ev_data[4] ev_data[5]
  IOVDD
  ev_data[6] ev_data[7] ev_data[8] ev_data[9] ev_data[10] ev_data[11]
  VDD
  ev_data[12] ev_data[13]
  ev_clk ev_afull ev_valid
  ev_data[14] ev_data[15]
  VSS
  ev_data[16] ev_data[17] ev_data[18] ev_data[19] ev_data[20] ev_data[21]
  IOVSS
  ev_data[22] ev_data[23] ev_data[24] ev_data[25] ev_data[26]
}
set east_pads {
  ro_data[0] ro_data[1] ro_data[2] ro_data[3] ro_data[4]
  IOVDD
  ro_data[5] ro_data[6] ro_data[7]
  VDD
  ro_data[8]
  ro_clk
  ro_valid ro_ready
  VSS
  ro_data[9] ro_data[10] ro_data[11]
  IOVSS
  ro_data[12] ro_data[13] ro_data[14] ro_data[15]
}

# North and south pads by offset of their centres from the core centre
# The signal offsets count from the gap west of each strip's middle bank, not from the centre.
# The SRAM straps run along Metal5 over the strips, so a net can cross a strip only through a
# gap between two macros. The supply pads spread over the rest of the edge.
set north_pads {
  IOVDD     -1800
  VDD       -1400
  VSS       -1000
  spi_sclk   -270
  spi_cs_n   -180
  spi_mosi    -90
  clk           0
  spi_miso     90
  rst_n       180
  VSS         700
  VDD        1200
  IOVSS      1700
}
set south_pads {
  IOVDD       -1500
  VDD          -850
  jtag_trst_n  -225
  jtag_tms     -135
  jtag_tck      -45
  jtag_tdi       45
  jtag_tdo      135
  test_mode     225
  VSS           850
  IOVSS        1500
}

# SRAM strips
# Two strips of five, flush with the core's west and east edges, with 5 um gaps between
# neighbours and no centre gap.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set banks_per_strip 5
set neighbour_gap 5.0
set strip_width [expr {$banks_per_strip * $sram_width + ($banks_per_strip - 1) * $neighbour_gap}]

# Halo from the macros to the rows
set halo_x 10.0
set halo_y 15.0

# Find the row site
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]

# Core width from the strips, in whole sites
set core_sites [expr {int(ceil($strip_width * $dbu / $site_dbu - 1e-6))}]
set core_width [expr {$core_sites * $site_dbu / double($dbu)}]

# Core height from the west pads, in whole rows
# The west row holds its pads with at least a 1 um filler between neighbours and at both ends,
# and spans the core height plus the two ring gaps.
set io_filler_min 1.0
set west_count [llength $west_pads]
set core_height_pads [expr {$west_count * $pad_width + ($west_count + 1) * $io_filler_min - 2 * $ring_gap}]
set core_rows [expr {int(ceil($core_height_pads * $dbu / $row_dbu - 1e-6))}]
set core_height [expr {$core_rows * $row_dbu / double($dbu)}]

# Snap the core to the rows and size the die around it
set core_llx [expr {int(ceil($pad_margin * $dbu / $site_dbu)) * $site_dbu / double($dbu)}]
set core_lly [expr {int(ceil($pad_margin * $dbu / $row_dbu)) * $row_dbu / double($dbu)}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {ceil($core_urx + $pad_margin)}]
set die_height [expr {ceil($core_ury + $pad_margin)}]
puts [format "floorplan: core width %.2f um, %d sites for the strips' %.2f um (%d x %.2f + %d x %.1f um)" \
  $core_width $core_sites $strip_width $banks_per_strip $sram_width [expr {$banks_per_strip - 1}] $neighbour_gap]
puts [format "floorplan: core height %.2f um, %d rows for the %d west pads' %.2f um" \
  $core_height $core_rows $west_count $core_height_pads]
puts [format "floorplan: die %.2f x %.2f um, core (%.2f, %.2f) to (%.2f, %.2f) um" \
  $die_width $die_height $core_llx $core_lly $core_urx $core_ury]

# Estimate the utilization
# Repair, the clock tree and the spare cells add to the netlist's cells. The figure is
# derived again from the frozen netlist at RTL freeze.
set cell_growth 1.12
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set macro_area [expr {2 * $banks_per_strip * $sram_width * $sram_height}]
set core_area [expr {$core_width * $core_height}]
set utilization_netlist [expr {($cell_area + $macro_area) / $core_area}]
set utilization_estimate [expr {($cell_growth * $cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.0f um2 in the netlist, about %.0f um2 with repair, tree and spares; macros %.0f um2; core %.0f um2" \
  $cell_area [expr {$cell_growth * $cell_area}] $macro_area $core_area]
puts [format "floorplan: utilization %.1f%% with the netlist, about %.1f%% estimated, target %.0f%%" \
  [expr {100 * $utilization_netlist}] [expr {100 * $utilization_estimate}] [expr {100 * $utilization_target}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site CoreSite

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the pad of each port by its connection
proc port_pad {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "no port $port in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 11 "port $port has no pad"
}

# Find the supply pads of one edge, in name order
# Supply pads are named u_pad_<kind>_<edge><n>, for example u_pad_vdd_north1.
proc supply_pads {kind edge} {
  set block [ord::get_db_block]
  set pads {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_([a-z]+?)_?([0-9]+)$} $name -> k e n]
        && $k eq [string tolower $kind]
        && [string index $e 0] eq [string index $edge 0]} {
      lappend pads [list $n $name]
    }
  }
  return [lmap pad [lsort -integer -index 0 $pads] {lindex $pad 1}]
}

# Resolve an edge's list into instance names
proc edge_instances {edge names} {
  set used [dict create]
  set insts {}
  foreach name $names {
    if {$name in {VDD VSS IOVDD IOVSS}} {
      set candidates [supply_pads $name $edge]
      dict incr used $name
      set index [dict get $used $name]
      set inst [lindex $candidates [expr {$index - 1}]]
      if {$inst eq ""} {
        utl::error FLW 12 "$edge edge: no pad left for $name"
      }
      lappend insts $inst
    } else {
      lappend insts [port_pad $name]
    }
  }
  foreach kind {VDD VSS IOVDD IOVSS} {
    set count [llength [supply_pads $kind $edge]]
    if {[dict exists $used $kind] ? [dict get $used $kind] != $count : $count != 0} {
      utl::error FLW 13 "$edge edge: the netlist has $count $kind pads, the plan another number"
    }
  }
  return $insts
}

# Pad sites
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $io_offset

# Place the west and east pads evenly
place_pads -row IO_WEST {*}[edge_instances west $west_pads]
place_pads -row IO_EAST {*}[edge_instances east $east_pads]

# Place the north and south pads about the core centre and the crossing gap
set core_centre_x [expr {($core_llx + $core_urx) / 2.0}]
set crossing_gap_x [expr {$core_centre_x - ($sram_width + $neighbour_gap) / 2.0}]
foreach {edge row pads} [list north IO_NORTH $north_pads south IO_SOUTH $south_pads] {
  set names [lmap {name offset} $pads {set name}]
  foreach inst [edge_instances $edge $names] {name offset} $pads {
    set centre [expr {$name in {VDD VSS IOVDD IOVSS} ? $core_centre_x : $crossing_gap_x}]
    set location [expr {round($centre + $offset - $pad_width / 2.0)}]
    place_pad -row $row -location $location $inst
  }
}

# Connect the supplies
# This comes before the ring is joined by abutment, so that the pads' rails join VDD and VSS
# and not nets of their own.
add_global_connection -net $power_net -pin_pattern {^vdd$} -power
add_global_connection -net $ground_net -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!$} -ground
global_connect

# Fill the ring
place_corners sg13g2_Corner
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads outside every pad
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pads
remove_io_rows

# Find the banks by master, in bank order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      utl::error FLW 14 "cannot read the bank index of [$inst getName]"
    }
    lappend banks [list $index [$inst getName]]
  }
}
set banks [lmap bank [lsort -integer -index 0 $banks] {lindex $bank 1}]
if {[llength $banks] != 2 * $banks_per_strip} {
  utl::error FLW 15 "found [llength $banks] banks, the floorplan holds [expr {2 * $banks_per_strip}]"
}

# Place the strips
# The macros are set by odb, since place_macro moves them onto the Metal2 tracks and so
# narrows the gaps between neighbours. The core's rounding to sites goes into the gaps,
# so that both strips end flush with the core's west and east edges.
# Banks 0 to 4 go west to east along the north edge in R0, pins facing south; banks 5 to 9
# along the south edge in MX, pins facing north, so every pin edge faces the channel.
set grid [expr {round(0.005 * $dbu)}]
set llx [expr {round($core_llx * $dbu)}]
set urx [expr {round($core_urx * $dbu)}]
set sram_dbu [$sram getWidth]
set gap_dbu [expr {($urx - $llx - $banks_per_strip * $sram_dbu) / ($banks_per_strip - 1) / $grid * $grid}]
if {$gap_dbu < round($neighbour_gap * $dbu)} {
  utl::error FLW 17 "the core leaves [expr {$gap_dbu / double($dbu)}] um between neighbours, under $neighbour_gap um"
}
set north_y [expr {(round($core_ury * $dbu) - [$sram getHeight]) / $grid * $grid}]
set south_y [expr {round($core_lly * $dbu)}]
for {set i 0} {$i < 2 * $banks_per_strip} {incr i} {
  set position [expr {$i % $banks_per_strip}]
  set x [expr {$llx + $position * ($sram_dbu + $gap_dbu)}]
  if {$i < $banks_per_strip} {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  set inst [$block findInst [lindex $banks $i]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %d: %s at (%.3f, %.3f) %s" $i [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}
puts [format "floorplan: %.3f um between neighbours, strips end %.3f um from the core's east edge" \
  [expr {$gap_dbu / double($dbu)}] \
  [expr {($urx - [[[$block findInst [lindex $banks [expr {$banks_per_strip - 1}]]] getBBox] xMax]) / double($dbu)}]]

# Block placement in the gaps between neighbours
for {set i 0} {$i < 2 * $banks_per_strip} {incr i} {
  if {$i % $banks_per_strip == $banks_per_strip - 1} {
    continue
  }
  set left [[$block findInst [lindex $banks $i]] getBBox]
  set right [[$block findInst [lindex $banks [expr {$i + 1}]]] getBBox]
  odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
