# Ezhou-HIST clock tree settings

# Buffers
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16

# Fanout
# The kit's limit of 8 binds the tree too, and the branches that the flow adds.
set max_fanout 8

# Clustering
# Leaf clusters hold at most the fanout limit's 8 sinks. Clusters of 60 um left sinks on upper
# levels' long wires, with edges up to 0.5 ns at the slow corner.
set clock_cluster_size $max_fanout
set clock_cluster_diameter 200

# Buffer distance
# A 16x buffer drives 300 um of Metal4 with a sharp edge. At 100 um the tree was 0.65 ns deeper
# at the slow corner, with no better skew.
set clock_buffer_distance 300

# Buffer sizes
# After the tree is built, its buffers take the smallest of these cells that keeps their loads'
# edges within the sizing target at the slow corner and adds at most the delay budget to the
# stage. The target leaves room under the clock pin limit below for routed wires that run longer
# than their placement estimate. With no budget, the tree's insertion grew by 0.8 ns.
set clock_sizes {sg13g2_buf_4 sg13g2_buf_8}
set clock_size_slew 0.12
set clock_size_delay 0.04

# Clock pin edges
# A register clock pin slower than this at the slow corner gets a buffer of its own. It keeps
# the typical corner's 150 ps limit with margin.
set clock_pin_slew 0.15

# Wires of the tree
set clock_wire_layer Metal4

# Repeaters
# The clk pad drives a chain of repeaters from the north strip's edge down to the channel centre,
# where the tree over the bank bands starts, and ro_clk reaches its pad over another from the
# divider's buffer. Repeaters stand at most one step apart.
set repeater_cell sg13g2_buf_16
set repeater_step 1000.0

# Repeater delay
# A branch is first judged with this much for each of its repeaters at the slow corner, which
# spares timing the taps that cannot be early enough.
set repeater_delay 0.15

# Branch tolerance
# A branch hung ahead of its registers lands at most this much before its target.
set branch_tolerance 0.15

# SRAM clock lead
# Each bank's SRAM clock pins hang on a branch of their own, tapped from the clock path about 1 ns
# ahead of the bank registers that drive the SRAM, which meets the macro's input hold of about
# 1 ns at the slow corner without delay cells.
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_clock_lead 1.0

# Early nets
# Two repeaters beside the trunk's first one take up to 16 branches that must leave ahead of
# the whole trunk, such as the far SRAMs of the south strip.
set early_net_count 2

# Output registers clocked early
# ev_afull and spi_miso have fixed budgets from their clock's pad through a slow pad into 5 pF.
# Their launching registers are hung this much (ns) ahead of their clock's mean arrival.
# ev_afull's stay within the 0.5 ns that port registers may stand from the mean. spi_miso's data
# and pad enable leave 1.5 and 0.7 mm from their 4 mA pad, which takes 5.9 to 6.0 ns into 5 pF,
# and at 0.25 ns both missed the 9.67 ns that the SPI valid time leaves by up to 0.03 ns on the
# routed database, so they are clocked apart, as the sign-off configuration lists.
set early_output_ports {ev_afull 0.25 spi_miso 0.6}

# Branch buffer
# A clock pin with a slow edge, and the divider's loads other than the divided clock, take a
# buffer of this cell.
set branch_buffer sg13g2_buf_8

# Repair after the tree
# Setup is repaired at the slow corner in func, and hold in func and shift at the slow and the
# fast corner. With the wire parasitics fitted to extraction, the routed repair stage closes the
# last hold misses on extracted parasitics, so the tree stage keeps smaller margins than the 0.2 ns
# that the platform's parasitics needed. Shift hops are short register-to-register paths on the
# same leaves, so shift keeps half the func margin; at 0.2 ns they took 3,272 hold buffers.
set setup_margin 0.1
set hold_margin(func) 0.1
set hold_margin(shift) 0.05

# Repair on the routed database
# The routed stage times the kit's extraction of its own wires, which sign-off repeats on the
# finished database, so small margins remain for the antenna diodes and the last reroutes.
set eco_setup_margin 0.05
set eco_hold_margin(func) 0.05
set eco_hold_margin(shift) 0.05

# Readout output hold
# Each readout output keeps this hold margin against ro_clk at the fast corner, by delay cells
# ahead of its pad. Setup has about 9 ns to spare at the slow corner.
set readout_outputs {ro_data[*] ro_valid}
set readout_hold_margin 0.2
set readout_delay_cell sg13g2_dlygate4sd3_1
set readout_delay_max 4
