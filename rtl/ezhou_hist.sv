// Ezhou-HIST chip top

module ezhou_hist
  import ezhou_pkg::*;
(
  // Event port, west
  input  wire [26:0] ev_data,
  input  wire        ev_valid,
  input  wire        ev_clk,
  output wire        ev_afull,

  // Readout port, east
  output wire [15:0] ro_data,
  output wire        ro_valid,
  input  wire        ro_ready,
  output wire        ro_clk,

  // Core clock, reset and SPI, north
  input  wire        clk,
  input  wire        rst_n,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,

  // JTAG and test mode, south
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  input  wire        jtag_trst_n,
  output wire        jtag_tdo,
  input  wire        test_mode
);

  // Pad nets
  wire [26:0]          ev_data_in;
  wire                 ev_valid_in;
  wire                 ev_clk_in;
  wire                 ev_afull_out;
  wire [15:0]          ro_data_out;
  wire                 ro_valid_out;
  wire                 ro_ready_in;
  wire                 ro_clk_out;
  wire                 clk_in;
  wire                 rst_n_in;
  wire                 spi_sclk_in;
  wire                 spi_cs_n_in;
  wire                 spi_mosi_in;
  wire                 spi_miso_out;
  wire                 spi_miso_en;
  wire                 tck_in;
  wire                 tms_in;
  wire                 tdi_in;
  wire                 trst_n_in;
  wire                 tdo_out;
  wire                 tdo_en;
  wire                 test_mode_in;

  // Clocks, resets and scan
  wire                 ro_div_clk;
  wire                 core_rst_n;
  wire                 ev_rst_n;
  wire                 ro_rst_n;
  wire                 mbist_rst_n;
  wire                 scan_en;
  wire [15:0]          scan_out;

  // Event FIFO and port
  wire                 fifo_empty;
  wire [26:0]          fifo_data;
  wire                 fifo_pop;
  wire                 tail_done;
  wire                 port_enable;
  wire                 overflow;
  wire [15:0]          port_drop_count;

  // Register access
  wire [6:0]           read_addr;
  wire [31:0]          read_data;
  wire                 write_strobe;
  wire [6:0]           write_addr;
  wire [31:0]          write_data;

  // Configuration and control
  wire                 run;
  wire                 ev_reset;
  wire [6:0]           xtal_rot;
  wire                 ring_flip;
  wire [2:0]           span_half;
  wire [3:0]           max_ring_diff;
  wire [5:0]           view_lo;
  wire [5:0]           view_hi;
  wire [3:0]           tof_min;
  wire [3:0]           tof_max;
  wire [10:0]          ro_last;
  wire                 readout_req;
  wire                 clear_req;
  wire                 bist_req;

  // Core status
  wire                 drained;
  wire                 pending;
  wire                 readout_busy;
  wire                 clear_busy;
  wire                 bist_busy;
  wire                 tap_bist_busy;
  wire                 bist_done;
  wire [NUM_BANKS-1:0] bist_fail;
  wire                 flush_done;
  wire                 refused;
  wire                 cnt_event;
  wire                 cnt_drop;
  wire                 cnt_update;
  wire                 saturated;
  wire [15:0]          core_ro_data;

  // JTAG MBIST handshake
  wire                 jtag_bist_request;
  wire                 jtag_bist_req;
  wire                 jtag_bist_ack;
  wire                 jtag_bist_refused;

  // West edge, event port
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_0 (.pad(ev_data[0]), .p2c(ev_data_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_1 (.pad(ev_data[1]), .p2c(ev_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_2 (.pad(ev_data[2]), .p2c(ev_data_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_3 (.pad(ev_data[3]), .p2c(ev_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_4 (.pad(ev_data[4]), .p2c(ev_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_5 (.pad(ev_data[5]), .p2c(ev_data_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_6 (.pad(ev_data[6]), .p2c(ev_data_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_7 (.pad(ev_data[7]), .p2c(ev_data_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_8 (.pad(ev_data[8]), .p2c(ev_data_in[8]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_9 (.pad(ev_data[9]), .p2c(ev_data_in[9]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_10 (.pad(ev_data[10]), .p2c(ev_data_in[10]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_11 (.pad(ev_data[11]), .p2c(ev_data_in[11]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_12 (.pad(ev_data[12]), .p2c(ev_data_in[12]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_13 (.pad(ev_data[13]), .p2c(ev_data_in[13]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_14 (.pad(ev_data[14]), .p2c(ev_data_in[14]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_15 (.pad(ev_data[15]), .p2c(ev_data_in[15]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_16 (.pad(ev_data[16]), .p2c(ev_data_in[16]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_17 (.pad(ev_data[17]), .p2c(ev_data_in[17]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_18 (.pad(ev_data[18]), .p2c(ev_data_in[18]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_19 (.pad(ev_data[19]), .p2c(ev_data_in[19]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_20 (.pad(ev_data[20]), .p2c(ev_data_in[20]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_21 (.pad(ev_data[21]), .p2c(ev_data_in[21]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_22 (.pad(ev_data[22]), .p2c(ev_data_in[22]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_23 (.pad(ev_data[23]), .p2c(ev_data_in[23]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_24 (.pad(ev_data[24]), .p2c(ev_data_in[24]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_25 (.pad(ev_data[25]), .p2c(ev_data_in[25]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_data_26 (.pad(ev_data[26]), .p2c(ev_data_in[26]));
  (* keep *) sg13g2_IOPadIn u_pad_ev_valid (.pad(ev_valid), .p2c(ev_valid_in));
  (* keep *) sg13g2_IOPadIn u_pad_ev_clk (.pad(ev_clk), .p2c(ev_clk_in));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ev_afull (.pad(ev_afull), .c2p(ev_afull_out));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  // East edge, readout port
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_0 (.pad(ro_data[0]), .c2p(ro_data_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_1 (.pad(ro_data[1]), .c2p(ro_data_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_2 (.pad(ro_data[2]), .c2p(ro_data_out[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_3 (.pad(ro_data[3]), .c2p(ro_data_out[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_4 (.pad(ro_data[4]), .c2p(ro_data_out[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_5 (.pad(ro_data[5]), .c2p(ro_data_out[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_6 (.pad(ro_data[6]), .c2p(ro_data_out[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_7 (.pad(ro_data[7]), .c2p(ro_data_out[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_8 (.pad(ro_data[8]), .c2p(ro_data_out[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_9 (.pad(ro_data[9]), .c2p(ro_data_out[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_10 (.pad(ro_data[10]), .c2p(ro_data_out[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_11 (.pad(ro_data[11]), .c2p(ro_data_out[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_12 (.pad(ro_data[12]), .c2p(ro_data_out[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_13 (.pad(ro_data[13]), .c2p(ro_data_out[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_14 (.pad(ro_data[14]), .c2p(ro_data_out[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_data_15 (.pad(ro_data[15]), .c2p(ro_data_out[15]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_valid (.pad(ro_valid), .c2p(ro_valid_out));
  (* keep *) sg13g2_IOPadIn u_pad_ro_ready (.pad(ro_ready), .p2c(ro_ready_in));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_clk (.pad(ro_clk), .c2p(ro_clk_out));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  // North edge, core clock, reset and SPI
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  (* keep *) sg13g2_IOPadTriOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out), .c2p_en(spi_miso_en));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();

  // South edge, JTAG and test mode
  (* keep *) sg13g2_IOPadIn u_pad_jtag_tck (.pad(jtag_tck), .p2c(tck_in));
  (* keep *) sg13g2_IOPadIn u_pad_jtag_tms (.pad(jtag_tms), .p2c(tms_in));
  (* keep *) sg13g2_IOPadIn u_pad_jtag_tdi (.pad(jtag_tdi), .p2c(tdi_in));
  (* keep *) sg13g2_IOPadTriOut4mA u_pad_jtag_tdo (.pad(jtag_tdo), .c2p(tdo_out), .c2p_en(tdo_en));
  (* keep *) sg13g2_IOPadIn u_pad_jtag_trst_n (.pad(jtag_trst_n), .p2c(trst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  // Tie each scan output low with its own cell, so that synthesis keeps the
  // output mux and the flow can connect a chain end to every bit
  (* keep *) sg13g2_tielo u_scan_out_tie_0 (.L_LO(scan_out[0]));
  (* keep *) sg13g2_tielo u_scan_out_tie_1 (.L_LO(scan_out[1]));
  (* keep *) sg13g2_tielo u_scan_out_tie_2 (.L_LO(scan_out[2]));
  (* keep *) sg13g2_tielo u_scan_out_tie_3 (.L_LO(scan_out[3]));
  (* keep *) sg13g2_tielo u_scan_out_tie_4 (.L_LO(scan_out[4]));
  (* keep *) sg13g2_tielo u_scan_out_tie_5 (.L_LO(scan_out[5]));
  (* keep *) sg13g2_tielo u_scan_out_tie_6 (.L_LO(scan_out[6]));
  (* keep *) sg13g2_tielo u_scan_out_tie_7 (.L_LO(scan_out[7]));
  (* keep *) sg13g2_tielo u_scan_out_tie_8 (.L_LO(scan_out[8]));
  (* keep *) sg13g2_tielo u_scan_out_tie_9 (.L_LO(scan_out[9]));
  (* keep *) sg13g2_tielo u_scan_out_tie_10 (.L_LO(scan_out[10]));
  (* keep *) sg13g2_tielo u_scan_out_tie_11 (.L_LO(scan_out[11]));
  (* keep *) sg13g2_tielo u_scan_out_tie_12 (.L_LO(scan_out[12]));
  (* keep *) sg13g2_tielo u_scan_out_tie_13 (.L_LO(scan_out[13]));
  (* keep *) sg13g2_tielo u_scan_out_tie_14 (.L_LO(scan_out[14]));
  (* keep *) sg13g2_tielo u_scan_out_tie_15 (.L_LO(scan_out[15]));

  // Divide the core clock for the readout port
  clock_ctrl u_clock_ctrl (
    .clk            (clk_in),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode_in),
    .ro_div_clk     (ro_div_clk),
    .ro_clk_forward (ro_clk_out)
  );

  // Synchronize the reset release in each domain
  reset_sync u_reset_sync_clk (
    .clk         (clk_in),
    .rst_n_async (rst_n_in),
    .test_mode   (test_mode_in),
    .rst_n_sync  (core_rst_n)
  );

  reset_sync u_reset_sync_ev (
    .clk         (ev_clk_in),
    .rst_n_async (rst_n_in),
    .test_mode   (test_mode_in),
    .rst_n_sync  (ev_rst_n)
  );

  reset_sync u_reset_sync_ro (
    .clk         (ro_div_clk),
    .rst_n_async (rst_n_in),
    .test_mode   (test_mode_in),
    .rst_n_sync  (ro_rst_n)
  );

  reset_sync u_reset_sync_tck (
    .clk         (tck_in),
    .rst_n_async (rst_n_in),
    .test_mode   (test_mode_in),
    .rst_n_sync  (mbist_rst_n)
  );

  // Share the event and readout pads with scan in test mode
  assign scan_en     = test_mode_in & ev_valid_in;
  assign ro_data_out = test_mode_in ? scan_out : core_ro_data;

  // Event port and FIFO
  ev_frontend u_ev_frontend (
    .ev_clk          (ev_clk_in),
    .ev_rst_n        (ev_rst_n),
    .ev_data         (ev_data_in),
    .ev_valid        (ev_valid_in),
    .ev_afull        (ev_afull_out),
    .clk             (clk_in),
    .rst_n           (core_rst_n),
    .port_enable     (port_enable),
    .ev_reset        (ev_reset),
    .fifo_pop        (fifo_pop),
    .fifo_empty      (fifo_empty),
    .fifo_data       (fifo_data),
    .tail_done       (tail_done),
    .overflow        (overflow),
    .port_drop_count (port_drop_count)
  );

  // SPI slave and registers
  spi_slave u_spi_slave (
    .clk          (clk_in),
    .rst_n        (core_rst_n),
    .spi_sclk     (spi_sclk_in),
    .spi_cs_n     (spi_cs_n_in),
    .spi_mosi     (spi_mosi_in),
    .spi_miso     (spi_miso_out),
    .spi_miso_en  (spi_miso_en),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_strobe (write_strobe),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  regs u_regs (
    .clk             (clk_in),
    .rst_n           (core_rst_n),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .write_strobe    (write_strobe),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .run             (run),
    .ev_reset        (ev_reset),
    .xtal_rot        (xtal_rot),
    .ring_flip       (ring_flip),
    .span_half       (span_half),
    .max_ring_diff   (max_ring_diff),
    .view_lo         (view_lo),
    .view_hi         (view_hi),
    .tof_min         (tof_min),
    .tof_max         (tof_max),
    .ro_last         (ro_last),
    .readout_req     (readout_req),
    .clear_req       (clear_req),
    .bist_req        (bist_req),
    .jtag_bist_req   (jtag_bist_req),
    .port_enable     (port_enable),
    .drained         (drained),
    .pending         (pending),
    .readout_busy    (readout_busy),
    .clear_busy      (clear_busy),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .flush_done      (flush_done),
    .refused         (refused),
    .overflow        (overflow),
    .saturated       (saturated),
    .cnt_event       (cnt_event),
    .cnt_drop        (cnt_drop),
    .cnt_update      (cnt_update),
    .port_drop_count (port_drop_count)
  );

  // JTAG TAP and its MBIST request into clk
  jtag_tap u_jtag_tap (
    .tck          (tck_in),
    .trst_n       (trst_n_in),
    .tms          (tms_in),
    .tdi          (tdi_in),
    .tdo          (tdo_out),
    .tdo_en       (tdo_en),
    .mbist_rst_n  (mbist_rst_n),
    .bist_request (jtag_bist_request),
    .bist_ack     (jtag_bist_ack),
    .bist_refused (jtag_bist_refused),
    .bist_busy    (tap_bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  mbist_request u_mbist_request (
    .clk            (clk_in),
    .rst_n          (core_rst_n),
    .request_toggle (jtag_bist_request),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .refused        (refused),
    .bist_req       (jtag_bist_req),
    .ack_toggle     (jtag_bist_ack),
    .ack_refused    (jtag_bist_refused),
    .tap_bist_busy  (tap_bist_busy)
  );

  // Histogram core
  hist_core u_core (
    .clk           (clk_in),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode_in),
    .scan_en       (scan_en),
    .fifo_empty    (fifo_empty),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .tail_done     (tail_done),
    .port_enable   (port_enable),
    .run           (run),
    .ev_reset      (ev_reset),
    .xtal_rot      (xtal_rot),
    .ring_flip     (ring_flip),
    .span_half     (span_half),
    .max_ring_diff (max_ring_diff),
    .view_lo       (view_lo),
    .view_hi       (view_hi),
    .tof_min       (tof_min),
    .tof_max       (tof_max),
    .ro_last       (ro_last),
    .readout_req   (readout_req),
    .clear_req     (clear_req),
    .bist_req      (bist_req),
    .drained       (drained),
    .pending       (pending),
    .readout_busy  (readout_busy),
    .clear_busy    (clear_busy),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .flush_done    (flush_done),
    .refused       (refused),
    .cnt_event     (cnt_event),
    .cnt_drop      (cnt_drop),
    .cnt_update    (cnt_update),
    .saturated     (saturated),
    .ro_div_clk    (ro_div_clk),
    .ro_rst_n      (ro_rst_n),
    .ro_data       (core_ro_data),
    .ro_valid      (ro_valid_out),
    .ro_ready      (ro_ready_in)
  );

endmodule
