# Standard cells by kind

set build_dir $::env(BUILD_DIR)
set block_dir $::env(BLOCK_DIR)
source $block_dir/setup.tcl
source scripts/cell_kinds.tcl
set database [expr {[info exists ::env(CELLS_DB)] ? $::env(CELLS_DB) : "$build_dir/6_final.odb"}]

puts "cell_counts: reading $database"
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Add a cell to a tally
proc tally {name key inst} {
  upvar #0 $name table
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
  if {![info exists table($key)]} {
    set table($key) [list 0 0.0]
  }
  lassign $table($key) count sum
  set table($key) [list [incr count] [expr {$sum + $area}]]
}

# Print a tally as a table, largest first
proc print_tally {name title} {
  upvar #0 $name table
  set width 58
  foreach key [array names table] {
    set width [expr {max($width, [string length $key])}]
  }
  puts "\n$title"
  puts [format "  %-*s %8s %12s" $width "" cells area_um2]
  set rows [lmap key [array names table] {list $key {*}$table($key)}]
  foreach row [lsort -real -decreasing -index 2 $rows] {
    puts [format "  %-*s %8d %12.1f" $width {*}$row]
  }
}

# Trace the clock network
puts "cell_counts: tracing the clock network"
set sink_count [trace_clocks $block]
puts "cell_counts: $sink_count clock pins, [dict size $clock_cells] cells on clock nets, [dict size $clock_roots] roots"

# Sort every instance into its kind
# Cells that the netlist brought keep the logic kind wherever they stand, so a clock gate or the
# readout clock's buffer counts as logic here and shows in the clock tables below. Cells that a
# tool added are sorted by where they stand (clock nets) and then by name.
puts "cell_counts: sorting [llength [$block getInsts]] instances"
array set kinds {}
array set repairs {}
array set diodes {}
array set unclassified {}
set added_cells [dict create]
set standard_count 0
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set role [master_role $master]
  set name [$inst getName]
  if {$role in {macro pad pad_spacer fill decap tap}} {
    tally kinds [dict get {macro "SRAM macros" pad "I/O pads" pad_spacer "pad ring corners, fillers and bond pads"
      fill "fill" decap "decap" tap "tap"} $role] $inst
    continue
  }
  incr standard_count
  set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {$role eq "diode"} {
    tally kinds "antenna diodes" $inst
    dict set added_cells $name "antenna diode"
    set stage [lindex [match_name $diode_stages 2 $name] 0]
    tally diodes [expr {$stage eq "" ? "unclassified ($name)" : $stage}] $inst
    if {$stage eq ""} {
      set unclassified($name) "antenna diode"
    }
  } elseif {[regexp $spare_pattern $name] || [regexp $spare_tie_pattern $name]} {
    tally kinds "spare cluster cells and their ties" $inst
    dict set added_cells $name "spare cell"
  } elseif {$role eq "tie"} {
    tally kinds "tie cells" $inst
  } elseif {[regexp $netlist_pattern $name]} {
    tally kinds "logic from the netlist" $inst
  } elseif {[dict exists $clock_cells $inst] && [lindex [dict get $clock_cells $inst] 2] ne "data"} {
    if {[lindex [dict get $clock_cells $inst] 2] eq "tree"} {
      tally kinds "clock tree cells" $inst
    } else {
      tally kinds "clock net cells without a load" $inst
    }
    set origin [lindex [match_name $clock_origins 2 $name] 0]
    dict set added_cells $name "clock, [expr {$origin eq "" ? "unclassified" : $origin}]"
  } elseif {[llength [set cause [match_name $repair_causes 3 $name]]] > 0} {
    tally kinds "repair cells" $inst
    tally repairs [list [lindex $cause 0] [$master getName]] $inst
    dict set added_cells $name "repair, [lindex $cause 0]"
  } else {
    tally kinds "unclassified" $inst
    set unclassified($name) [$master getName]
  }
}
print_tally kinds "Instances by kind"
puts [format "  %-58s %8d %12.1f" "standard cells (no fill, decap, tap or pad ring)" $standard_count $standard_area]

