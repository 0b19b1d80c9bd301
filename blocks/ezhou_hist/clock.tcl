# Ezhou-HIST clock tree settings

# Buffers
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16

# Clustering
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100

# Wires of the tree
set clock_wire_layer Metal4

# SRAM clock lead
# Each bank's SRAM clock pins hang on its band's branch about 1 ns ahead of the band's registers,
# which meets the macro's input hold of about 1 ns at the slow corner without delay cells.
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_clock_lead 1.0

# Repair after the tree
set setup_margin 0.05
set hold_margin 0.05
