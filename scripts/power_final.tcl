# Workload power of a final database

source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)
set out $::env(POWER_DIR)
set checks_failed {}

# Read the typical views, the database and its parasitics
# The SRAM's view is the run's copy, in which the read data's arc from the clock is combinational.
# OpenSTA's activity search does not cross a clock-to-output arc of a cell without a register
# model, so the read data and the capture registers' inputs would otherwise keep no activity.
foreach lib $corner_libs(typ) {
  if {[file tail $lib] eq [file tail $::env(POWER_SRAM_LIB)]} {
    set lib $::env(POWER_SRAM_LIB)
  }
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# Count the loaded nets without parasitics
# Outputs left open (spare cells, clock-tree loads) and the nets from a pad to its port, which join
# by abutment, have no wires to extract.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "CHECK FAIL parasitics: report_parasitic_annotation gave no count of unannotated drivers"
  exit 1
}
set exempt 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[llength [get_ports -quiet $name]] > 0} {
    incr exempt
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 0} {
    lappend missing $name
  } elseif {$net in {"" NULL} || [llength [get_ports -quiet -of_objects $net]] > 0
            || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
    incr exempt
  } else {
    lappend missing $name
  }
}
set signal_nets [llength [get_nets *]]
set missing_limit [expr {int($::env(POWER_MAX_UNANNOTATED_PCT) * $signal_nets / 100.0)}]
puts [format "PARASITICS %d of %d nets have drivers without parasitics (%d partially), %d of them open or on a port net, %d loaded (limit %d)" \
  [expr {$unannotated + $partial}] $signal_nets $partial $exempt [llength $missing] $missing_limit]
foreach name [lrange $missing 0 4] {
  puts "PARASITICS   no parasitics on the net of $name"
}
if {[llength $missing] > $missing_limit} {
  lappend checks_failed "parasitics: [llength $missing] loaded nets have no parasitics, over the limit of $missing_limit"
}

# Read the mode's constraints
# Its loads, drivers and case analysis stay. The clocks serve only the VCD reader.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Read the groups and the clock-network pins
set group_of [dict create]
set file [open $out/groups.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name group
  dict set group_of $name $group
}
close $file
set clock_pins [dict create]
set file [open $out/clock_pins.txt]
while {[gets $file line] >= 0} {
  dict set clock_pins $line 1
}
close $file

# Annotate the window's activity
utl::redirectStringBegin
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set vcd_report [utl::redirectStringEnd]
puts -nonewline $vcd_report
if {![regexp {Annotated (\d+) pin activities} $vcd_report -> vcd_pins]} {
  puts "CHECK FAIL scope: read_vcd reported no count of annotated pins"
  exit 1
}

# Take the clocks out
# OpenSTA gives a pin on a clock network the clock's own rate unless the activity search reaches
# it from a seeded input, which it never does from a clock port, so the ungated branches would
# keep the SDC period instead of the dump. Without clocks every pin takes the dump's activity.
delete_generated_clock -all
delete_clock -all

# Check the core clock's rate at its port against the bench's period
set clock_activity [get_property [get_ports clk] activity]
set clock_rate [expr {[lindex $clock_activity 0] * $::env(POWER_PERIOD_NS) * 1e-9 / 2.0}]
puts [format "ACTIVITY clk at its port: %.5g transitions per second, %.5f of the bench's rate, from %s" \
  [lindex $clock_activity 0] $clock_rate [lindex $clock_activity 2]]
if {[lindex $clock_activity 2] ne "vcd" || abs($clock_rate - 1.0) > 0.01} {
  lappend checks_failed "activity: the clk port toggles at [format %.5f $clock_rate] of the bench's rate, not from the dump"
}