# Compare the standard-cell area with sign-off's
if {[info exists ::env(SIGNOFF_REPORT)]} {
  set stream [open $::env(SIGNOFF_REPORT)]
  set text [read $stream]
  close $stream
  if {![regexp {"cell_area_um2":\s*([0-9.eE+-]+)} $text -> signoff_area]} {
    puts "cell_counts: FAIL no cell_area_um2 in $::env(SIGNOFF_REPORT)"
    exit 1
  }
  puts [format "  sign-off's cell_area_um2 %.1f, difference %.1f um2" $signoff_area [expr {$standard_area - $signoff_area}]]
}

# Tie cells by the kind of pin they hold
puts "\ncell_counts: surveying the tie cells"
set survey [survey_ties $block]
array set tie_kinds {}
array set tie_pins {}
array set tie_reach {}
array set histogram {}
foreach entry $survey {
  lassign $entry inst spare kind loads distance
  set group [expr {$spare ? "spare" : "core"}]
  set key [format "%-5s %s" $group $kind]
  tally tie_kinds $key $inst
  incr tie_pins($key) $loads
  set tie_reach($key) [expr {max([info exists tie_reach($key)] ? $tie_reach($key) : 0.0, $distance)}]
  incr histogram([format "%-5s %d" $group $loads])
}
puts "\nTie cells by the kind of pin they hold"
puts [format "  %-40s %8s %8s %12s %14s" "" cells pins area_um2 farthest_um]
foreach key [lsort [array names tie_kinds]] {
  lassign $tie_kinds($key) count area
  puts [format "  %-40s %8d %8d %12.1f %14.1f" $key $count $tie_pins($key) $area $tie_reach($key)]
}
puts "\nTie loads of other logic"
foreach entry $survey {
  lassign $entry inst spare kind
  if {[string match "*other logic input*" $kind]} {
    foreach load [net_loads [[output_pin $inst] getNet]] {
      if {[tie_load_kind $load] eq "other logic input"} {
        puts [format "  %-24s %s/%s (%s)" [$inst getName] [[$load getInst] getName] [[$load getMTerm] getName] \
          [[[$load getInst] getMaster] getName]]
      }
    }
  } elseif {$kind eq "no load"} {
    puts [format "  %-24s no load" [$inst getName]]
  }
}
puts "\nTie cells by the number of pins they hold"
puts [format "  %-12s %8s" pins cells]
foreach key [lsort -dictionary [array names histogram]] {
  puts [format "  %-12s %8d" $key $histogram($key)]
}

# Clock network by root and level
# A cell's loads are the pins on its output net: register and macro clock pins, the next stage,
# and any other pin.
puts "\nClock network by root and level"
puts [format "  %-24s %5s %-22s %6s %6s %6s %6s %6s" root level master cells clkpins stages other unloaded]
array set levels {}
dict for {inst entry} $clock_cells {
  lassign $entry level root reach
  set key [list [$root getName] $level [[$inst getMaster] getName]]
  if {![info exists levels($key)]} {
    set levels($key) {0 0 0 0 0}
  }
  lassign $levels($key) cells clock_pins stages other unloaded
  incr cells
  set output [output_pin $inst]
  set loads [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [net_loads [$output getNet]]}]
  if {[llength $loads] == 0} {
    incr unloaded
  }
  foreach load $loads {
    set other_inst [$load getInst]
    if {[[$load getMTerm] getName] in $clock_pin_names && [master_role [$other_inst getMaster]] in {logic macro}} {
      incr clock_pins
    } elseif {[dict exists $clock_cells $other_inst]} {
      incr stages
    } else {
      incr other
    }
  }
  set levels($key) [list $cells $clock_pins $stages $other $unloaded]
}
foreach key [lsort -index 1 -integer [lsort -index 0 [array names levels]]] {
  puts [format "  %-24s %5d %-22s %6d %6d %6d %6d %6d" {*}$key {*}$levels($key)]
}

