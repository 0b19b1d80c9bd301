# Constraints of one mode on the final netlist

source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
file mkdir $views_dir

# Load the design at the slow corner
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/6_final.odb"}]
read_db $views_db
define_corners slow
foreach lib $corner_libs(slow) {
  read_liberty -corner slow $lib
}

# Read the mode and time the clocks through the tree
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the mode's constraints
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
puts "mode_sdc: wrote $views_dir/${design}_$mode.sdc"
