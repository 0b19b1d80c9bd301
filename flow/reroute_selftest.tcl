# Self-test of the reroute checks

# Each check of flow/reroute.tcl runs on a routed database as it is, where it must pass, and on a
# copy in this session with one fault, where it must fail. Nothing is written back.
source flow/common.tcl
set corners [list $setup_corner]
read_views
read_db $::env(REROUTE_SELFTEST_DB)
set block [ord::get_db_block]
source flow/reroute.tcl
set failures 0

proc expect {label passed} {
  global failures
  if {$passed} {
    puts "reroute_selftest: $label, as expected"
  } else {
    puts "reroute_selftest: FAILED, $label"
    incr failures
  }
}

# Pick a routed two-pin net between two cells and a resizable buffer
set victim ""
set buffer ""
foreach net [$block getNets] {
  if {$victim eq "" && [reroute_routable $net] && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set victim $net
  }
  if {$buffer eq ""} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_1" && [$iterm isOutputSignal]
          && [reroute_routable $net] && [$net getWire] ne "NULL"} {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$victim ne "" && $buffer ne ""} {
    break
  }
}
if {$victim eq "" || $buffer eq ""} {
  utl::error FLW 330 "reroute_selftest: no two-pin net or sg13g2_buf_1 in $::env(REROUTE_SELFTEST_DB)"
}
puts "reroute_selftest: net [$victim getName], buffer [$buffer getName]"

# Find no change on the database as it is
set snapshot [reroute_snapshot]
set changes [reroute_changes $snapshot]
expect "no change found on the database as read" \
  [expr {[llength [dict get $changes whole]] == 0 && [llength [dict get $changes branches]] == 0
         && [llength [dict get $changes cells]] == 0}]

# Find the nets of a resized buffer
set buffer_nets {}
foreach iterm [$buffer getITerms] {
  if {[$iterm getNet] ne "NULL" && [reroute_routable [$iterm getNet]]} {
    lappend buffer_nets [[$iterm getNet] getName]
  }
}
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
set changes [reroute_changes $snapshot]
expect "the resized buffer's [llength $buffer_nets] nets found changed" \
  [expr {[lsort [dict get $changes whole]] eq [lsort $buffer_nets]
         && [lsearch -exact [dict get $changes cells] [$buffer getName]] >= 0}]
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

# Find a branch for a pin that a net gains
set inst [[lindex [$victim getITerms] 0] getInst]
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] reroute_selftest_diode]
$diode setLocation {*}[$inst getLocation]
$diode setPlacementStatus PLACED
[$diode findITerm A] connect $victim
set changes [reroute_changes $snapshot]
expect "the diode's net found as a branch" \
  [expr {[llength [dict get $changes branches]] == 1
         && [lindex [dict get $changes branches] 0 0] eq [$victim getName]
         && [llength [dict get $changes whole]] == 0}]
odb::dbInst_destroy $diode

# Find one branch for two diodes anchored at one box
# Two diodes for two gates on one Metal2 island get the same anchor box, and as two branches they
# would put two pins at one place, which the global router refuses (GRT-0080).
set diodes {}
set anchors [dict create]
set anchor_box [list box Metal2 {*}[lrange [lindex [reroute_pin_shapes [lindex [$victim getITerms] 0]] 0] 1 end]]
foreach index {1 2} {
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] reroute_selftest_diode_$index]
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $victim
  lappend diodes $diode
  dict set anchors reroute_selftest_diode_$index/A [list gate_$index $anchor_box]
}
set changes [reroute_changes $snapshot $anchors]
set branches [dict get $changes branches]
expect "two diodes anchored at one box found as one branch" \
  [expr {[llength $branches] == 1 && [llength [lindex $branches 0 1]] == 2
         && [lindex $branches 0 2] eq [list gate_1 gate_2 $anchor_box]}]
foreach diode $diodes {
  odb::dbInst_destroy $diode
}

# Find every pin joined on the database as it is
set sums [reroute_wire_sums]
expect "the routed net joins its pins" [expr {[llength [reroute_check_joined [list [$victim getName]]]] == 0}]
lassign [reroute_check_held $sums {} {} {}] held changed
expect "$held held wires unchanged" [expr {[llength $changed] == 0 && $held > 0}]

# Find the pin of a cell moved off its wire
set location [$inst getLocation]
$inst setLocation [expr {[lindex $location 0] + 20000}] [lindex $location 1]
expect "the moved cell's pin is open" [expr {[llength [reroute_check_joined [list [$victim getName]]]] == 1}]
$inst setLocation {*}$location

# Find a held wire with a segment added, and one destroyed
set wire [$victim getWire]
set name [$victim getName]
lassign [lindex [lsort -index 1 [reroute_pin_shapes [lindex [$victim getITerms] 0]]] 0] layer x1 y1 x2 y2
set encoder [odb::new_dbWireEncoder]
odb::dbWireEncoder_append $encoder $wire
odb::dbWireEncoder_newPath $encoder [[ord::get_db_tech] findLayer Metal2] ROUTED
odb::dbWireEncoder_addPoint $encoder $x1 $y1
odb::dbWireEncoder_addPoint $encoder [expr {$x1 + 2000}] $y1
odb::dbWireEncoder_end $encoder
odb::delete_dbWireEncoder $encoder
lassign [reroute_check_held $sums {} {} {}] held changed
expect "the held wire with an added segment found changed" [expr {$changed eq [list $name]}]
lassign [reroute_check_held $sums {} [dict create $name [lindex [dict get $sums $name] 0]] {}] held changed
expect "the same wire taken as a branched net keeps its old entries" [expr {[llength $changed] == 0}]
odb::dbWire_destroy $wire
lassign [reroute_check_held $sums {} {} {}] held changed
expect "the destroyed held wire found changed" [expr {$changed eq [list $name]}]

if {$failures > 0} {
  utl::error FLW 331 "reroute_selftest: $failures checks did not behave as expected"
}
puts "reroute_selftest: passed, every check failed on its fault"
