# Release 1.1 finished layout

source flow/common.tcl
set corners [list $setup_corner]
load_stage $build_dir/7_2_eco_route.odb
set block [ord::get_db_block]

# Check the routed nets against the antenna rules
# A violation is mended in metal, by a jump to a higher layer, since a diode would change the
# base layers.
set antenna_nets [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 241 "$antenna_nets nets break the antenna rules, see $report_dir/7_eco_antennas.rpt"
}

# Save the database, the DEF for streaming and the netlist
save_stage 7_eco
write_def $build_dir/7_eco.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} \
  $build_dir/7_eco.v

# Draw the seal ring at the die edge
# The kit's script hands its width to the ring's Y-axis parameter, as in the base flow.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set env(PDK) ihp-sg13g2
set env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
exec klayout -n sg13g2 -zz -r $env(KLAYOUT_PATH)/tech/scripts/sealring.py \
  -rd width=[expr {[$die dy] / double($dbu)}] -rd height=[expr {[$die dx] / double($dbu)}] \
  -rd output=$build_dir/sealring.gds >@ stdout 2>@ stderr

# Stream the layout and fill it as the base flow does
set start [clock seconds]
exec klayout -zz -r flow/gds.py \
  -rd def=$build_dir/7_eco.def \
  -rd output=$build_dir/7_eco_unfilled.gds \
  -rd top=$design \
  -rd seal=$build_dir/sealring.gds \
  -rd cells=[join $gds_files { }] >@ stdout 2>@ stderr
exec klayout -zz -r flow/fill.py \
  -rd input=$build_dir/7_eco_unfilled.gds \
  -rd output=$build_dir/7_eco_filled.gds \
  -rd top=$design >@ stdout 2>@ stderr
puts "eco_finish: stream and fill in [expr {[clock seconds] - $start}] s"

# Keep release 1.0's fill on every layer whose drawn shapes did not change
exec klayout -zz -r eco/fill_layers.py \
  -rd input=$build_dir/7_eco_filled.gds \
  -rd base=$::env(ECO_BASE_GDS) \
  -rd output=$build_dir/7_eco.gds \
  -rd report=$report_dir/7_eco_layers.txt \
  -rd top=$design >@ stdout 2>@ stderr
