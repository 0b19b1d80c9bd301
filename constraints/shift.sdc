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

# Core reset released
# The tester holds rst_n high through the shift. Test mode routes it around the synchronizers to
# every register's reset pin, and that net is static while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# Scan enable on
# ev_valid is the scan enable in test mode, and shift holds it high.
set_case_analysis 1 [get_ports ev_valid]

# Shared constraints
source [file join [file dirname [info script]] common.tcl]

# Scan inputs of the clk and ev_clk chains
# ev_data[15:1] feed the chain heads in either domain, so they are timed against both clocks.
set scan_inputs [get_ports {ev_data[1] ev_data[2] ev_data[3] ev_data[4] ev_data[5] ev_data[6] \
  ev_data[7] ev_data[8] ev_data[9] ev_data[10] ev_data[11] ev_data[12] ev_data[13] ev_data[14] \
  ev_data[15]}]
set_input_delay -clock ev_clk -max 16.0 $scan_inputs
set_input_delay -clock ev_clk -min 2.0 $scan_inputs
set_input_delay -clock clk -max 16.0 -add_delay $scan_inputs
set_input_delay -clock clk -min 2.0 -add_delay $scan_inputs

# Rest of the event port
set event_inputs [get_ports {ev_data[16] ev_data[17] ev_data[18] ev_data[19] ev_data[20] \
  ev_data[21] ev_data[22] ev_data[23] ev_data[24] ev_data[25] ev_data[26]}]
set_input_delay -clock ev_clk -max 16.0 $event_inputs
set_input_delay -clock ev_clk -min 2.0 $event_inputs
set_output_delay -clock ev_clk -max 16.0 [get_ports ev_afull]
set_output_delay -clock ev_clk -min 0.0 [get_ports ev_afull]

# Scan outputs and the readout port on clk
# The chains on ro_data[15:1] may end in either domain, so those bits are timed against both clocks.
set scan_outputs [get_ports {ro_data[1] ro_data[2] ro_data[3] ro_data[4] ro_data[5] ro_data[6] \
  ro_data[7] ro_data[8] ro_data[9] ro_data[10] ro_data[11] ro_data[12] ro_data[13] ro_data[14] \
  ro_data[15]}]
set_output_delay -clock clk -max 16.0 [get_ports {ro_valid ro_clk}]
set_output_delay -clock clk -min 0.0 [get_ports {ro_valid ro_clk}]
set_output_delay -clock clk -max 16.0 $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs
set_output_delay -clock ev_clk -max 16.0 -add_delay $scan_outputs
set_output_delay -clock ev_clk -min 0.0 -add_delay $scan_outputs
set_input_delay -clock clk -max 16.0 [get_ports ro_ready]
set_input_delay -clock clk -min 2.0 [get_ports ro_ready]

# Chain 0 ports on tck
# Chain 0 shifts on tck alone, so its scan ports are timed against tck with the budgets of the
# other scan ports. The head flops sample ev_data[0] on the falling edge, half a period after the
# rising edge that its delay counts from. The timer also checks ev_data[0] at the event register's
# D pin, which the scan enable deselects, against ev_clk as little as 20 ns after a rising edge of
# tck, so the input delay must stay well under that.
set_input_delay -clock tck -max 16.0 [get_ports {ev_data[0]}]
set_input_delay -clock tck -min 2.0 [get_ports {ev_data[0]}]
set_output_delay -clock tck -max 16.0 [get_ports {ro_data[0]}]
set_output_delay -clock tck -min 0.0 [get_ports {ro_data[0]}]