# Clock cells by origin
array set origins {}
array set not_buf16 {}
dict for {inst entry} $clock_cells {
  lassign $entry level root reach
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set origin [lindex [match_name $clock_origins 2 $name] 0]
  if {$origin eq ""} {
    set origin [lindex [match_name $repair_causes 3 $name] 1]
  }
  if {$origin eq ""} {
    set origin [expr {[regexp $netlist_pattern $name] ? "netlist cell" : "unclassified"}]
  }
  if {$origin eq "unclassified"} {
    set unclassified($name) "cell on a clock net, $master"
  }
  tally origins [format "%-48s %-20s %s" $origin $master $reach] $inst
  if {$master ne "sg13g2_buf_16" && $reach ne "data"} {
    set key [format "%-48s %-20s" $origin $master]
    lappend not_buf16($key) $name
  }
}
print_tally origins "Cells on clock nets by origin, master and what their output reaches (tree, data, none)"
puts "\nCells of the clock network other than sg13g2_buf_16, by origin and master"
foreach key [lsort [array names not_buf16]] {
  set names [lsort -dictionary $not_buf16($key)]
  puts [format "  %s %5d  %s%s" $key [llength $names] [join [lrange $names 0 2] { }] \
    [expr {[llength $names] > 3 ? " ..." : ""}]]
}

# Leaf buffers by the clock pins they drive
array set leaves {}
dict for {inst entry} $clock_cells {
  set output [output_pin $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set pins 0
  set spread 0.0
  lassign [$output getAvgXY] found x y
  foreach load [net_loads [$output getNet]] {
    if {[[$load getMTerm] getName] in $clock_pin_names && [master_role [[$load getInst] getMaster]] in {logic macro}} {
      incr pins
      lassign [$load getAvgXY] found load_x load_y
      set spread [expr {max($spread, (abs($load_x - $x) + abs($load_y - $y)) / $dbu)}]
    }
  }
  if {$pins > 0 && [master_role [$inst getMaster]] in {buffer inverter}} {
    lappend leaves([list [[$inst getMaster] getName] $pins]) $spread
  }
}
puts "\nClock buffers and inverters that drive clock pins, by master and clock pin count"
puts [format "  %-20s %5s %8s %16s" master pins cells farthest_pin_um]
foreach key [lsort -dictionary [array names leaves]] {
  puts [format "  %-20s %5d %8d %16.1f" {*}$key [llength $leaves($key)] [tcl::mathfunc::max {*}$leaves($key)]]
}

# Buffers and inverters without a load
set unloaded [unloaded_drivers $block]
puts "\nBuffers and inverters whose output drives nothing, spare cells aside: [llength $unloaded]"
array set unloaded_by {}
foreach inst $unloaded {
  set origin [lindex [match_name $clock_origins 2 [$inst getName]] 0]
  if {$origin eq ""} {
    set origin [lindex [match_name $repair_causes 3 [$inst getName]] 0]
  }
  lappend unloaded_by([format "%-34s %s" [expr {$origin eq "" ? "other" : $origin}] [[$inst getMaster] getName]]) [$inst getName]
}
foreach key [lsort [array names unloaded_by]] {
  set names [lsort -dictionary $unloaded_by($key)]
  puts [format "  %-56s %5d  %s%s" $key [llength $names] [join [lrange $names 0 1] { }] \
    [expr {[llength $names] > 2 ? " ..." : ""}]]
}

# Cells that hang on a clock net and drive data
puts "\nCells on clock nets that drive data pins only"
dict for {inst entry} $clock_cells {
  if {[lindex $entry 2] eq "data"} {
    puts [format "  %-30s %-16s level %d below %s" [$inst getName] [[$inst getMaster] getName] \
      [lindex $entry 0] [[lindex $entry 1] getName]]
  }
}

# Repair cells by cause
puts "\nRepair cells by cause and master"
puts [format "  %-14s %-22s %8s %12s" cause master cells area_um2]
set repair_count 0
set repair_area 0.0
array set cause_totals {}
foreach key [lsort [array names repairs]] {
  lassign $key cause master
  lassign $repairs($key) count area
  puts [format "  %-14s %-22s %8d %12.1f" $cause $master $count $area]
  incr repair_count $count
  set repair_area [expr {$repair_area + $area}]
  lassign [expr {[info exists cause_totals($cause)] ? $cause_totals($cause) : {0 0.0}}] total_count total_area
  set cause_totals($cause) [list [expr {$total_count + $count}] [expr {$total_area + $area}]]
}
puts "\nRepair cells by cause"
puts [format "  %-14s %8s %12s  %s" cause cells area_um2 "reading of the name"]
foreach {pattern cause reading} $repair_causes {
  if {[info exists cause_totals($cause)]} {
    puts [format "  %-14s %8d %12.1f  %s" $cause {*}$cause_totals($cause) $reading]
    unset cause_totals($cause)
  }
}
puts [format "  %-14s %8d %12.1f" "all" $repair_count $repair_area]

# Antenna diodes by stage
print_tally diodes "Antenna diodes by the stage that placed them"

# Spare clusters
set clusters [dict create]
set spare_area 0.0
set used 0
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]] || [regexp $spare_tie_pattern [$inst getName]]} {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    dict incr clusters $cluster
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[regexp $spare_pattern [$inst getName]] && [master_role $master] ne "tie" && [output_load_count $inst] > 0} {
      incr used
    }
  }
}
set sizes [dict values $clusters]
if {[llength $sizes] > 0} {
  puts [format "\nSpare clusters: %d clusters of %d to %d cells with their ties, %d cells, %.1f um2, %d cells driving a load" \
    [dict size $clusters] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
    [tcl::mathfunc::round [expr [join $sizes +]]] $spare_area $used]
} else {
  puts "\nSpare clusters: none"
}

