# Finishing stage

source flow/common.tcl
load_stage $build_dir/6_route.odb

# Metal fill by the kit's density rules
density_fill -rules $platform_dir/fill.json
global_connect

# Save the database and the DEF for streaming
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $build_dir/6_final.v

# Draw the seal ring at the die edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set env(PDK) ihp-sg13g2
set env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
exec klayout -n sg13g2 -zz -r $env(KLAYOUT_PATH)/tech/scripts/sealring.py \
  -rd width=[expr {[$die dx] / double($dbu)}] -rd height=[expr {[$die dy] / double($dbu)}] \
  -rd output=$build_dir/sealring.gds >@ stdout 2>@ stderr

# Stream the GDS
exec klayout -zz -r flow/gds.py \
  -rd def=$build_dir/6_final.def \
  -rd output=$build_dir/6_final.gds \
  -rd top=$design \
  -rd seal=$build_dir/sealring.gds \
  -rd cells=[join $gds_files { }] >@ stdout 2>@ stderr
