# Functional mode

# Core clock, 90 MHz
create_clock -name clk -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Readout clock, core divided by two
# The clock is defined on the buffer after the divider register, since one on the register's own
# output stops the tree builder.
create_generated_clock -name ro_div_clk -source [get_ports clk] -master_clock clk -divide_by 2 \
  [get_pins u_clock_ctrl.u_ro_div_buf/X]
set_clock_uncertainty -setup 0.3 [get_clocks ro_div_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ro_div_clk]

# Forwarded readout clock
# The receiver samples on ro_clk at its pin, so the readout port counts from there.
create_generated_clock -name ro_clk -source [get_pins u_clock_ctrl.u_ro_div_buf/X] \
  -master_clock ro_div_clk -divide_by 1 [get_ports ro_clk]
set_clock_uncertainty -setup 0.3 [get_clocks ro_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ro_clk]

# Functional clock at the test clock mux
# Case analysis already selects ro_div_clk, but the multiple-clock check ignores constants, so the
# mux's test-mode arc is cut as well.
set_disable_timing -from A1 -to X [get_cells u_clock_ctrl.u_test_clock_mux.u_mux]

# Event clock, 50 MHz, asynchronous to the core
create_clock -name ev_clk -period 20.0 [get_ports ev_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ev_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ev_clk]

# JTAG clock, 10 MHz
create_clock -name tck -period 100.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test mode off
# test_mode is static on the board. Held low, the readout registers run on ro_div_clk, every reset
# passes its synchronizer and the scan enable is off.
set_case_analysis 0 [get_ports test_mode]

# Scan data inputs
# The netlist before scan replacement has no SCD pin.
set scan_data [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name==SCD"]
if {[llength $scan_data] > 0} {
  # The kit's scan flops check setup and hold on SCD whatever SCE holds, so the chains are timed
  # here too, from the event data pads and across clock domains. With test_mode low the scan
  # enable stays off and no flop takes SCD, so each hop keeps only a bound, the event port's
  # 13 ns input delay plus the crossings' 10 ns, and its hold is checked in shift.
  set_max_delay 23.0 -ignore_clock_latency -to $scan_data
  set_false_path -hold -to $scan_data
}

# Memory BIST enable
# The MBIST-active register changes at the core clock with every BIST run, started over SPI or
# JTAG, and each bank registers it into the A_BIST_EN pin of its SRAM, so it has no case value
# here and its paths are timed at the core clock. No SRAM arc depends on A_BIST_EN, so both SRAM
# ports stay timed in this mode and in bist.

# Shared constraints
source [file join [file dirname [info script]] common.tcl]

# Event port
# With no PLL, the event clock's pad and tree count against the sender's budgets.
set_input_delay -clock ev_clk -max 13.0 [get_ports {ev_data[*] ev_valid}]
set_input_delay -clock ev_clk -min 2.0 [get_ports {ev_data[*] ev_valid}]
set_output_delay -clock ev_clk -max 13.0 [get_ports ev_afull]
set_output_delay -clock ev_clk -min 0.0 [get_ports ev_afull]

# Readout port, against the forwarded clock
set_output_delay -clock ro_clk -max 10.0 [get_ports {ro_data[*] ro_valid}]
set_output_delay -clock ro_clk -min 0.0 [get_ports {ro_data[*] ro_valid}]
set_input_delay -clock ro_clk -max 10.0 [get_ports ro_ready]
set_input_delay -clock ro_clk -min 0.0 [get_ports ro_ready]
