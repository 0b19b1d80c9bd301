# Ezhou-HIST design settings

set design ezhou_hist
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Physical views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/$sram_master.lef]
set gds_files [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds \
  $platform_dir/gds/$sram_master.gds]

# Corners
# The SRAM timing comes from the kit's own files, since the flow's copies state the read
# data's capacitance limit in farads against a unit of pF. The SRAM ships a fast view at
# -55 C only, which stands in for the -40 C corner.
set corners {slow typ fast}
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
set setup_corner slow
set hold_corner fast

# Constraints by mode
set sdc_func constraints/func.sdc

# Case analysis of the func constraints that repair looks past
set case_analysis_lifted {
  test_mode 0
}

# Routing layers
set signal_min_layer Metal2
set signal_max_layer Metal5
set clock_min_layer Metal3
set clock_max_layer Metal5

# Track pitches on Metal1 to Metal5, on the cells' 0.48 x 0.42 grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Global-route capacity reduction per layer
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Slew and capacitance margins for the repair on the global routes, in percent
# On the first routed database, sign-off's extraction read slews up to 25% over the limit on nets
# that passed the repair at placement.
set route_slew_margin 20
set route_cap_margin 20

# Cells the tools must not pick
# The pads would otherwise serve as buffers, and the clock gates are placed by the RTL only.
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# Scan twins of the flip-flops
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Scan chains
# Chain b runs from the ev_data[b] pad to the test mux ahead of the ro_data[b] pad, on one shift
# clock. In shift the test clock mux runs the readout registers on clk, so they join the clk
# chains. The event and JTAG chains keep fixed bits, which the shift constraints can name.
set scan_chains 16
set scan_in_buffer sg13g2_buf_1
set scan_clock_of {clk clk ro_div_clk clk ev_clk ev_clk tck tck}
set scan_bits_of {
  tck    {0}
  ev_clk {13 14}
  clk    {1 2 3 4 5 6 7 8 9 10 11 12 15}
}
set scan_first_stage_pattern {*.stage1_reg}

# Flops that never end a chain
# An event FIFO word is read under a one-period bound to clk, which would also cover its path to
# a scan output.
set scan_tail_avoided {*.u_fifo.memory*}

# Supplies
set power_net VDD
set ground_net VSS

# Placement
# A density limit of 0.75 and a weight of up to 5 on critical nets keep the addresser's
# bank divide compact. At 0.60 and the default weight it spread, and missed setup by 2.4 ns
# after repair.
set place_density 0.75
set place_net_weight_max 5
set utilization_target 0.53

# Extraction of the routed wires, as sign-off runs it
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
