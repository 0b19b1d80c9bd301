# Power grid stage

source flow/common.tcl
load_stage $build_dir/2_floorplan.odb

# Core ring on the top metals, fed by the supply pads
# The VDD and VSS rings are 10 um wide and run the length of the core side by side, so they keep
# the kit's recommended TopMetal2 space beside a line wider than 5 um over a run of more than
# 50 um (TM2.bR, 5.0 um) on both top metals.
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.5

# Core straps
set followpin_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# SRAM straps on Metal5 across the macros' upright Metal4 supply pins
# A pitch of 40 um from 15 um puts one VDD strap inside the 38.8 um band of VDD! pins at
# the pin edge, in R0 and in MX alike.
set sram_strap_width 2.0
set sram_strap_pitch 40.0
set sram_strap_offset 15.0

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Define the core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $followpin_width -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Define the SRAM grid
define_pdn_grid -name sram_grid -macro -cells $sram_master \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Check every supply net
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

save_stage 3_pdn
