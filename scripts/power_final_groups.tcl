# Power groups of a final database

source $::env(BLOCK_DIR)/setup.tcl
set out $::env(POWER_DIR)

# Read the typical views and the database
foreach lib $corner_libs(typ) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Read the netlist's instances and nets
set netlist_master [dict create]
set file [open $::env(POWER_NETLIST_CELLS)]
while {[gets $file line] >= 0} {
  dict set netlist_master [lindex $line 0] [lindex $line 1]
}
close $file
set netlist_nets [dict create]
set file [open $::env(POWER_NETLIST_NETS)]
while {[gets $file line] >= 0} {
  dict set netlist_nets $line 1
}
close $file

# Compare the instances
# The netlist writer leaves out cells without a signal pin (fill, decap, pad fillers and corners,
# bond pads), so only those may be missing from the netlist.
set physical_only 0
set differences {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $netlist_master $name]} {
    set signal_pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 || [[$inst getMaster] getType] eq "COVER"} {
      incr physical_only
    } else {
      lappend differences "$name ($master) is not in the netlist"
    }
    continue
  }
  set netlist_cell [dict get $netlist_master $name]
  if {$netlist_cell ne $master} {
    lappend differences "$name is $netlist_cell in the netlist and $master in the database"
  }
  dict unset netlist_master $name
}
dict for {name master} $netlist_master {
  lappend differences "$name ($master) is not in the database"
}

# Compare the signal nets
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $netlist_nets $name]} {
    dict unset netlist_nets $name
  } else {
    lappend differences "net $name is not in the netlist"
  }
}
dict for {name value} $netlist_nets {
  lappend differences "net $name is not in the database"
}

set instances [llength [$block getInsts]]
puts "MATCH database of $instances instances, $physical_only of them only physical, and $nets signal nets"
if {[llength $differences] > 0} {
  puts "MATCH [llength $differences] differences between the netlist and the database, the first ones:"
  foreach line [lrange $differences 0 9] {
    puts "MATCH   $line"
  }
  puts "MATCH FAIL"
  exit 1
}
puts "MATCH PASS"

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Sort the masters by their LEF class
set master_class [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set master_class [$master getName] [$master getType]
  }
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# Group every instance, the first match winning
# Macros are LEF class BLOCK, pads PAD and COVER (the bond pads), physical-only cells CORE SPACER
# (fill and decap), CORE ANTENNACELL, CORE WELLTAP and ENDCAP. The clock network holds every other
# cell with an output pin on which a clock of the mode arrives, registers hold the remaining
# flip-flops and latches, and the rest is combinational.
set groups [open $out/groups.tsv.new w]
set clock_pins [open $out/clock_pins.txt.new w]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set class [dict get $master_class [get_property $inst ref_name]]
  if {[string match BLOCK* $class]} {
    set group macros
  } elseif {[string match PAD* $class] || $class eq "COVER"} {
    set group pads
  } elseif {$class in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $class]} {
    set group physical_only
  } elseif {[dict exists $registers $name]} {
    set group registers
  } else {
    set group combinational
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[llength [get_property $pin clocks]] == 0} continue
    puts $clock_pins [get_full_name $pin]
    if {[get_property $pin direction] eq "output" && $group in {registers combinational}} {
      set group clock_network
    }
  }
  incr count($group)
  puts $groups "$name\t$group"
}
close $groups
close $clock_pins
file rename -force $out/groups.tsv.new $out/groups.tsv
file rename -force $out/clock_pins.txt.new $out/clock_pins.txt
foreach group [lsort [array names count]] {
  puts "GROUPS $group $count($group)"
}