# Add up each group's power and check every connected signal pin's activity
# Constant pins (tie nets and the mode's case analysis) count as annotated, since OpenSTA holds
# them at zero whatever the dump says.
set groups {clock_network registers combinational physical_only macros pads}
foreach group $groups {
  set power($group) {0.0 0.0 0.0 0.0}
  set count($group) 0
}
set scene [sta::cmd_scene]
set pins 0
set constant_pins 0
set pins_unannotated {}
set clock_pin_count 0
set clock_pins_unannotated {}
set without_liberty 0
set ungrouped {}
set unmodelled {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![dict exists $group_of $name]} {
    lappend ungrouped $name
    continue
  }
  set group [dict get $group_of $name]
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    if {$group in {pads physical_only}} {
      incr without_liberty
      incr count($group)
    } else {
      lappend unmodelled "$name ($master)"
    }
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] in {power ground internal}} continue
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} continue
    set pin_name [get_full_name $pin]
    set origin [lindex [get_property $pin activity] 2]
    incr pins
    if {$origin eq "constant"} {
      incr constant_pins
    } elseif {$origin ne "vcd"} {
      lappend pins_unannotated "$pin_name ($origin)"
    }
    if {[dict exists $clock_pins $pin_name]} {
      incr clock_pin_count
      if {$origin ne "vcd"} {
        lappend clock_pins_unannotated "$pin_name ($origin)"
      }
    }
  }
  set result [sta::instance_power $inst $scene]
  set sum {}
  foreach value $power($group) part $result {
    lappend sum [expr {$value + $part}]
  }
  set power($group) $sum
  incr count($group)
  set key "$master $group"
  if {![info exists by_master($key)]} {
    set by_master($key) {0 0.0}
  }
  set by_master($key) [list [expr {[lindex $by_master($key) 0] + 1}] [expr {[lindex $by_master($key) 1] + [lindex $result 3]}]]
}

if {[llength $ungrouped] > 0} {
  lappend checks_failed "groups: [llength $ungrouped] instances are not in $out/groups.tsv, the first [lindex $ungrouped 0]"
}
if {[llength $unmodelled] > 0} {
  lappend checks_failed "liberty: [llength $unmodelled] cells have no typical Liberty view, the first [lindex $unmodelled 0]"
}

# Report the pins' annotation
set clock_limit [expr {int($::env(POWER_MAX_UNANNOTATED_CLOCK_PCT) * $clock_pin_count / 100.0)}]
set pin_limit [expr {int($::env(POWER_MAX_UNANNOTATED_PCT) * $pins / 100.0)}]
puts [format "ANNOTATION %d of %d clock-network pins without activity from the dump (limit %d)" \
  [llength $clock_pins_unannotated] $clock_pin_count $clock_limit]
puts [format "ANNOTATION %d of %d signal pins without activity from the dump (limit %d), %d held constant" \
  [llength $pins_unannotated] $pins $pin_limit $constant_pins]
puts "ANNOTATION $without_liberty instances have no Liberty view (pad fillers, corners and bond pads) and no power"
foreach line [lrange [concat $clock_pins_unannotated $pins_unannotated] 0 4] {
  puts "ANNOTATION   no activity on $line"
}
if {$pins == 0} {
  lappend checks_failed "annotation: the design has no signal pin"
} elseif {$vcd_pins < $pins / 2} {
  lappend checks_failed "scope: the dump gives $vcd_pins pins under the scope $::env(POWER_SCOPE), fewer than half of the design's $pins"
}
if {[llength $clock_pins_unannotated] > $clock_limit} {
  lappend checks_failed "annotation: [llength $clock_pins_unannotated] clock-network pins have no activity from the dump, over the limit of $clock_limit"
}
if {[llength $pins_unannotated] > $pin_limit} {
  lappend checks_failed "annotation: [llength $pins_unannotated] pins have no activity from the dump, over the limit of $pin_limit"
}

# Report each group in milliwatts
set design [sta::design_power $scene]
set design_total [expr {[lindex $design 3] * 1e3}]
set sum_total 0.0
foreach group $groups {
  lassign $power($group) internal switching leakage total
  puts [format "GROUP %s %d %.6f %.6f %.6f %.6f" $group $count($group) \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  set sum_total [expr {$sum_total + $total * 1e3}]
}
puts [format "TOTAL %.6f %.6f" $sum_total $design_total]
if {abs($sum_total - $design_total) > 1e-3 * $design_total} {
  lappend checks_failed "power: the groups add up to [format %.4f $sum_total] mW, OpenSTA's total is [format %.4f $design_total] mW"
}

# Write the power by master
set table [open $out/power_by_master.tsv w]
puts $table "master\tgroup\tinstances\ttotal_mw"
foreach key [lsort [array names by_master]] {
  lassign $key master group
  lassign $by_master($key) instances watts
  puts $table [format "%s\t%s\t%d\t%.6f" $master $group $instances [expr {$watts * 1e3}]]
}
close $table

# Give the verdict
foreach line $checks_failed {
  puts "CHECK FAIL $line"
}
if {[llength $checks_failed] > 0} {
  exit 1
}
puts "CHECK PASS"
