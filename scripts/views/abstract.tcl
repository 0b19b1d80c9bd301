# Die abstract and netlists

source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/6_final.odb"}]
read_db $views_db
puts "abstract: database $views_db"
set block [ord::get_db_block]

# Write the abstract
# Each port's pin is its bond pads on TopMetal2 as the floorplan placed them, and every occupied
# layer is blocked over the whole die. The blockage covers the pins on TopMetal2, as in the kit's
# own bond pad abstract.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
puts "abstract: wrote $views_dir/$design.lef"

# Find the physical-only masters
# Antenna diodes stay in both netlists, since each one is tied to the net that it protects.
set physical_types {CORE_SPACER CORE_WELLTAP PAD_SPACER COVER COVER_BUMP}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[lsearch -exact $physical_types $type] >= 0 || [string match ENDCAP* $type]} {
      lappend physical_masters [$master getName]
    }
  }
}
set used {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $physical_masters $name] >= 0} {
    dict incr used $name
  }
}
dict for {name count} $used {
  puts "abstract: physical-only $name $count"
}

# Write the netlist with and without the physical-only cells
write_verilog -remove_cells $physical_masters $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_physical.v
puts "abstract: wrote $views_dir/$design.v and $views_dir/${design}_physical.v"
