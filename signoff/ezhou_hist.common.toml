# Ezhou-HIST sign-off settings shared by release 1.0 and its ECO

# Pads' timing views beside the kit's cells at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Design rules
[timing]
max_fanout = 8

# JTAG port at 10 MHz
# The host drives TMS and TDI up to 10 ns after the falling edge of TCK and samples TDO on the
# rising edge with 20 ns for its setup and the board, which leaves TDO 30 ns from the falling edge
# for the TAP and its 4 mA pad.
[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
input_ns = [50.0, 60.0]

[[timing.port]]
name = ["jtag_tdo"]
output_ns = [0.0, 20.0]

# SPI MISO
# MISO is valid at most 43 ns after a rising edge of SCLK at the slow corner into 5 pF. It changes
# two to three clk periods after that edge, which leaves 43 - 3 x 11.111 = 9.67 ns from the clk
# edge to the pin, the clk period less its 0.3 ns setup uncertainty and 1.14 ns.
[[timing.port]]
name = ["spi_miso"]
output_ns = [0.0, 1.14]

# Scan ports in shift
# Scan shifts at 25 MHz through the event and readout pads. The tester gets 40% of the period on
# each side, and inputs keep the event port's 2 ns of hold.
[[timing.port]]
name = ["ev_data", "ro_ready"]
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["ro_data", "ro_valid", "ro_clk", "ev_afull"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Readout clock divider
# The divider launches ro_div_clk and, through the ro_clk pad, the receiver's clock. It takes the
# core clock ahead of the other registers by the divided clock's own insertion (clock-to-output,
# buffer, test clock mux and divided tree), so that the readout port registers on ro_div_clk take
# the core clock's edge at their clock's mean arrival and ro_clk leaves its pad with the data it
# frames. In shift, where ro_clk is timed as data on clk, the divider is a port register about
# 1.4 ns ahead of the mean.
[[timing.offset]]
name = ["u_clock_ctrl.divider_reg"]
reason = "launches the divided readout clock and the ro_clk pad; clocked ahead of the core clock's mean by the divided clock's insertion, so that the readout port registers on ro_div_clk sit at their clock's mean arrival"

# SPI MISO launch registers
# The data and pad enable registers take the core clock about 0.6 ns ahead of its mean, since
# their 4 mA pad takes 5.9 to 6.0 ns into 5 pF of the 9.67 ns that the SPI valid time leaves.
[[timing.offset]]
name = ["u_spi_slave.transmit_shift[31]_reg", "u_spi_slave.spi_miso_en_reg"]
reason = "launch spi_miso's data and pad enable; clocked about 0.6 ns ahead of the core clock's mean, past the port-register window, so that the 4 mA pad into 5 pF meets the 9.67 ns from the clk edge to the pin that the 43 ns SPI valid time leaves"

# Output pads under the board's 5 pF
[[timing.macro_pin]]
name = ["u_pad_ev_afull/pad", "u_pad_ro_data_*/pad", "u_pad_ro_valid/pad", "u_pad_ro_clk/pad"]
reason = "sg13g2_IOPadOut16mA allows 2.1 pF at the slow corner and 4.2 pF at the typical one, and the library's default 1.2 ns transition, below the specification's 5 pF board load; its delay tables reach 15 pF and give 3.7 ns with a 2.1 ns edge at 5 pF and the slow corner"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "sg13g2_IOPadTriOut4mA allows 0.66 pF at the slow corner and 1.7 pF at the fast one, and the library's default 1.2 ns transition, below the specification's 5 pF board load; its delay tables reach 10 pF and give a 7.5 ns edge at 5 pF and the slow corner, which SPI and JTAG at 10 MHz absorb"

# Event FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_ev_frontend.u_fifo.write_gray[*]_reg", "u_ev_frontend.u_fifo.read_gray[*]_reg"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, each bit through its own two-flop synchronizer"

# Event FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_ev_frontend.u_fifo.memory[*][*]_reg"]
reason = "a FIFO word is read on clk only after the synchronized write pointer shows it written, and it is not written again until the synchronized read pointer has freed it"

# Event port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frame_ctrl.port_enable_reg", "u_regs.ev_reset_reg", "u_ev_frontend.tail_over_reg", "u_ev_frontend.overflow_toggle_reg"]
reason = "registered levels and a toggle, each held for many cycles of the receiving clock: port_enable and EV_RESET into ev_clk, tail-done and the overflow toggle into clk"

# Port drop count
[[crossing]]
scheme = "synchroniser"
from = ["u_ev_frontend.drop_gray[*]_reg", "u_ev_frontend.drop_bin[15]_reg"]
reason = "CNT_PORT_DROP counts in Gray code, one bit changing per dropped event; synthesis keeps the top Gray bit in the binary count's top flop, which holds the same value"

# JTAG MBIST handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.bist_request_reg", "u_mbist_request.ack_toggle_reg", "u_mbist_request.ack_refused_reg", "u_core.u_mbist.bist_done_reg", "u_core.u_mbist.bist_fail[*]_reg", "u_mbist_request.tap_bist_busy_reg"]
reason = "the request toggle into clk and its acknowledge toggle back into tck, the refusal flag that settles a clk cycle or more before the acknowledge toggles, and the BIST busy, done and fail levels into tck, which change once per BIST run and are read by JTAG long after"

# SPI pins
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI is oversampled on clk: each pin has its own two-flop synchronizer and edges are detected after it"

# Board reset
# The shift constraints hold rst_n high, so it crosses nothing in that mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each of clk, ev_clk, ro_div_clk and tck"

# JTAG reset
[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST resets the TAP controller, instruction register and TDO flops asynchronously, as IEEE 1149.1 allows; the host releases it with TMS high, so the controller stays in Test-Logic-Reset"

# Test mode
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held at one level on the board in each mode and changed only while the clocks are stopped"

# Scan is stitched by the physical flow
[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches 16 chains between the event data pads and the scan-out ties; test_mode low turns the scan enable off and selects the readout data on ro_data"

# Power workload
# The all-macro BIST run accesses every SRAM in each core cycle, about 127 mW against about 35 mW
# for histogramming at 50 Mevents/s. A project script compares both runs' power and confirms that
# the BIST run is the heavier load.
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

# Bank SRAM model for simulation
# It behaves as the kit's behavioural model, and plusargs give chosen banks a stuck cell or a transition fault
# so that a bench run can show that BIST finds it.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/sram_model.sv"]
