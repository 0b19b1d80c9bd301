# Broken copy of the placed design for the check's self-test

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_place.odb
set block [ord::get_db_block]

# Find banks 0 and 1 by master and bank index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"
      && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}

# Slide bank 1 west until it abuts bank 0
set left [[dict get $banks 0] getBBox]
set moved [dict get $banks 1]
$moved setPlacementStatus PLACED
$moved setLocation [$left xMax] [[$moved getBBox] yMin]
$moved setPlacementStatus FIRM
puts "break_floorplan: [$moved getName] now abuts [[dict get $banks 0] getName]"

# Cut one scan chain by looping a flop's scan input to its own output
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect [[$inst findITerm Q] getNet]
    puts "break_floorplan: [$inst getName] now shifts into itself"
    break
  }
}

file mkdir $build_dir/selftest
write_db $build_dir/selftest/4_place_abutted.odb
