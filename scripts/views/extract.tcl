# Parasitic extraction of the finished design

source flow/common.tcl
source scripts/views/corners.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/6_final.odb"}]
read_db $views_db

# Extract with the kit's rules, as sign-off does
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
puts "extract: done in [expr {[clock seconds] - $start}] s"

# Write the typical, slow and fast files
# The kit ships one nominal rules file, and it serves every corner. The slow file takes its
# capacitance times 1.12 and the fast file times 0.88, the margins that sign-off applies to it.
# Each adjust_rc scales the extracted values, not those of the previous call.
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  set spef $views_dir/${design}_[dict get $corner_names $corner].spef
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $spef
  puts "extract: wrote $spef with the capacitance times $factor"
}
