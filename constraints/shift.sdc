# Scan shift mode

# Core and event clocks from the tester, 25 MHz
# The tester drives both in phase, so the chains may cross between them like one clock.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ev_clk -period 40.0 [get_ports ev_clk]
set_clock_uncertainty -setup 0.5 [get_clocks {clk ev_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ev_clk}]

# JTAG clock, 10 MHz
create_clock -name tck -period 100.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test mode on
# test_mode is static during test. Held high, the readout registers run on clk through the test
# clock mux, every reset synchronizer is bypassed and ro_data carries the scan outputs.
set_case_analysis 1 [get_ports test_mode]

# Scan enable on
# ev_valid is the scan enable in test mode, and shift holds it high.
set_case_analysis 1 [get_ports ev_valid]

# Shared constraints
source [file join [file dirname [info script]] common.tcl]

# Scan inputs and the rest of the event port
# ev_data[15:0] feed the chain heads in either domain, so they are timed against both clocks.
set_input_delay -clock ev_clk -max 16.0 [get_ports {ev_data[*]}]
set_input_delay -clock ev_clk -min 2.0 [get_ports {ev_data[*]}]
set scan_inputs [get_ports {ev_data[0] ev_data[1] ev_data[2] ev_data[3] ev_data[4] ev_data[5] \
  ev_data[6] ev_data[7] ev_data[8] ev_data[9] ev_data[10] ev_data[11] ev_data[12] ev_data[13] \
  ev_data[14] ev_data[15]}]
set_input_delay -clock clk -max 16.0 -add_delay $scan_inputs
set_input_delay -clock clk -min 2.0 -add_delay $scan_inputs
set_output_delay -clock ev_clk -max 16.0 [get_ports ev_afull]
set_output_delay -clock ev_clk -min 0.0 [get_ports ev_afull]

# Scan outputs and the readout port on clk
# The chains may end in either domain, so ro_data is timed against both clocks.
set_output_delay -clock clk -max 16.0 [get_ports {ro_data[*] ro_valid ro_clk}]
set_output_delay -clock clk -min 0.0 [get_ports {ro_data[*] ro_valid ro_clk}]
set_output_delay -clock ev_clk -max 16.0 -add_delay [get_ports {ro_data[*]}]
set_output_delay -clock ev_clk -min 0.0 -add_delay [get_ports {ro_data[*]}]
set_input_delay -clock clk -max 16.0 [get_ports ro_ready]
set_input_delay -clock clk -min 2.0 [get_ports ro_ready]