# Added cells by the first stage database that holds them
# A cell that a later stage removes and another one adds again under the same name counts at the
# first stage. Cells in none of the listed databases were added after the last of them.
set stages [expr {[info exists ::env(CELLS_STAGES)] ? [string trim $::env(CELLS_STAGES)] : ""}]
if {[llength $stages] > 0} {
  puts "\ncell_counts: finding the stage of [dict size $added_cells] added cells in [llength $stages] stage databases"
  set pending $added_cells
  array set staged {}
  foreach stage $stages {
    if {![file exists $stage]} {
      puts "cell_counts: FAIL no stage database $stage"
      exit 1
    }
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $stage
    set stage_block [[$stage_db getChip] getBlock]
    set label [file rootname [file tail $stage]]
    dict for {name kind} $pending {
      if {[$stage_block findInst $name] ne "NULL"} {
        lappend staged($kind) $label
        dict unset pending $name
      }
    }
    odb::dbDatabase_destroy $stage_db
  }
  dict for {name kind} $pending {
    lappend staged($kind) "after [file rootname [file tail [lindex $stages end]]]"
  }
  puts "\nAdded cells by kind and the first stage database that holds them"
  foreach kind [lsort [array names staged]] {
    set counts [dict create]
    foreach label $staged($kind) {
      dict incr counts $label
    }
    puts [format "  %-40s %s" $kind [join [lmap {label count} $counts {string cat "$label $count"}] {, }]]
  }
}

# Names that no rule sorts
puts "\nUnclassified: [array size unclassified]"
foreach name [lsort -dictionary [array names unclassified]] {
  puts "  $name ($unclassified($name))"
}
puts "\ncell_counts: done"
