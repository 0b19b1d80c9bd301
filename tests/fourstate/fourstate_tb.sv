// Four-state reset testbench
`timescale 1ns / 1ps

module fourstate_tb;

  // Board clocks
  localparam real CLK_PERIOD_NS = 11.111;
  localparam real EV_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real SPI_HALF_NS = 50.0;

  // Reset sequence
  // The release falls between the edges of every clock, so no flop sees it at its own edge.
  localparam real ASSERT_NS = 100.0;
  localparam real TRST_RELEASE_NS = 502.0;
  localparam real RELEASE_NS = 1102.0;
  localparam real CHECK_FROM_NS = ASSERT_NS + 1.0;

  // Expected register values
  localparam logic [31:0] ID_VALUE = 32'h2E20_1001;
  localparam logic [31:0] STATUS_RESET = 32'h0000_000A;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
  localparam int DROPPED_EVENTS = 5;
  localparam int SENT_EVENTS = 8;

  // Register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_BIST_RESULT = 7'h03;
  localparam logic [6:0] REG_FOLD = 7'h05;
  localparam logic [6:0] REG_VIEW = 7'h06;
  localparam logic [6:0] REG_RO_LAST = 7'h08;
  localparam logic [6:0] REG_CNT_EVENTS = 7'h10;
  localparam logic [6:0] REG_CNT_PORT_DROP = 7'h13;

  // TAP controller states
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  // Ports
  reg  [26:0] ev_data;
  reg         ev_valid;
  reg         ev_clk;
  wire        ev_afull;
  wire [15:0] ro_data;
  wire        ro_valid;
  reg         ro_ready;
  wire        ro_clk;
  reg         clk;
  reg         rst_n;
  reg         spi_sclk;
  reg         spi_cs_n;
  reg         spi_mosi;
  wire        spi_miso;
  reg         jtag_tck;
  reg         jtag_tms;
  reg         jtag_tdi;
  reg         jtag_trst_n;
  wire        jtag_tdo;
  reg         test_mode;

  ezhou_hist dut (
    .ev_data     (ev_data),
    .ev_valid    (ev_valid),
    .ev_clk      (ev_clk),
    .ev_afull    (ev_afull),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .ro_ready    (ro_ready),
    .ro_clk      (ro_clk),
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (test_mode)
  );

  // Run state
  bit     checking;
  bit     in_reset;
  bit     miso_released;
  bit     port_may_open;
  int     tap_state;
  int     problems;
  string  reported[$];
  longint core_cycles;
  longint ro_clk_rises;

  // ---------------------------------------------------------------------
  // Reporting

  function automatic void note(input string text);
    $display("[%9.3f us] %s", $realtime / 1000.0, text);
  endfunction

  // Count every problem and print the first of each kind
  function automatic void problem(input string kind, input string text);
    problems++;
    foreach (reported[i]) begin
      if (reported[i] == kind) return;
    end
    reported.push_back(kind);
    $display("[%9.3f us] PROBLEM %s: %s", $realtime / 1000.0, kind, text);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ev_clk = 1'b0;
    forever #(EV_PERIOD_NS / 2.0) ev_clk = ~ev_clk;
  end

  initial begin
    jtag_tck = 1'b0;
    forever #(TCK_PERIOD_NS / 2.0) jtag_tck = ~jtag_tck;
  end

  always @(posedge clk) core_cycles++;

  always @(posedge ro_clk) begin
    if (checking && !in_reset) ro_clk_rises++;
  end

  // ---------------------------------------------------------------------
  // Output checks

  // Check every control output of the top at each change and each core edge
  task automatic check_outputs();
    if (!checking) return;

    // Known values everywhere
    if ($isunknown(ev_afull)) problem("ev_afull unknown", $sformatf("ev_afull is %b", ev_afull));
    if ($isunknown(ro_valid)) problem("ro_valid unknown", $sformatf("ro_valid is %b", ro_valid));
    if ($isunknown(ro_clk)) problem("ro_clk unknown", $sformatf("ro_clk is %b", ro_clk));
    if ($isunknown(ro_data)) problem("ro_data unknown", $sformatf("ro_data is %b", ro_data));
    if (spi_miso === 1'bx) problem("spi_miso unknown", "spi_miso is x");
    if (jtag_tdo === 1'bx) problem("jtag_tdo unknown", "jtag_tdo is x");

    // Values that the resets define
    if (in_reset) begin
      if (ev_afull !== 1'b1) problem("ev_afull in reset", $sformatf("ev_afull is %b while rst_n is low", ev_afull));
      if (ro_valid !== 1'b0) problem("ro_valid in reset", $sformatf("ro_valid is %b while rst_n is low", ro_valid));
      if (ro_clk !== 1'b0) problem("ro_clk in reset", $sformatf("ro_clk is %b while rst_n is low", ro_clk));
    end else begin
      if (!port_may_open && ev_afull !== 1'b1)
        problem("ev_afull closed", $sformatf("ev_afull is %b while RUN is 0", ev_afull));
      if (ro_valid !== 1'b0) problem("ro_valid idle", $sformatf("ro_valid is %b with no readout", ro_valid));
    end
    if (miso_released && spi_miso !== 1'bz)
      problem("spi_miso released", $sformatf("spi_miso is %b while spi_cs_n is high or rst_n low", spi_miso));
  endtask

  always @(ev_afull or ro_valid or ro_clk or ro_data or spi_miso or jtag_tdo or checking or in_reset) begin
    check_outputs();
  end

  always @(posedge clk) begin
    check_outputs();
  end

  // Follow the TAP controller from TMS and check that TDO drives only in Shift-DR and Shift-IR
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state = TAP_RESET;
    end else begin
      if (checking) begin
        if (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR) begin
          if (jtag_tdo !== 1'b0 && jtag_tdo !== 1'b1)
            problem("jtag_tdo in shift", $sformatf("jtag_tdo is %b in a shift state", jtag_tdo));
        end else if (jtag_tdo !== 1'bz) begin
          problem("jtag_tdo released", $sformatf("jtag_tdo is %b outside the shift states", jtag_tdo));
        end
      end
      tap_state = tap_next(tap_state, jtag_tms);
    end
  end

  function automatic int tap_next(input int state, input logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // SPI master, mode 0 at 10 MHz

  // Shift one 40-bit frame and return the read data from edges 9 to 40
  task automatic spi_frame(input logic [39:0] frame, output logic [31:0] read_data);
    logic miso_bit;
    miso_released = 1'b0;
    spi_cs_n = 1'b0;
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      miso_bit = spi_miso;
      if (miso_bit !== 1'b0 && miso_bit !== 1'b1)
        problem("spi_miso in frame", $sformatf("spi_miso is %b at rising edge %0d", miso_bit, 40 - i));
      if (i < 32) read_data[i] = miso_bit;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;

    // Allow the cs_n synchronizer and the enable register to release MISO
    #(4 * CLK_PERIOD_NS);
    miso_released = 1'b1;
    #(SPI_HALF_NS);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b0, address, 32'h0}, data);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({1'b1, address, data}, unused);
  endtask

  // Read a register, require known bits and compare where a value is given
  task automatic spi_expect(input logic [6:0] address, input string name, input bit compare,
                            input logic [31:0] expected, output logic [31:0] data);
    spi_read(address, data);
    if ($isunknown(data)) begin
      problem({name, " unknown"}, $sformatf("SPI read of %s returns %b", name, data));
    end else if (compare && data !== expected) begin
      problem({name, " value"}, $sformatf("SPI read of %s returns 0x%08h, expected 0x%08h", name, data, expected));
    end else begin
      note($sformatf("SPI %-13s 0x%08h", name, data));
    end
  endtask

  // ---------------------------------------------------------------------
  // JTAG host, driving on the falling edge and sampling on the rising edge

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // Shift a data register of the given length from Run-Test/Idle and return to it
  task automatic tap_shift_dr(input int length, output logic [31:0] data);
    logic tdo;
    data = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, tdo);
      data[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_session();
    logic tdo;
    logic [31:0] data;
    logic [3:0] captured;

    // Read the IDCODE that the TAP holds after its reset
    tap_step(1'b0, 1'b0, tdo);
    tap_shift_dr(32, data);
    if ($isunknown(data)) problem("IDCODE unknown", $sformatf("IDCODE scan returns %b", data));
    else if (data !== ID_VALUE) problem("IDCODE value", $sformatf("IDCODE scan returns 0x%08h", data));
    else note($sformatf("JTAG IDCODE      0x%08h", data));

    // Capture the MBIST register, which rst_n cleared through the tck synchronizer
    tap_shift_ir(4'b1000, captured);
    if (captured !== 4'b0101) problem("Capture-IR value", $sformatf("Capture-IR returns %b", captured));
    tap_shift_dr(16, data);
    if ($isunknown(data[15:0])) problem("MBIST DR unknown", $sformatf("MBIST DR returns %b", data[15:0]));
    else if (data[15:0] !== 16'h0000) problem("MBIST DR value", $sformatf("MBIST DR returns 0x%04h", data[15:0]));
    else note($sformatf("JTAG MBIST DR    0x%04h", data[15:0]));
  endtask

  // ---------------------------------------------------------------------
  // Event sender

  task automatic offer_events(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge ev_clk);
      ev_valid = 1'b1;
      ev_data = 27'h002_0801 + 27'(i);
    end
    @(negedge ev_clk);
    ev_valid = 1'b0;
    ev_data = '0;
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  initial begin
    logic [31:0] data;
    realtime limit;
    longint assert_cycle;
    realtime synchronized_ns;

    checking = 1'b0;
    in_reset = 1'b0;
    miso_released = 1'b0;
    port_may_open = 1'b0;
    tap_state = TAP_RESET;
    problems = 0;
    core_cycles = 0;
    ro_clk_rises = 0;

    // Drive every input to a known level, resets inactive, so that the assertion is an edge
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    test_mode = 1'b0;
    ev_valid = 1'b0;
    ev_data = '0;
    ro_ready = 1'b1;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    note("flops start unknown, clocks running, resets inactive");

    // Assert both resets, then release TRST with TMS high
    #(ASSERT_NS);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    in_reset = 1'b1;
    assert_cycle = core_cycles;
    #(CHECK_FROM_NS - ASSERT_NS);
    miso_released = 1'b1;
    checking = 1'b1;
    note($sformatf("rst_n and jtag_trst_n low, output checks start at %0.1f ns", CHECK_FROM_NS));
    #(TRST_RELEASE_NS - CHECK_FROM_NS);
    jtag_trst_n = 1'b1;
    note("jtag_trst_n released with TMS high");

    // Release rst_n after many cycles of every clock
    #(RELEASE_NS - TRST_RELEASE_NS);
    note($sformatf("rst_n released after %0d core cycles in reset", core_cycles - assert_cycle));
    rst_n = 1'b1;
    in_reset = 1'b0;

    // Note each synchronizer's release, two edges of its clock after rst_n rises.
    // The divider is held in reset, so ro_clk starts only after the core's release.
    fork
      begin
        repeat (2) @(posedge clk);
        note("core reset released, automatic clear runs from the next edge");
      end
      begin
        repeat (2) @(posedge ev_clk);
        note("event domain reset released");
      end
      begin
        repeat (2) @(posedge ro_clk);
        note("readout domain reset released");
      end
      begin
        repeat (2) @(posedge jtag_tck);
        note("TAP MBIST reset released");
      end
    join
    synchronized_ns = $realtime;

    // Observe the ports while the automatic clear runs
    fork
      jtag_session();
      offer_events(DROPPED_EVENTS);
      begin
        spi_expect(REG_ID, "ID", 1'b1, ID_VALUE, data);
        spi_expect(REG_STATUS, "STATUS", 1'b1, STATUS_RESET, data);
        spi_expect(REG_CTRL, "CTRL", 1'b1, 32'h0, data);
        spi_expect(REG_BIST_RESULT, "BIST_RESULT", 1'b1, 32'h0, data);
        spi_expect(REG_FOLD, "FOLD", 1'b1, 32'h0000_0F01, data);
        spi_expect(REG_VIEW, "VIEW", 1'b1, 32'h0000_3F00, data);
        spi_expect(REG_RO_LAST, "RO_LAST", 1'b1, 32'h0000_07FF, data);
        spi_expect(REG_CNT_PORT_DROP, "CNT_PORT_DROP", 1'b1, 32'(DROPPED_EVENTS), data);
      end
    join
    if (ro_clk_rises < 100) problem("ro_clk stopped", $sformatf("ro_clk rose %0d times since release", ro_clk_rises));

    // Wait for the automatic clear to end
    limit = $realtime + 100000.0;
    do begin
      spi_expect(REG_STATUS, "STATUS", 1'b0, 32'h0, data);
    end while ((data[3] === 1'b1 || $isunknown(data)) && $realtime < limit);
    if (data[3] === 1'b1 || $isunknown(data)) problem("clear stuck", $sformatf("STATUS 0x%08h after 100 us", data));
    else note($sformatf("automatic clear over, %0d core cycles since the start", core_cycles));
    spi_expect(REG_STATUS, "STATUS", 1'b1, STATUS_IDLE, data);

    // Open the port, pass a few events through the core and close it again
    port_may_open = 1'b1;
    spi_write(REG_CTRL, 32'h1);
    limit = $realtime + 2000.0;
    while (ev_afull !== 1'b0 && $realtime < limit) @(posedge ev_clk);
    if (ev_afull !== 1'b0) problem("port closed", "ev_afull stays high after RUN is set");
    else note("RUN set, ev_afull low");
    offer_events(SENT_EVENTS);
    spi_write(REG_CTRL, 32'h0);
    #(2000.0);
    port_may_open = 1'b0;
    spi_expect(REG_CNT_EVENTS, "CNT_EVENTS", 1'b1, 32'(SENT_EVENTS), data);
    spi_expect(REG_STATUS, "STATUS", 1'b1, STATUS_IDLE, data);
    spi_expect(REG_CNT_PORT_DROP, "CNT_PORT_DROP", 1'b1, 32'(DROPPED_EVENTS), data);

    // Report
    note($sformatf("%0d core cycles, %0d ro_clk edges after release", core_cycles, ro_clk_rises));
    if (problems == 0) begin
      $display("FOURSTATE PASS: ev_afull, ro_valid, ro_clk, ro_data, spi_miso and jtag_tdo never unknown from %0.1f ns",
               CHECK_FROM_NS);
      $display("FOURSTATE PASS: rst_n released at %0.1f ns, every reset synchronizer released by %0.1f ns",
               RELEASE_NS, synchronized_ns);
    end else begin
      $display("FOURSTATE FAIL: %0d problems of %0d kinds", problems, reported.size());
    end
    $finish;
  end

endmodule
