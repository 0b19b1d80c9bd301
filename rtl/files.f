rtl/ezhou_pkg.sv
rtl/addresser.sv
rtl/async_fifo.sv
rtl/bank.sv
rtl/bank_queue.sv
rtl/clock_ctrl.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/dispatcher.sv
rtl/ev_frontend.sv
rtl/ezhou_hist.sv
rtl/frame_ctrl.sv
rtl/hist_core.sv
rtl/jtag_tap.sv
rtl/mbist.sv
rtl/mbist_request.sv
rtl/readout.sv
rtl/regs.sv
rtl/reset_sync.sv
rtl/spi_slave.sv
rtl/sram_2048x64.sv
rtl/sync2.sv
