# Lane selection placement report

source flow/common.tcl
set db_file [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "$build_dir/6_final.odb"}]
read_views
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "lane_report: database $db_file"

# Find each bank's capture flops and the readout's slot register
set capture {}
set slot {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_core\.gen_bank\\\[(\d+)\\\]\.u_bank\.capture\\\[\d+\\\]_reg$} $name -> bank]} {
    dict lappend capture $bank $inst
  } elseif {[regexp {^u_core\.u_readout\.slot_data\\\[\d+\\\]_reg$} $name]} {
    lappend slot $inst
  }
}
set banks [lsort -integer [dict keys $capture]]
if {[llength $banks] == 0 || [llength $slot] == 0} {
  utl::error FLW 90 "no capture flops or no slot register in $db_file"
}
puts "lane_report: [llength $banks] banks, [llength $slot] slot register flops"

# Tell buffers and inverters from logic
proc is_repeater {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# List the signal nets on an instance's pins of one direction
proc pin_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq $direction && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Collect the logic that feeds the slot register's data inputs
# The walk stops at every sequential cell, so the cone holds only the logic of one cycle.
set cone {}
set queue {}
foreach inst $slot {
  lappend queue [[$inst findITerm D] getNet]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm getIoType] ne "OUTPUT" || [dict exists $cone $driver] || [[$driver getMaster] isSequential]} {
      continue
    }
    dict set cone $driver {}
    lappend queue {*}[pin_nets $driver INPUT]
  }
}
puts "lane_report: [dict size $cone] cells feed the slot register"

# Mark the cells of that logic that each bank's capture flops reach
foreach bank $banks {
  set queue {}
  foreach inst [dict get $capture $bank] {
    lappend queue {*}[pin_nets $inst OUTPUT]
  }
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![dict exists $cone $load] || [dict exists $seen $load]} {
        continue
      }
      dict set seen $load 1
      dict lappend cone $load $bank
      lappend queue {*}[pin_nets $load OUTPUT]
    }
  }
}

# Mark the cells of that logic that send_bank reaches, which select the bank
set send_bank {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_readout\.send_bank\\\[\d+\\\]_reg$} [$inst getName]]} {
    lappend send_bank $inst
  }
}
if {[llength $send_bank] == 0} {
  utl::error FLW 91 "no send_bank register in $db_file"
}
set queue {}
foreach inst $send_bank {
  lappend queue {*}[pin_nets $inst OUTPUT]
}
set bank_select {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![dict exists $cone $load] || [dict exists $bank_select $load]} {
      continue
    }
    dict set bank_select $load 1
    lappend queue {*}[pin_nets $load OUTPUT]
  }
}

# Sort the cells into each bank's own lane selection and the bank selection
# A cell that one bank's capture flops reach and send_bank does not belongs to that bank's lane
# selection. Every cell that send_bank reaches, or that several banks reach, selects the bank.
set selection {}
set repeaters {}
set shared {}
dict for {inst reached} $cone {
  if {[dict exists $bank_select $inst] || [llength $reached] > 1} {
    lappend shared $inst
  } elseif {[llength $reached] == 1} {
    if {[is_repeater $inst]} {
      dict lappend repeaters $reached $inst
    } else {
      dict lappend selection $reached $inst
    }
  }
}

# Give the bounding box of a list of instances in um
proc box {insts} {
  global dbu
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set bbox [$inst getBBox]
    set x0 [expr {min($x0, [$bbox xMin])}]
    set y0 [expr {min($y0, [$bbox yMin])}]
    set x1 [expr {max($x1, [$bbox xMax])}]
    set y1 [expr {max($y1, [$bbox yMax])}]
  }
  return [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
}

proc centre_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {abs(($ax0 + $ax1 - $bx0 - $bx1) / 2.0) + abs(($ay0 + $ay1 - $by0 - $by1) / 2.0)}]
}

proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1)) + max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
}

proc box_text {box} {
  return [format "(%.0f, %.0f) to (%.0f, %.0f)" {*}$box]
}

# Count the wires that leave each bank's selection for the shared logic
# A wire is followed through the bank's own repeaters, so a buffered wire counts once. The capture
# flops' other loads, the update pipeline and the BIST comparator, lie outside the cone.
set crossed {}
foreach inst [concat $shared $slot] {
  dict set crossed $inst 1
}
proc crossing_wires {bank} {
  global capture selection repeaters crossed
  set own {}
  set cells [expr {[dict exists $selection $bank] ? [dict get $selection $bank] : {}}]
  foreach inst [concat [dict get $capture $bank] $cells] {
    dict set own $inst 1
  }
  set buffers {}
  if {[dict exists $repeaters $bank]} {
    foreach inst [dict get $repeaters $bank] {
      dict set buffers $inst 1
    }
  }
  set count 0
  foreach inst [dict keys $own] {
    foreach net [pin_nets $inst OUTPUT] {
      set queue [list $net]
      set crosses 0
      while {[llength $queue] > 0 && !$crosses} {
        set next [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$next getITerms] {
          set load [$iterm getInst]
          if {[$iterm getIoType] ne "INPUT" || [dict exists $own $load]} {
            continue
          }
          if {[dict exists $buffers $load]} {
            lappend queue {*}[pin_nets $load OUTPUT]
          } elseif {[dict exists $crossed $load]} {
            set crosses 1
          }
        }
      }
      incr count $crosses
    }
  }
  return $count
}

# Report each bank
# Capture flops that no selection cell follows feed the shared logic directly, so a bank without
# its own selection shows all 64 flop outputs as crossing wires.
set slot_box [box $slot]
puts "lane_report: slot register at [box_text $slot_box]"
puts [format "%-4s %5s %-30s %5s %-30s %8s %6s %5s %6s %8s" bank flops "capture box (um)" cells \
  "selection box (um)" "centres" gap bufs wires "to slot"]
set total 0
foreach bank $banks {
  set flops [dict get $capture $bank]
  set capture_box [box $flops]
  if {![dict exists $selection $bank]} {
    set wires [crossing_wires $bank]
    incr total $wires
    puts [format "%-4s %5d %-30s %5d %-30s %8s %6s %5s %6d %8s" $bank [llength $flops] \
      [box_text $capture_box] 0 none - - - $wires -]
    continue
  }
  set cells [dict get $selection $bank]
  set selection_box [box $cells]
  set buffers [expr {[dict exists $repeaters $bank] ? [llength [dict get $repeaters $bank]] : 0}]
  set wires [crossing_wires $bank]
  incr total $wires
  puts [format "%-4s %5d %-30s %5d %-30s %8.1f %6.1f %5d %6d %8.1f" $bank [llength $flops] \
    [box_text $capture_box] [llength $cells] [box_text $selection_box] \
    [centre_distance $capture_box $selection_box] [box_gap $capture_box $selection_box] $buffers $wires \
    [centre_distance $selection_box $slot_box]]
}
set types {}
dict for {bank cells} $selection {
  foreach inst $cells {
    dict incr types [[$inst getMaster] getName]
  }
}
puts "lane_report: lane selection cells by type: [join [lmap {type count} $types {list $type $count}] {, }]"
if {[llength $shared] > 0} {
  puts "lane_report: [llength $shared] shared cells of the bank selection at [box_text [box $shared]]"
} else {
  puts "lane_report: no shared cells of the bank selection"
}
puts "lane_report: $total wires cross from [llength $banks] banks to the readout"
