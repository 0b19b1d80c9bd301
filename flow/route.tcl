# Routing stage

source flow/common.tcl
load_stage $build_dir/5_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer \
  -clock $clock_min_layer-$clock_max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_report_file $report_dir/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair antennas and timing on the global routes
repair_antennas -iterations 5 -ratio_margin 30
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Fill the row gaps before detailed routing
# Decap breaks the kit's Metal1 spacing beside some cells, so the gaps take plain fill cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Detailed route
detailed_route \
  -bottom_routing_layer $signal_min_layer \
  -top_routing_layer $signal_max_layer \
  -output_drc $report_dir/6_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $report_dir/6_antennas.rpt

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report_dir/6_route_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/6_route_timing.rpt
report_tns -digits 3 >> $report_dir/6_route_timing.rpt

save_stage 6_route
