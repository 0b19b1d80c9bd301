# Power of one simulated window

set label $::env(POWER_LABEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the typical libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# Read the netlist and the functional constraints
read_verilog $::env(POWER_NETLIST)
link_design ezhou_hist
read_sdc constraints/func.sdc

# Annotate the window's activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Report by group
report_power -digits 4

# Print the totals in milliwatts for the comparison
set result [sta::design_power [sta::cmd_scene]]
set total [expr {[lindex $result 3] * 1e3}]
set sequential [expr {[lindex $result 7] * 1e3}]
set combinational [expr {[lindex $result 11] * 1e3}]
set clock [expr {[lindex $result 15] * 1e3}]
set macro [expr {[lindex $result 19] * 1e3}]
set pad [expr {[lindex $result 23] * 1e3}]
puts [format "POWER %s total_mw %.3f macro_mw %.3f sequential_mw %.3f combinational_mw %.3f clock_mw %.3f pad_mw %.3f" \
  $label $total $macro $sequential $combinational $clock $pad]
