# Scan netlist from a database

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Remove the physical-only cells
# Fill, decap, antenna diodes, pad fillers, bond pads and supply pads carry no logic, and the
# database is not written back.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP COVER COVER_BUMP PAD_SPACER
  ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set removed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {[$master getType] in $physical_types || $signal_pins == 0} {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}
set removed_count 0
foreach {name count} $removed {
  incr removed_count $count
}
puts "write_netlist: removed $removed_count physical-only instances of [dict size $removed] masters"

# Write the logic netlist
write_verilog $::env(SCAN_NETLIST)
puts "write_netlist: wrote [llength [$block getInsts]] instances"
