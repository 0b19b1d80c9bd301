# Antenna diodes by cause
# Each diode of the database is taken off its net in turn, the net checked against the antenna
# rules without it, and the diode put back. Its cause is the gate pins that break the rules
# without it. A diode whose net passes without it has no cause of its own on the routed wires;
# one that shares its net with others may still be needed if they are taken off too, so such
# nets are also checked with every diode off. Nothing is written back to the database.

source flow/common.tcl
source scripts/cell_kinds.tcl
set corners [list $setup_corner]
set database [expr {[info exists ::env(DIODES_DB)] ? $::env(DIODES_DB) : "$build_dir/6_final.odb"}]
puts "diode_causes: reading $database"
read_views
read_db $database
set block [ord::get_db_block]
source flow/diodes.tcl
set scratch [file join $report_dir diode_causes_net.rpt]

# Gate pins of one net over the rules, from a report of that net
proc violating_pins {net_name} {
  global scratch
  file delete -force $scratch
  if {[check_antennas -net $net_name -report_file $scratch] == 0} {
    return {}
  }
  set pins {}
  foreach gate [antenna_gates $scratch] {
    lappend pins [lindex $gate 1]
  }
  return [lsort -unique $pins]
}

set rows {}
set stages [dict create]
set no_cause 0
set needed 0
set shared_nets 0
set shared_needed 0
dict for {net_name diodes} [diodes_by_net] {
  set net [$block findNet $net_name]
  if {[llength [violating_pins $net_name]] > 0} {
    utl::error FLW 120 "diode_causes: $net_name breaks the antenna rules with its diodes on"
  }
  foreach diode $diodes {
    set iterm [$diode findITerm A]
    $iterm disconnect
    set pins [violating_pins $net_name]
    $iterm connect $net
    set stage [lindex [match_name $diode_stages 2 [$diode getName]] 0]
    if {$stage eq ""} {
      set stage "unnamed stage"
    }
    dict incr stages "$stage, [expr {[llength $pins] ? {needed} : {no cause alone}}]"
    if {[llength $pins] > 0} {
      incr needed
      lappend rows [list [$diode getName] $stage $net_name [join $pins ,]]
    } else {
      incr no_cause
      lappend rows [list [$diode getName] $stage $net_name -]
    }
  }
  if {[llength $diodes] > 1} {
    incr shared_nets
    foreach diode $diodes {
      [$diode findITerm A] disconnect
    }
    if {[llength [violating_pins $net_name]] > 0} {
      incr shared_needed
    }
    foreach diode $diodes {
      [$diode findITerm A] connect $net
    }
  }
}
if {[check_antennas] != 0} {
  utl::error FLW 121 "diode_causes: the database breaks the antenna rules after the diodes were put back"
}

puts "\nDiodes by the stage that placed them and whether their net needs them"
dict for {key count} $stages {
  puts [format "  %-60s %6d" $key $count]
}
puts "\nDiodes: [expr {$needed + $no_cause}], $needed needed by a gate on their net's routed wires,\
  $no_cause whose net passes without them alone"
puts "Nets with more than one diode: $shared_nets, of which $shared_needed break the rules with all their diodes off"
puts "\nDiode, stage, net, gate pins over the rules without it (- for none)"
foreach row [lsort -index 0 -dictionary $rows] {
  puts "  [join $row {  }]"
}
file delete -force $scratch
