# Constraints shared by every mode

# Board driver and load
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Design rules
set_max_fanout 8 [current_design]

# On-chip variation
# Every instance has slow, typical and fast views, the SRAMs and pads included, so none takes the
# 10% derate of a typical-only model.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Propagated clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Asynchronous inputs
# The reset, the SPI pins and the JTAG reset have no clock. A zero input delay gives the timer an
# arrival, the bound then holds each path from the pad to the first flops it reaches, and hold is
# not checked, since a synchronizer or the TAP's reset protocol decides the cycle that sees a change.
set async_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi jtag_trst_n}]
set_input_delay 0.0 -clock clk [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set_input_delay 0.0 -clock tck [get_ports jtag_trst_n]
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Synchronizer first stages
# Every first stage takes a level from another clock domain: FIFO and drop-count Gray bits, the
# port enable, tail-done, EV_RESET, overflow toggle, the JTAG request and acknowledge toggles and
# the MBIST status. The bound keeps each path under one core period, so that the bits of a Gray
# pointer reach the other side in the order they changed; hold is not checked across the crossing.
set sync_inputs [get_pins -hierarchical *u_sync*.stage1_reg/D]
set_max_delay 10.0 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Event FIFO words
# A word is written on ev_clk at least two core edges before the synchronized write pointer lets
# the core read it, so its read path takes the same bound as the pointers.
set fifo_words [get_cells u_ev_frontend.u_fifo.memory*_reg]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# Pad ports
# Every port sits on a pad, and its budget counts from the clock's edge at its own pad, so the
# tree's insertion counts against the budget and no register is named as a reference.

# JTAG port
# The host drives TMS and TDI on the falling edge of TCK, up to 10 ns after it, and samples TDO on
# the rising edge with 20 ns for its setup and the board. TDO leaves on the falling edge.
set_input_delay -clock tck -max 60.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -min 50.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock tck -max 20.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]

# SPI MISO
# MISO is valid at most 43 ns after a rising edge of SCLK at the slow corner into 5 pF (the
# specification's SPI timing). It changes two to three clk periods after that edge, which leaves
# 43 - 3 x 11.111 = 9.67 ns from the clk edge to the pin, and with the clock's 0.3 ns setup
# uncertainty an output delay of 1.14 ns holds the path to that. The pad enable is held to it too.
set_output_delay -clock clk -max 1.14 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]
