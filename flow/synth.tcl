# Synthesis of ezhou_hist

yosys -import

# Paths and settings
set design ezhou_hist
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]
set report_dir $build_dir/reports
file mkdir $report_dir

set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib $lib_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_lib $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib

# Read the kit cells, pads and SRAM as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib
read_liberty -overwrite -setattr liberty_cell -lib $io_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# Read the RTL in the order of its list
set rtl_files {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend rtl_files $line
  }
}
close $list_file
puts "reading [llength $rtl_files] RTL files from $rtl_list"

# Assertions stay in simulation; slang leaves init values that the flops can't hold.
read_slang -D SYNTHESIS --threads 1 --ignore-assertions --keep-hierarchy --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Keep each bank apart until mapping
# Flat optimization would merge the banks' equal hop, BIST slice and compare registers into one
# flop that drives all eight banks across the channel.
setattr -mod -set keep_hierarchy 1 {bank$*}

# Optimize everything else flat
synth -flatten -top $design

# Name each flip-flop after the register it holds
# Split buses first, so that every bit keeps its RTL name for equivalence and the constraints.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Cells that mapping must not pick
# The pads would otherwise serve as buffers, and the clock gates are instantiated in the RTL only.
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# Map the flip-flops
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt -purge

# Map the logic for delay at the core period
# The script follows the ORFS area script, whose mapping is delay-driven and gave the faster logic
# on this kit, but leaves out its buffering step: the placer repairs the fanout instead.
set clock_period_ps 11111
set abc_script $build_dir/abc_delay.script
set script_file [open $abc_script w]
puts $script_file "strash\ndch\nmap -D $clock_period_ps -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script_file

set abc_constraints $build_dir/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $constraint_file

setundef -zero
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use -constr $abc_constraints

# Flatten the mapped banks into the top
setattr -mod -unset keep_hierarchy {bank$*}
flatten
splitnets
opt_clean -purge

# Tie constants to the kit's tie cells, one for each constant bit
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Buffer pass-through nets, so that the netlist has no assign statements
insbuf -buf sg13g2_buf_1 A X

# Check and report
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat -liberty $stdcell_lib

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "wrote $build_dir/1_synth.v"
