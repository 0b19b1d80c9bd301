// Ezhou-HIST top-level testbench

module ezhou_hist_tb;

  import ezhou_pkg::NUM_BANKS;

  // Geometry
  localparam int BINS_PER_BANK = 8192;
  localparam int CAPACITY = NUM_BANKS * BINS_PER_BANK;
  localparam int WORD_BINS = 4 * NUM_BANKS;

  // Register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_BIST_RESULT = 7'h03;
  localparam logic [6:0] REG_XTAL = 7'h04;
  localparam logic [6:0] REG_FOLD = 7'h05;
  localparam logic [6:0] REG_VIEW = 7'h06;
  localparam logic [6:0] REG_TOF = 7'h07;
  localparam logic [6:0] REG_RO_LAST = 7'h08;
  localparam logic [6:0] REG_CNT_EVENTS = 7'h10;
  localparam logic [6:0] REG_CNT_DROPPED = 7'h11;
  localparam logic [6:0] REG_CNT_UPDATES = 7'h12;
  localparam logic [6:0] REG_CNT_PORT_DROP = 7'h13;

  localparam logic [31:0] ID_VALUE = 32'h2E20_1001;

  // Control bits
  localparam logic [31:0] CTRL_RUN = 32'h01;
  localparam logic [31:0] CTRL_EV_RESET = 32'h02;
  localparam logic [31:0] CTRL_READOUT = 32'h04;
  localparam logic [31:0] CTRL_CLEAR = 32'h08;
  localparam logic [31:0] CTRL_BIST = 32'h10;

  // Status bits
  localparam int ST_PORT_OPEN = 0;
  localparam int ST_DRAINED = 1;
  localparam int ST_READOUT_BUSY = 2;
  localparam int ST_CLEAR_BUSY = 3;
  localparam int ST_BIST_BUSY = 4;
  localparam int ST_BIST_DONE = 5;
  localparam int ST_BIST_FAIL = 6;
  localparam int ST_FLUSH_DONE = 7;
  localparam int ST_REFUSED = 8;
  localparam int ST_OVERFLOW = 9;
  localparam int ST_PENDING = 10;
  localparam int ST_SATURATED = 11;

  // JTAG instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // MBIST data register, six flags, two zero bits and one fail flag a bank
  localparam int MBIST_BITS = 8 + NUM_BANKS;
  localparam int MB_REQ = 0;
  localparam int MB_ACK = 1;
  localparam int MB_BUSY = 2;
  localparam int MB_DONE = 3;
  localparam int MB_FAIL = 4;
  localparam int MB_REFUSED = 5;

  // March C- makes ten accesses a word in each of two data backgrounds, one a clk cycle
  localparam int MARCH_CYCLES = 2 * 10 * 2048;

  // Board timing
  localparam real EV_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real SPI_LOW_NS = 45.0;
  localparam real SPI_HIGH_NS = 55.0;
  localparam real SPI_LEAD_NS = 100.0;
  localparam real SPI_GAP_NS = 150.0;

  // Ports
  logic        clk;
  logic        rst_n;
  logic [26:0] ev_data;
  logic        ev_valid;
  logic        ev_clk;
  wire         ev_afull;
  wire  [15:0] ro_data;
  wire         ro_valid;
  logic        ro_ready;
  wire         ro_clk;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_trst_n;
  wire         jtag_tdo;
  logic        test_mode;

  ezhou_hist dut (
    .ev_data    (ev_data),
    .ev_valid   (ev_valid),
    .ev_clk     (ev_clk),
    .ev_afull   (ev_afull),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_ready   (ro_ready),
    .ro_clk     (ro_clk),
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .jtag_tck   (jtag_tck),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo   (jtag_tdo),
    .test_mode  (test_mode)
  );

  // Pull the tri-state lines up and let the bench drive them low for a moment. The simulator has no Z, so a
  // released line is found by seeing both values, which no driving output allows.
  logic miso_probe_low;
  logic tdo_probe_low;
  pullup (spi_miso);
  pullup (jtag_tdo);
  assign spi_miso = miso_probe_low ? 1'b0 : 1'bz;
  assign jtag_tdo = tdo_probe_low ? 1'b0 : 1'bz;

  // Run state
  string  test_name;
  real    clk_period_ns;
  real    ev_period_ns;
  bit     ev_clock_stopped;
  bit     ev_clock_locked;
  bit     core_clock_stopped;
  longint core_cycle;
  longint ev_edge;
  int     seed;
  bit     spi_busy;

  // Banks whose macro model holds a stuck cell or a transition fault, from the plusargs that the model reads too
  logic [31:0] faulty_banks;
  logic [31:0] transition_banks;

  // ---------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.3f us)", test_name, reason, $realtime / 1000.0);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  function automatic void figure(input string name, input real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  // Hold the core clock low while it is stopped, as for the event clock
  task automatic run_core_clock();
    forever begin
      #(clk_period_ns / 2.0);
      if (clk || !core_clock_stopped) clk = ~clk;
    end
  endtask

  // Hold the event clock low while it is stopped, to model a board that gates it
  task automatic run_event_clock();
    forever begin
      #(ev_period_ns / 2.0);
      if (!ev_clock_locked && (ev_clk || !ev_clock_stopped)) ev_clk = ~ev_clk;
    end
  endtask

  // Derive the event clock from the core clock while locked, at half its rate and 2 ns after its edges
  // A stopped event clock then rises in the core cycle in which it is released, and repeated steps of a case see the
  // same phase between the two clocks.
  always @(posedge clk) begin
    if (ev_clock_locked) begin
      #(2.0);
      if (ev_clk || !ev_clock_stopped) ev_clk = ~ev_clk;
    end
  end

  // Event clock against the core
  // A sender that must outrun the core runs at 0.9 of the core's time per update, one cycle across banks or two
  // into one bank, so that it keeps the same lead at any core period. The tail case runs its event clock at 1.8
  // core cycles, so that the last tail event and the end of the tail reach the core equally far apart at any core
  // period.
  localparam real EV_FAST_RATIO = 0.9;
  localparam int SPREAD_CYCLES_PER_UPDATE = 1;
  localparam int BANK_CYCLES_PER_UPDATE = 2;
  localparam real TAIL_EV_CYCLES = 1.8;

  function automatic void outrun_core(input int cycles_per_update);
    ev_period_ns = EV_FAST_RATIO * real'(cycles_per_update) * clk_period_ns;
  endfunction

  // Switch the event clock between its own oscillator and the core clock, through a low phase of 30 ns
  task automatic lock_event_clock(input bit locked);
    wait (ev_clk === 1'b0);
    ev_clock_stopped = 1'b1;
    #(30.0);
    ev_clock_locked = locked;
    ev_clock_stopped = 1'b0;
  endtask

  task automatic run_jtag_clock();
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      jtag_tck = ~jtag_tck;
    end
  endtask

  always @(posedge clk) core_cycle = core_cycle + 1;

  // ---------------------------------------------------------------------
  // Reference model of the addresser and the histogram

  int      cfg_xtal_rot;
  int      cfg_ring_flip;
  int      cfg_span_half;
  int      cfg_max_ring_diff;
  int      cfg_view_lo;
  int      cfg_view_hi;
  int      cfg_tof_min;
  int      cfg_tof_max;
  int      cfg_ro_last;
  shortint model_banks[NUM_BANKS][BINS_PER_BANK];
  longint  model_events;
  longint  model_dropped;
  longint  model_updates;

  function automatic logic [26:0] make_event(input int prompt, input int tof, input int ring_a,
                                             input int trans_a, input int ring_b, input int trans_b);
    logic [26:0] word;
    word[26] = prompt[0];
    word[25:22] = tof[3:0];
    word[21:18] = ring_b[3:0];
    word[17:11] = trans_b[6:0];
    word[10:7] = ring_a[3:0];
    word[6:0] = trans_a[6:0];
    return word;
  endfunction

  function automatic int plane_of(input int ring_low, input int ring_high);
    int span;
    int delta;
    int sigma;
    int magnitude;
    int segment;
    int z;
    int planes;
    int base;
    span = 2 * cfg_span_half + 1;
    delta = ring_high - ring_low;
    sigma = ring_low + ring_high;
    magnitude = (delta < 0) ? -delta : delta;
    segment = (magnitude + cfg_span_half) / span;
    if (segment == 0) return sigma;
    z = sigma - (segment * span - cfg_span_half);
    planes = 31 - 2 * (segment * span - cfg_span_half);
    base = 31 + 2 * (segment - 1) * (31 + 2 * cfg_span_half) - 2 * span * segment * (segment - 1);
    if (delta > 0) return base + z;
    return base + planes + z;
  endfunction

  // Return the bin of an event, or -1 when the addresser drops it
  function automatic int map_event(input logic [26:0] word);
    int tof;
    int trans_a;
    int trans_b;
    int ring_a;
    int ring_b;
    int low;
    int high;
    int ring_low;
    int ring_high;
    int total;
    int view;
    int radial;
    int magnitude;
    int plane;
    int bin;

    // Remap crystals
    tof = int'(word[25:22]);
    trans_a = (int'(word[6:0]) + cfg_xtal_rot) % 128;
    trans_b = (int'(word[17:11]) + cfg_xtal_rot) % 128;
    ring_a = int'(word[10:7]);
    ring_b = int'(word[21:18]);
    if (cfg_ring_flip != 0) begin
      ring_a = 15 - ring_a;
      ring_b = 15 - ring_b;
    end

    // Apply the TOF window and reject a pair on one index
    if (tof < cfg_tof_min || tof > cfg_tof_max) return -1;
    if (trans_a == trans_b) return -1;

    // Order by transaxial index
    if (trans_a < trans_b) begin
      low = trans_a;
      ring_low = ring_a;
      high = trans_b;
      ring_high = ring_b;
    end else begin
      low = trans_b;
      ring_low = ring_b;
      high = trans_a;
      ring_high = ring_a;
    end

    // Form view and radial bin
    total = low + high;
    view = ((total + 64) % 128) >> 1;
    if (total >= 64 && total < 192) radial = (high - low) - 64;
    else radial = 64 - (high - low);
    radial = radial + 63;

    // Fold the ring pair
    magnitude = ring_high - ring_low;
    if (magnitude < 0) magnitude = -magnitude;
    if (magnitude > cfg_max_ring_diff) return -1;
    plane = plane_of(ring_low, ring_high);

    // Apply the view window and the capacity
    if (view < cfg_view_lo || view > cfg_view_hi) return -1;
    bin = (plane * (cfg_view_hi - cfg_view_lo + 1) + view - cfg_view_lo) * 128 + radial;
    if (bin >= CAPACITY) return -1;
    return bin;
  endfunction

  function automatic void model_add(input logic [26:0] word);
    int bin;
    int value;
    bin = map_event(word);
    model_events = model_events + 1;
    if (bin < 0) begin
      model_dropped = model_dropped + 1;
      return;
    end
    value = int'(model_banks[bin % NUM_BANKS][bin / NUM_BANKS]) + (word[26] ? 1 : -1);
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    model_banks[bin % NUM_BANKS][bin / NUM_BANKS] = shortint'(value);
    model_updates = model_updates + 1;
  endfunction

  function automatic void model_start_frame();
    model_events = 0;
    model_dropped = 0;
    model_updates = 0;
  endfunction

  function automatic void model_clear();
    foreach (model_banks[bank, index]) model_banks[bank][index] = 0;
  endfunction

  // Read one counter of the model by bin
  function automatic shortint model_count(input int bin);
    return model_banks[bin % NUM_BANKS][bin / NUM_BANKS];
  endfunction

  // List the model's counters in port order for words 0 to ro_last, and clear those words when sweep is set
  function automatic void model_readout(input int ro_last, input bit sweep, output shortint values[$]);
    values.delete();
    for (int address = 0; address <= ro_last; address++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          values.push_back(model_banks[bank][address * 4 + lane]);
          if (sweep) model_banks[bank][address * 4 + lane] = 0;
        end
      end
    end
  endfunction

  function automatic int readout_length(input int ro_last);
    return (ro_last + 1) * WORD_BINS;
  endfunction

  function automatic int ro_last_for(input int bin_limit);
    return (bin_limit + WORD_BINS - 1) / WORD_BINS - 1;
  endfunction

  // Draw a random event that maps into [bin_min, bin_limit), and into one bank when bank >= 0
  function automatic logic [26:0] draw_event(input int bin_min, input int bin_limit, input int bank,
                                             input int ring_base, input int ring_span, input int prompt_percent);
    logic [26:0] word;
    int bin;
    for (int tries = 0; tries < 200000; tries++) begin
      word = make_event(($urandom_range(99) < prompt_percent) ? 1 : 0,
                        $urandom_range(cfg_tof_max, cfg_tof_min),
                        ring_base + $urandom_range(ring_span - 1), $urandom_range(127),
                        ring_base + $urandom_range(ring_span - 1), $urandom_range(127));
      bin = map_event(word);
      if (bin >= bin_min && bin < bin_limit && (bank < 0 || bin % NUM_BANKS == bank)) return word;
    end
    fail("no event found for the requested bins");
    return '0;
  endfunction

  // Build an event on a view and radial bin from both crystals' raw rings, and give 0 when no pair exists
  function automatic bit lor_event(input int view, input int radial, input int ring_raw, input int prompt, input int tof,
                                   output logic [26:0] word);
    int total;
    int difference;
    int low;
    int high;
    word = '0;
    for (int wrap = 0; wrap < 2; wrap++) begin
      for (int odd = 0; odd < 2; odd++) begin
        total = (2 * view + 64 + odd) % 128 + 128 * wrap;
        if (total >= 64 && total < 192) difference = radial + 1;
        else difference = 127 - radial;
        if (total < 1 || total > 253 || difference < 1 || difference > 127 || (total + difference) % 2 != 0) continue;
        low = (total - difference) / 2;
        high = (total + difference) / 2;
        if (low < 0 || high > 127) continue;

        // Undo the rotation and put either crystal first
        low = (low - cfg_xtal_rot + 128) % 128;
        high = (high - cfg_xtal_rot + 128) % 128;
        if ($urandom_range(1) == 0) word = make_event(prompt, tof, ring_raw, low, ring_raw, high);
        else word = make_event(prompt, tof, ring_raw, high, ring_raw, low);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Find an event that maps to one bin in plane 0, with both raw rings at ring_raw
  function automatic logic [26:0] event_for_bin(input int target, input int prompt, input int ring_raw);
    logic [26:0] word;
    int views;
    views = cfg_view_hi - cfg_view_lo + 1;
    if (target < 128 * views && lor_event(cfg_view_lo + target / 128, target % 128, ring_raw, prompt, cfg_tof_min, word)
        && map_event(word) == target)
      return word;
    fail($sformatf("no event maps to bin %0d", target));
    return '0;
  endfunction

  // Draw an event of the single-view configuration in one bank (or any, when bank < 0), from word first_word on
  function automatic logic [26:0] single_view_event(input int bank, input int first_word, input int prompt_percent);
    logic [26:0] word;
    int radial;
    for (int tries = 0; tries < 10000; tries++) begin
      radial = $urandom_range(126);
      if (bank >= 0) radial = radial - radial % NUM_BANKS + bank;
      if (radial > 126 || radial / WORD_BINS < first_word) continue;
      if (lor_event(cfg_view_lo, radial, 15, ($urandom_range(99) < prompt_percent) ? 1 : 0, cfg_tof_min, word)
          && map_event(word) == radial)
        return word;
    end
    fail("no event found in the single-view configuration");
    return '0;
  endfunction

  // ---------------------------------------------------------------------
  // Event sender on the board side of the event port

  typedef struct {
    logic [26:0] word;
    longint      edge_index;
  } sent_t;

  logic [26:0] send_queue[$];
  sent_t       sent_log[$];
  bit          send_enable;
  bit          send_ignore_afull;
  longint      send_stop_edge;
  longint      send_start_edge;
  bit          send_window;
  logic [4:0]  afull_history;
  longint      sent_total;
  longint      demand_edges;
  longint      demand_afull_edges;
  longint      afull_fall_edge;
  bit          tail_armed;
  longint      tail_edge;
  bit          open_armed;
  longint      open_edge;
  int          open_stop_offset;
  int          tail_start_offset;
  int          tail_stop_offset;
  int          tail_clock_stop_offset;
  longint      rise_sent[$];
  longint      rise_cycle[$];
  longint      rise_edge[$];

  always @(posedge ev_clk) ev_edge = ev_edge + 1;

  // Send at edge j+1 only if ev_afull was low at one of the edges j-4 .. j, which is the sender's 4-cycle tail
  always @(negedge ev_clk) begin
    afull_history = {afull_history[3:0], ev_afull};

    // Record the edges of ev_afull
    if (afull_history[1:0] == 2'b01) begin
      rise_sent.push_back(sent_total);
      rise_cycle.push_back(core_cycle);
      rise_edge.push_back(ev_edge);
      if (tail_armed && tail_edge < 0) begin
        tail_edge = ev_edge;
        if (tail_start_offset >= 0) send_start_edge = ev_edge + tail_start_offset;
        if (tail_stop_offset >= 0) send_stop_edge = ev_edge + tail_stop_offset;
      end
    end
    if (afull_history[1:0] == 2'b10) begin
      afull_fall_edge = ev_edge;
      if (open_armed && open_edge < 0) begin
        open_edge = ev_edge;
        if (open_stop_offset >= 0) send_stop_edge = ev_edge + open_stop_offset;
      end
    end
    if (tail_edge >= 0 && tail_clock_stop_offset >= 0 && ev_edge == tail_edge + tail_clock_stop_offset)
      ev_clock_stopped = 1'b1;

    // Offer the next event
    send_window = ev_edge + 1 >= send_start_edge && ev_edge + 1 <= send_stop_edge;
    if (send_enable && send_queue.size() != 0 && send_window) begin
      demand_edges = demand_edges + 1;
      if (afull_history[0]) demand_afull_edges = demand_afull_edges + 1;
      if (send_ignore_afull || afull_history != 5'b11111) begin
        ev_data = send_queue.pop_front();
        ev_valid = 1'b1;
        sent_log.push_back('{ev_data, ev_edge + 1});
        sent_total = sent_total + 1;
      end else begin
        ev_valid = 1'b0;
        ev_data = 27'($urandom);
      end
    end else begin
      ev_valid = 1'b0;
      ev_data = 27'($urandom);
    end
  end

  function automatic void sender_reset_log();
    sent_log.delete();
    rise_sent.delete();
    rise_cycle.delete();
    rise_edge.delete();
    sent_total = 0;
    demand_edges = 0;
    demand_afull_edges = 0;
    tail_armed = 1'b0;
    tail_edge = -1;
    tail_start_offset = -1;
    tail_stop_offset = -1;
    tail_clock_stop_offset = -1;
    open_armed = 1'b0;
    open_edge = -1;
    open_stop_offset = -1;
    send_start_edge = 0;
    send_stop_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    send_ignore_afull = 1'b0;
  endfunction

  task automatic wait_ev_edges(input int count);
    repeat (count) @(posedge ev_clk);
    @(negedge ev_clk);
    #(1.0);
  endtask

  // Wait until the sender has offered everything it holds
  task automatic wait_sender_empty(input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (send_queue.size() != 0) begin
      if ($realtime > limit) fail($sformatf("sender still holds %0d events", send_queue.size()));
      wait_ev_edges(16);
    end
    wait_ev_edges(2);
  endtask

  task automatic wait_port_open(input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (ev_afull !== 1'b0) begin
      if ($realtime > limit) fail("ev_afull stays high, the event port does not open");
      @(posedge ev_clk);
    end
  endtask

  // ---------------------------------------------------------------------
  // Readout receiver on the board side, sampling on rising ro_clk

  logic [15:0] ro_received[$];
  int          ro_stall_percent;
  bit          ro_check_enable;
  logic        ro_valid_before;
  logic [15:0] ro_data_before;
  logic        ro_ready_before;
  bit          ro_hold;
  logic [15:0] ro_hold_data;
  int          ro_stall_at;
  bit          ro_idle_expected;

  // Let ro_valid and ro_data change only while ro_clk is high, that is after its rising edge
  task automatic watch_readout_port();
    forever begin
      @(ro_valid or ro_data);
      if (ro_check_enable && rst_n === 1'b1 && ro_clk !== 1'b1)
        fail("ro_valid or ro_data changed while ro_clk is low");
    end
  endtask

  // Sample in the low phase, where the values have settled after the last rising edge
  always @(negedge ro_clk) begin
    if (ro_check_enable && rst_n === 1'b1 && ro_hold && (ro_valid !== 1'b1 || ro_data !== ro_hold_data))
      fail("ro_valid fell or ro_data changed while ro_ready stalled the transfer");
    if (ro_idle_expected && ro_valid !== 1'b0) fail("ro_valid is high before any readout has started");
    ro_ready = $urandom_range(99) >= ro_stall_percent;
    if (ro_stall_at >= 0 && ro_received.size() >= ro_stall_at) ro_ready = 1'b0;
    ro_valid_before = ro_valid;
    ro_data_before = ro_data;
    ro_ready_before = ro_ready;
  end

  // Take a transfer at the rising edge
  always @(posedge ro_clk) begin
    if (ro_check_enable && rst_n === 1'b1) begin
      if (ro_valid_before === 1'b1 && ro_ready_before === 1'b1) ro_received.push_back(ro_data_before);
      ro_hold = ro_valid_before === 1'b1 && ro_ready_before !== 1'b1;
      ro_hold_data = ro_data_before;
    end else begin
      ro_hold = 1'b0;
      ro_valid_before = 1'b0;
    end
  end

  // Forget the sampled values when rst_n falls, because ro_clk may stop low without a last falling edge
  always @(negedge rst_n) begin
    ro_hold = 1'b0;
    ro_valid_before = 1'b0;
    ro_ready_before = 1'b0;
  end

  // Wait for the counter that ro_ready holds back, then check that the port keeps it for hold_cycles
  // The interface bounds no gap between transfers, so the wait follows ro_valid, read in the low phase of ro_clk,
  // and its limit only stops a hang.
  task automatic wait_port_holds(input string what, input int hold_cycles);
    localparam int OFFER_LIMIT = 64;
    int cycles;
    cycles = 0;
    @(negedge ro_clk);
    while (ro_valid !== 1'b1) begin
      if (cycles == OFFER_LIMIT)
        fail($sformatf("ro_valid stays low for %0d ro_clk cycles before the %s", OFFER_LIMIT, what));
      @(negedge ro_clk);
      cycles++;
    end
    repeat (hold_cycles) @(posedge ro_clk);
    if (ro_valid !== 1'b1 || ro_ready !== 1'b0) fail($sformatf("the port does not hold the %s", what));
  endtask

  // ---------------------------------------------------------------------
  // SPI master, mode 0, 10 MHz with 45% low time

  task automatic probe_miso_released(input string where);
    miso_probe_low = 1'b1;
    #(0.5);
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso driven high %s", where));
    miso_probe_low = 1'b0;
    #(0.5);
    if (spi_miso !== 1'b1) fail($sformatf("spi_miso driven low %s", where));
  endtask

  // Serve every SPI frame from one process, so that the frame's code is built once
  logic [39:0] spi_request_frame;
  int          spi_request_bits;
  logic [31:0] spi_response;
  bit          spi_request_valid;
  bit          spi_in_reset;

  task automatic spi_frame(input logic [39:0] frame, input int bits, output logic [31:0] read_data);
    spi_request_frame = frame;
    spi_request_bits = bits;
    spi_request_valid = 1'b1;
    wait (!spi_request_valid);
    read_data = spi_response;
  endtask

  initial begin
    #(1.0);
    forever spi_serve();
  end

  task automatic spi_serve();
    logic miso_bit;
    wait (spi_request_valid);
    spi_busy = 1'b1;
    spi_response = '0;
    spi_cs_n = 1'b0;
    spi_mosi = spi_request_frame[39];
    #(SPI_LEAD_NS);
    for (int i = 0; i < spi_request_bits; i++) begin
      spi_sclk = 1'b1;
      miso_bit = spi_miso;
      if (i < 8 && miso_bit !== 1'b0 && !spi_in_reset)
        fail($sformatf("spi_miso is %b at rising edge %0d, before the read data", miso_bit, i + 1));
      if (i >= 8 && i < 40) spi_response[39 - i] = miso_bit;
      if (spi_in_reset && i == 20) probe_miso_released("during rst_n with spi_cs_n low");
      #(SPI_HIGH_NS);
      spi_sclk = 1'b0;
      spi_mosi = (i < 39) ? spi_request_frame[38 - i] : 1'($urandom);
      #(SPI_LOW_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);

    // Wait for the core to see spi_cs_n high when the board holds its clock
    if (core_clock_stopped) begin
      wait (!core_clock_stopped);
      repeat (3) @(posedge clk);
    end
    probe_miso_released("while spi_cs_n is high");
    spi_busy = 1'b0;
    spi_request_valid = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_frame({1'b1, address, data}, 40, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b0, address, 32'h0}, 40, data);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    spi_read(REG_STATUS, status);
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                             input string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      if ($realtime > limit) fail($sformatf("%s: STATUS stays 0x%08h", what, status));
    end
  endtask

  task automatic wait_idle(input real timeout_us);
    wait_status(32'h0000_041E, 32'h0000_0002, timeout_us, "waiting for the core to be idle");
  endtask

  // Background check that MISO is released while the bus is idle
  task automatic watch_miso();
    forever begin
      #(997.0);
      if (!spi_busy && spi_cs_n) probe_miso_released("while spi_cs_n is high");
    end
  endtask

  // ---------------------------------------------------------------------
  // JTAG master

  // Let jtag_tdo change only while jtag_tck is low
  task automatic watch_tdo();
    forever begin
      @(jtag_tdo);
      if (jtag_trst_n === 1'b1 && jtag_tck === 1'b1 && ro_check_enable)
        fail("jtag_tdo changed while jtag_tck is high");
    end
  endtask

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic probe_tdo_released();
    @(negedge jtag_tck);
    #(5.0);
    tdo_probe_low = 1'b1;
    #(0.5);
    if (jtag_tdo !== 1'b0) fail("jtag_tdo driven high outside Shift-DR and Shift-IR");
    tdo_probe_low = 1'b0;
    #(0.5);
    if (jtag_tdo !== 1'b1) fail("jtag_tdo driven low outside Shift-DR and Shift-IR");
  endtask

  task automatic tap_reset();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Shift the instruction register from Run-Test/Idle back to Run-Test/Idle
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
    probe_tdo_released();
  endtask

  // Times of the last Capture-DR and Update-DR edges
  realtime dr_capture_time;
  realtime dr_update_time;

  // Shift a data register of up to 32 bits from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    dr_capture_time = $realtime;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    dr_update_time = $realtime;
    probe_tdo_released();
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("Capture-IR shifts out %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_read_idcode(input string what);
    logic [31:0] value;
    tap_shift_dr(32'h0, 32, value);
    if (value !== ID_VALUE) fail($sformatf("%s: IDCODE scan reads 0x%08h, expected 0x%08h", what, value, ID_VALUE));
  endtask

  task automatic tap_mbist(input logic start, output logic [MBIST_BITS-1:0] captured);
    logic [31:0] value;
    tap_shift_dr({31'h0, start}, MBIST_BITS, value);
    captured = value[MBIST_BITS-1:0];
    check_mbist_capture(captured);
  endtask

  function automatic void check_mbist_capture(input logic [MBIST_BITS-1:0] captured);
    if (captured[7:6] != 2'b00) fail($sformatf("MBIST reads 0x%0h, bits 7:6 are not zero", captured));
    if (captured[MB_DONE] && captured[MB_REFUSED])
      fail($sformatf("MBIST reads 0x%0h, BIST_DONE and REFUSED both set", captured));
    if (captured[MB_REQ] != captured[MB_ACK] && (captured[MB_DONE] || captured[MB_REFUSED]))
      fail($sformatf("MBIST reads 0x%0h, BIST_DONE or REFUSED set while REQ differs from ACK", captured));
  endfunction

  // Start BIST and poll without passing Run-Test/Idle: from the start scan's Update-DR the TAP goes straight to
  // Select-DR-Scan and Capture-DR
  task automatic tap_mbist_start_poll(output logic [MBIST_BITS-1:0] start_captured,
                                      output logic [MBIST_BITS-1:0] poll_captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < MBIST_BITS; i++) begin
      tap_step(i == MBIST_BITS - 1, i == 0, tdo);
      start_captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);

    // Leave Update-DR for Select-DR-Scan, then capture
    tap_step(1'b1, 1'b0, tdo);
    dr_update_time = $realtime;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    dr_capture_time = $realtime;
    for (int i = 0; i < MBIST_BITS; i++) begin
      tap_step(i == MBIST_BITS - 1, 1'b0, tdo);
      poll_captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    probe_tdo_released();
    if (start_captured[7:6] != 2'b00 || poll_captured[7:6] != 2'b00)
      fail($sformatf("MBIST reads 0x%0h and 0x%0h, bits 7:6 are not zero", start_captured, poll_captured));
  endtask

  // Poll the MBIST register as the host does after a start, until BIST_DONE or REFUSED is 1, with a STATUS read
  // between polls. The run that the start asked for can begin no earlier than run_from, and no poll may show
  // BIST_DONE before it can have ended. busy_seen tells whether a poll or a STATUS read showed BIST_BUSY.
  task automatic tap_poll_answer(input string what, input bit refusal_expected, input realtime run_from,
                                 input real timeout_us, output logic [MBIST_BITS-1:0] captured, output bit busy_seen);
    logic [31:0] status;
    realtime limit;
    int polls;
    limit = $realtime + timeout_us * 1000.0;
    busy_seen = 1'b0;
    polls = 0;
    forever begin
      tap_mbist(1'b0, captured);
      polls++;
      if (captured[MB_BUSY]) busy_seen = 1'b1;
      if (captured[MB_DONE] && refusal_expected)
        fail($sformatf("%s: poll %0d reads 0x%0h, BIST_DONE of an earlier run after a refused start", what, polls,
                       captured));
      if (captured[MB_DONE] && dr_capture_time < run_from + real'(MARCH_CYCLES) * clk_period_ns)
        fail($sformatf("%s: poll %0d reads 0x%0h, BIST_DONE %0.0f clk cycles after the run could start, March C- %0d",
                       what, polls, captured, (dr_capture_time - run_from) / clk_period_ns, MARCH_CYCLES));
      if (captured[MB_REFUSED] && !refusal_expected)
        fail($sformatf("%s: poll %0d reads 0x%0h, the start was refused", what, polls, captured));
      if (captured[MB_DONE] || captured[MB_REFUSED]) break;
      if ($realtime > limit) fail($sformatf("%s: no answer after %0d polls, MBIST reads 0x%0h", what, polls, captured));
      read_status(status);
      if (status[ST_BIST_BUSY]) busy_seen = 1'b1;
    end
    note($sformatf("%s: poll %0d reads 0x%0h", what, polls, captured));
  endtask

  // Assert rst_n 1 ns after the Update-DR edge that flips the BIST request
  task automatic tap_mbist_cut_by_reset();
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < MBIST_BITS; i++) tap_step(i == MBIST_BITS - 1, i == 0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    @(negedge jtag_tck);
    #(1.0);
    rst_n = 1'b0;
    jtag_tms = 1'b0;
    @(posedge jtag_tck);
  endtask

  // Poll until the run that a start asked for is over, and check its result
  task automatic tap_wait_bist(input string what, input realtime start_time, input real timeout_us,
                               output logic [31:0] status);
    logic [MBIST_BITS-1:0] captured;
    bit busy_seen;
    tap_poll_answer(what, 1'b0, start_time, timeout_us, captured, busy_seen);
    if (!busy_seen) fail($sformatf("%s: BIST_DONE read without BIST_BUSY seen since the start", what));
    if (captured[MB_BUSY] || captured[MB_FAIL] != (faulty_banks != 0) ||
        captured[MBIST_BITS-1:8] != faulty_banks[NUM_BANKS-1:0])
      fail($sformatf("%s: MBIST reads 0x%0h after BIST, expected failing banks 0x%0h", what, captured, faulty_banks));
    read_status(status);
    if (!status[ST_BIST_DONE] || status[ST_BIST_BUSY] || status[ST_BIST_FAIL] != (faulty_banks != 0))
      fail($sformatf("%s: STATUS 0x%08h after the TAP read BIST_DONE", what, status));
  endtask

  // ---------------------------------------------------------------------
  // Common steps

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Hold the resets high for a few cycles of every clock before asserting them, so that the falling edge
  // reaches every asynchronous reset through its synchronizer whatever state the simulation starts in
  task automatic power_on_reset();
    #(250.0);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    release_reset();
    repeat (8) @(posedge clk);
    ro_check_enable = 1'b1;
  endtask

  // Power up in test mode with the clocks stopped. The reset synchronizers are bypassed, so rst_n alone has to
  // bring the chip to its reset state, whatever state its flip-flops power up in.
  task automatic test_mode_power_up();
    #(100.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(100.0);
    core_clock_stopped = 1'b0;
    ev_clock_stopped = 1'b0;
    note("rst_n pulsed in test mode with the clocks stopped");

    // Read the reset values in test mode with scan enable low, before and after the automatic clear
    spi_expect(REG_ID, ID_VALUE, "first access in test mode");
    spi_expect(REG_CNT_EVENTS, 32'h0, "test mode reset");
    spi_expect(REG_CNT_DROPPED, 32'h0, "test mode reset");
    spi_expect(REG_CNT_UPDATES, 32'h0, "test mode reset");
    wait_idle(200.0);
    spi_expect(REG_STATUS, 32'h0000_0002, "test mode, after the automatic clear");
    spi_expect(REG_CNT_EVENTS, 32'h0, "test mode, after the automatic clear");
    spi_expect(REG_CNT_DROPPED, 32'h0, "test mode, after the automatic clear");
    spi_expect(REG_CNT_UPDATES, 32'h0, "test mode, after the automatic clear");
    note("registers read their reset values in test mode");

    // Leave test mode with the clocks stopped
    core_clock_stopped = 1'b1;
    ev_clock_stopped = 1'b1;
    #(100.0);
    test_mode = 1'b0;
    #(100.0);
    core_clock_stopped = 1'b0;
    ev_clock_stopped = 1'b0;
  endtask

  task automatic configure(input int xtal_rot, input int ring_flip, input int span_half, input int max_ring_diff,
                           input int view_lo, input int view_hi, input int tof_min, input int tof_max,
                           input int ro_last);
    logic [31:0] xtal;
    logic [31:0] fold;
    logic [31:0] view;
    logic [31:0] tof;
    cfg_xtal_rot = xtal_rot;
    cfg_ring_flip = ring_flip;
    cfg_span_half = span_half;
    cfg_max_ring_diff = max_ring_diff;
    cfg_view_lo = view_lo;
    cfg_view_hi = view_hi;
    cfg_tof_min = tof_min;
    cfg_tof_max = tof_max;
    cfg_ro_last = ro_last;
    xtal = (xtal_rot & 32'h7F) | (ring_flip & 32'h1) << 8;
    fold = (span_half & 32'h7) | (max_ring_diff & 32'hF) << 8;
    view = (view_lo & 32'h3F) | (view_hi & 32'h3F) << 8;
    tof = (tof_min & 32'hF) | (tof_max & 32'hF) << 8;
    spi_write(REG_XTAL, xtal);
    spi_write(REG_FOLD, fold);
    spi_write(REG_VIEW, view);
    spi_write(REG_TOF, tof);
    spi_write(REG_RO_LAST, ro_last);
    spi_expect(REG_XTAL, xtal, "configuration");
  endtask

  task automatic set_ro_last(input int ro_last);
    cfg_ro_last = ro_last;
    spi_write(REG_RO_LAST, ro_last);
    spi_expect(REG_RO_LAST, ro_last, "RO_LAST");
  endtask

  // Spread configuration: views 20 to 23, rings 0 and 1 in segment 0, so bins stay below 1536
  localparam int SPREAD_BINS = 3 * 4 * 128;

  task automatic configure_spread();
    configure(5, 0, 1, 1, 20, 23, 0, 15, ro_last_for(SPREAD_BINS));
  endtask

  function automatic logic [26:0] spread_event();
    return draw_event(0, SPREAD_BINS, -1, 0, 2, 75);
  endfunction

  // Single-view configuration: flipped ring 15 folds to plane 0, so the bin is the radial index
  localparam int SINGLE_BINS = 128;

  task automatic configure_single_view();
    configure(17, 1, 0, 0, 40, 40, 7, 7, ro_last_for(SINGLE_BINS));
  endtask

  task automatic start_frame();
    model_start_frame();
    spi_write(REG_CTRL, CTRL_RUN);
    wait_port_open(200.0);
  endtask

  // Apply every logged event with an edge at or before last_edge to the model, return the count
  function automatic int log_to_model(input longint last_edge);
    int count;
    count = 0;
    foreach (sent_log[i]) begin
      if (sent_log[i].edge_index <= last_edge) begin
        model_add(sent_log[i].word);
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_counters(input string what);
    logic [31:0] value;
    spi_read(REG_CNT_EVENTS, value);
    if (value != 32'(model_events)) fail($sformatf("%s: CNT_EVENTS is %0d, expected %0d", what, value, model_events));
    spi_read(REG_CNT_DROPPED, value);
    if (value != 32'(model_dropped))
      fail($sformatf("%s: CNT_DROPPED is %0d, expected %0d", what, value, model_dropped));
    spi_read(REG_CNT_UPDATES, value);
    if (value != 32'(model_updates))
      fail($sformatf("%s: CNT_UPDATES is %0d, expected %0d", what, value, model_updates));
    note($sformatf("%s: counters match, %0d events, %0d dropped, %0d updates", what, model_events, model_dropped,
                   model_updates));
  endtask

  task automatic check_status_clean(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[ST_REFUSED]) fail($sformatf("%s: STATUS.REFUSED is set", what));
    if (status[ST_OVERFLOW]) fail($sformatf("%s: STATUS.OVERFLOW is set", what));
  endtask

  // Wait for a readout that has been requested, and compare it with the model
  task automatic collect_readout(input string what, input real timeout_us);
    int length;
    shortint expected[$];
    realtime limit;
    logic [31:0] status;
    length = readout_length(cfg_ro_last);
    limit = $realtime + timeout_us * 1000.0;
    while (ro_received.size() < length) begin
      if ($realtime > limit)
        fail($sformatf("%s: readout delivers %0d of %0d counters", what, ro_received.size(), length));
      #(1000.0);
    end

    // Compare in port order and clear the swept words
    model_readout(cfg_ro_last, 1'b1, expected);
    foreach (expected[n]) begin
      if (ro_received[n] !== expected[n])
        fail($sformatf("%s: counter %0d (word %0d, lane %0d, bank %0d) is %0d, expected %0d", what, n, n / WORD_BINS,
                       (n / NUM_BANKS) % 4, n % NUM_BANKS, $signed(ro_received[n]), expected[n]));
    end

    // Check that the sweep ends cleanly
    #(2000.0);
    if (ro_received.size() != length)
      fail($sformatf("%s: readout delivers %0d counters, expected %0d", what, ro_received.size(), length));
    if (ro_valid !== 1'b0) fail($sformatf("%s: ro_valid stays high after the last counter", what));
    read_status(status);
    if (status[ST_READOUT_BUSY] || status[ST_PENDING])
      fail($sformatf("%s: STATUS is 0x%08h after the readout", what, status));
    ro_received.delete();
    ro_stall_percent = 0;
    note($sformatf("%s: %0d counters read out and match", what, length));
  endtask

  task automatic readout(input string what, input int stall_percent, input logic [31:0] ctrl_extra);
    ro_received.delete();
    ro_stall_percent = stall_percent;
    spi_write(REG_CTRL, CTRL_READOUT | ctrl_extra);
    collect_readout(what, 1000.0);
  endtask

  // Count the nonzero bins of the model, for progress lines
  function automatic int model_nonzero(input int bin_limit);
    int count;
    count = 0;
    for (int bin = 0; bin < bin_limit; bin++) if (model_count(bin) != 0) count++;
    return count;
  endfunction

  // Take a throughput figure between the first and last rising edges of ev_afull after skip
  function automatic void rise_window(input int skip, output longint events, output longint cycles);
    int last;
    last = rise_sent.size() - 1;
    if (last - skip < 2) begin
      fail($sformatf("ev_afull rose only %0d times, no steady window", rise_sent.size()));
      return;
    end
    events = rise_sent[last] - rise_sent[skip];
    cycles = rise_cycle[last] - rise_cycle[skip];
  endfunction

  // ---------------------------------------------------------------------
  // Run: workload

  task automatic test_workload();
    localparam int EVENTS = 16000;
    longint start_sent;
    longint start_demand;
    longint start_afull;
    real rate;
    configure_spread();
    start_frame();
    note("port open, sending random events over all banks");
    for (int i = 0; i < EVENTS; i++) send_queue.push_back(spread_event());
    sender_reset_log();
    send_enable = 1'b1;

    // Measure from the steady state to the last event
    wait (sent_total >= 256);
    start_sent = sent_total;
    start_demand = demand_edges;
    start_afull = demand_afull_edges;
    wait_sender_empty(2000.0);
    if (demand_afull_edges != start_afull)
      note($sformatf("ev_afull was high in %0d cycles of the window", demand_afull_edges - start_afull));
    rate = 50.0 * real'(sent_total - start_sent) / real'(demand_edges - start_demand);
    note($sformatf("%0d events accepted in %0d event-clock cycles", sent_total - start_sent,
                   demand_edges - start_demand));
    figure("event_rate_mevents", rate);

    // Close the frame and read it out
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    readout("workload readout", 0, 0);
    if (model_dropped != 0) fail("the workload drew an event that the model drops");
    check_counters("workload");
    check_status_clean("workload");
  endtask

  // ---------------------------------------------------------------------
  // Run: core_rate

  // Hold the core clock so that nothing leaves the FIFO, and count the entries written when ev_afull rises
  task automatic check_afull_level();
    localparam int AFULL_LEVEL = 8;
    localparam int FIFO_DEPTH = 16;
    int written;
    sender_reset_log();
    wait_ev_edges(2);
    core_clock_stopped = 1'b1;
    wait_ev_edges(4);
    note("core clock stopped with the port open");

    // Fill the FIFO to one entry below the level, which keeps ev_afull low
    for (int i = 0; i < AFULL_LEVEL - 1; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_sender_empty(10.0);
    wait_ev_edges(8);
    if (ev_afull !== 1'b0 || rise_edge.size() != 0)
      fail($sformatf("ev_afull rose with %0d entries in the FIFO", sent_log.size()));

    // Send until ev_afull rises and the sender's tail ends
    for (int i = 0; i < FIFO_DEPTH; i++) send_queue.push_back(spread_event());
    wait (rise_edge.size() != 0);
    wait_ev_edges(8);
    written = 0;
    foreach (sent_log[i]) if (sent_log[i].edge_index < rise_edge[0]) written++;
    note($sformatf("ev_afull rose at the edge that wrote entry %0d, %0d events accepted in all", written,
                   sent_log.size()));
    if (written != AFULL_LEVEL) fail($sformatf("ev_afull rose at a fill of %0d, expected %0d", written, AFULL_LEVEL));
    if (sent_log.size() > FIFO_DEPTH || ev_afull !== 1'b1)
      fail($sformatf("%0d events accepted with the core clock stopped, ev_afull %b", sent_log.size(), ev_afull));

    // Restart the core clock and let the FIFO drain
    send_enable = 1'b0;
    send_queue.delete();
    core_clock_stopped = 1'b0;
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    wait_port_open(20.0);
  endtask

  task automatic test_core_rate();
    localparam int EVENTS = 12000;
    longint events;
    longint cycles;
    outrun_core(SPREAD_CYCLES_PER_UPDATE);
    configure_spread();
    start_frame();
    check_afull_level();
    note($sformatf("event clock at %0.3f ns, FIFO backlogged", ev_period_ns));
    for (int i = 0; i < EVENTS; i++) send_queue.push_back(spread_event());
    sender_reset_log();
    send_enable = 1'b1;
    wait_sender_empty(2000.0);

    // Take the window between rising edges of ev_afull
    rise_window(4, events, cycles);
    note($sformatf("%0d events accepted in %0d core cycles over %0d ev_afull periods", events, cycles,
                   rise_sent.size() - 5));
    figure("updates_per_cycle", real'(events) / real'(cycles));

    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    readout("core_rate readout", 0, 0);
    check_counters("core_rate");
    check_status_clean("core_rate");
  endtask

  // ---------------------------------------------------------------------
  // Run: single_bank

  task automatic test_single_bank();
    localparam int EXTRA = 200;
    logic [26:0] up_event;
    logic [26:0] down_event;
    logic [26:0] lane2_event;
    logic [26:0] lane3_event;
    logic [26:0] word;
    int up_left;
    int down_left;
    int other_left;
    int pick;
    longint events;
    longint cycles;
    configure_single_view();

    // Choose the hot word: bank 0, word 0, lanes 0 to 3
    up_event = event_for_bin(0, 1, 15);
    down_event = event_for_bin(NUM_BANKS, 0, 15);
    lane2_event = event_for_bin(2 * NUM_BANKS, 1, 15);
    lane3_event = event_for_bin(3 * NUM_BANKS, 0, 15);
    note($sformatf("hot word events %07h (+1 lane 0), %07h (-1 lane 1)", up_event, down_event));

    // Mix the saturating counters with the hot word's other lanes and other words of bank 0
    up_left = 32767 + EXTRA;
    down_left = 32768 + EXTRA;
    other_left = 1200;
    while (up_left + down_left + other_left > 0) begin
      pick = $urandom_range(99);
      if (pick < 45 && up_left > 0) begin
        send_queue.push_back(up_event);
        up_left--;
      end else if (pick < 90 && down_left > 0) begin
        send_queue.push_back(down_event);
        down_left--;
      end else if (other_left > 0) begin
        if (pick % 3 == 0) word = lane2_event;
        else if (pick % 3 == 1) word = lane3_event;
        else word = single_view_event(0, 1, 50);
        send_queue.push_back(word);
        other_left--;
      end
    end

    // Come back from both limits in arrival order
    repeat (3) send_queue.push_back({1'b0, up_event[25:0]});
    repeat (3) send_queue.push_back({1'b1, down_event[25:0]});
    send_queue.push_back(up_event);

    // Run the frame faster than bank 0 takes updates
    outrun_core(BANK_CYCLES_PER_UPDATE);
    start_frame();
    note($sformatf("sending %0d events to bank 0, event clock at %0.3f ns", send_queue.size(), ev_period_ns));
    sender_reset_log();
    send_enable = 1'b1;
    wait_sender_empty(4000.0);
    rise_window(4, events, cycles);
    note($sformatf("%0d events accepted in %0d core cycles over %0d ev_afull periods", events, cycles,
                   rise_sent.size() - 5));
    figure("bank_cycles_per_update", real'(cycles) / real'(events));
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    ev_period_ns = EV_PERIOD_NS;
    if (model_count(0) != 32765 || model_count(NUM_BANKS) != -32765)
      fail("the saturation sequence does not reach the limits in the model");
    readout("saturated frame readout", 30, 0);
    check_counters("single_bank");

    // Update the hot word last in one frame and first in the next
    start_frame();
    sender_reset_log();
    send_queue.push_back(up_event);
    send_queue.push_back(down_event);
    send_enable = 1'b1;
    wait_sender_empty(100.0);
    wait_ev_edges(20);
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    readout("next frame readout", 0, 0);
    note("the hot word starts the next frame from zero");
    check_counters("single_bank next frame");
    check_status_clean("single_bank");
  endtask

  // ---------------------------------------------------------------------
  // Run: spi

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [6:0] unmapped[4] = '{7'h09, 7'h14, 7'h44, 7'h7F};
    logic [6:0] rw_address[5] = '{REG_XTAL, REG_FOLD, REG_VIEW, REG_TOF, REG_RO_LAST};
    logic [31:0] rw_mask[5] = '{32'h0000_017F, 32'h0000_0F07, 32'h0000_3F3F, 32'h0000_0F0F, 32'h0000_07FF};
    logic [31:0] rw_reset[5] = '{32'h0, 32'h0000_0F01, 32'h0000_3F00, 32'h0000_0F00, 32'h0000_07FF};

    // Read every register at its reset value
    spi_expect(REG_ID, ID_VALUE, "reset value");
    spi_expect(REG_CTRL, 32'h0, "reset value");
    spi_read(REG_STATUS, value);
    if (value != 32'h0000_000A && value != 32'h0000_0002)
      fail($sformatf("STATUS reads 0x%08h after reset, expected CLEAR_BUSY and DRAINED", value));
    wait_idle(200.0);
    spi_expect(REG_STATUS, 32'h0000_0002, "reset value after the automatic clear");
    spi_expect(REG_BIST_RESULT, 32'h0, "reset value");
    foreach (rw_address[i]) spi_expect(rw_address[i], rw_reset[i], "reset value");
    spi_expect(REG_CNT_EVENTS, 32'h0, "reset value");
    spi_expect(REG_CNT_DROPPED, 32'h0, "reset value");
    spi_expect(REG_CNT_UPDATES, 32'h0, "reset value");
    spi_expect(REG_CNT_PORT_DROP, 32'h0, "reset value");
    foreach (unmapped[i]) spi_expect(unmapped[i], 32'h0, "unmapped address");
    note("every register reads its reset value");

    // Write and read back each read-write register
    foreach (rw_address[i]) begin
      spi_write(rw_address[i], 32'hFFFF_FFFF);
      spi_expect(rw_address[i], rw_mask[i], "all ones written");
      pattern = $urandom;
      spi_write(rw_address[i], pattern);
      spi_expect(rw_address[i], pattern & rw_mask[i], "random pattern written");
      spi_write(rw_address[i], 32'h0);
      spi_expect(rw_address[i], 32'h0, "zero written");
      spi_write(rw_address[i], rw_reset[i]);
    end
    foreach (unmapped[i]) begin
      spi_write(unmapped[i], 32'hFFFF_FFFF);
      spi_expect(unmapped[i], 32'h0, "unmapped address after a write");
    end
    spi_write(REG_ID, 32'h0);
    spi_expect(REG_ID, ID_VALUE, "ID after a write");
    spi_write(REG_CNT_PORT_DROP, 32'hFFFF);
    spi_expect(REG_CNT_PORT_DROP, 32'h0, "CNT_PORT_DROP after a write");
    foreach (rw_address[i]) spi_expect(rw_address[i], rw_reset[i], "restored value");
    note("read-write registers take their fields, unused bits read zero");

    // Discard frames shorter than 40 bits, ignore bits beyond 40
    spi_frame({1'b1, REG_XTAL, 32'h0000_0055}, 39, value);
    spi_expect(REG_XTAL, 32'h0, "after a 39-bit write frame");
    spi_frame({1'b1, REG_FOLD, 32'h0000_0302}, 8, value);
    spi_frame({1'b1, REG_FOLD, 32'h0000_0302}, 0, value);
    spi_expect(REG_FOLD, 32'h0000_0F01, "after short write frames");
    spi_frame({1'b1, REG_XTAL, 32'h0000_0155}, 47, value);
    spi_frame({1'b0, REG_XTAL, 32'h0}, 45, value);
    if (value != 32'h0000_0155) fail($sformatf("a 45-bit read frame returns 0x%08h, expected 0x00000155", value));
    spi_write(REG_XTAL, 32'h0);
    note("short frames discarded, long frames taken");

    // Control register
    spi_write(REG_CTRL, 32'hFFFF_FFE3);
    spi_expect(REG_CTRL, 32'h0000_0003, "CTRL with all unused bits written");
    spi_read(REG_STATUS, value);
    if (value[ST_PORT_OPEN] || !value[ST_FLUSH_DONE])
      fail($sformatf("STATUS 0x%08h with RUN and EV_RESET set, expected the port closed and the flush done", value));
    spi_write(REG_CTRL, CTRL_RUN);
    spi_expect(REG_CTRL, CTRL_RUN, "CTRL with RUN");
    wait_port_open(100.0);
    spi_read(REG_STATUS, value);
    if (!value[ST_PORT_OPEN] || value[ST_REFUSED]) fail($sformatf("STATUS 0x%08h with RUN set", value));

    // Refuse configuration and owner requests while RUN is set
    foreach (rw_address[i]) begin
      spi_write(rw_address[i], rw_mask[i] ^ rw_reset[i]);
      spi_expect(rw_address[i], rw_reset[i], "configuration written while RUN is set");
      if (i == 0 || i == 4) begin
        spi_read(REG_STATUS, value);
        if (!value[ST_REFUSED]) fail($sformatf("register 0x%02h written while RUN is set, REFUSED is clear", rw_address[i]));
        spi_write(REG_STATUS, 32'h0000_0100);
        spi_read(REG_STATUS, value);
        if (value[ST_REFUSED]) fail("REFUSED does not clear when written with one");
      end
    end
    spi_write(REG_CTRL, CTRL_RUN | CTRL_READOUT);
    spi_read(REG_STATUS, value);
    if (!value[ST_REFUSED] || value[ST_READOUT_BUSY] || value[ST_PENDING])
      fail($sformatf("STATUS 0x%08h after a readout request while RUN is set", value));
    spi_write(REG_STATUS, 32'h0000_0100);
    spi_write(REG_CTRL, CTRL_RUN | CTRL_CLEAR);
    spi_read(REG_STATUS, value);
    if (!value[ST_REFUSED] || value[ST_CLEAR_BUSY]) fail($sformatf("STATUS 0x%08h after a clear request while RUN is set", value));
    spi_write(REG_STATUS, 32'h0000_0100);
    spi_expect(REG_CTRL, CTRL_RUN, "CTRL after refused requests");
    note("configuration and owner requests refused while RUN is set");

    // Overflow the FIFO with a sender that ignores ev_afull, in one bank and faster than it takes updates
    use_reset_configuration();
    model_start_frame();
    for (int i = 0; i < 1200; i++) send_queue.push_back(draw_event(0, CAPACITY, 0, 0, 1, 100));
    sender_reset_log();
    outrun_core(BANK_CYCLES_PER_UPDATE);
    send_ignore_afull = 1'b1;
    send_enable = 1'b1;
    wait_sender_empty(200.0);
    send_enable = 1'b0;
    ev_period_ns = EV_PERIOD_NS;
    spi_read(REG_STATUS, value);
    if (!value[ST_OVERFLOW]) fail($sformatf("STATUS 0x%08h after a sender ignored ev_afull, OVERFLOW is clear", value));
    spi_write(REG_STATUS, 32'h0000_0200);
    spi_read(REG_STATUS, value);
    if (value[ST_OVERFLOW]) fail("OVERFLOW does not clear when written with one");
    spi_write(REG_CTRL, 32'h0);
    wait_idle(100.0);
    spi_read(REG_CNT_EVENTS, value);
    if (value >= 1200 || value < 100) fail($sformatf("CNT_EVENTS is %0d after an overflow of 1200 events", value));
    note($sformatf("FIFO overflow sets OVERFLOW, %0d of 1200 events entered", value));
    spi_write(REG_CTRL, CTRL_CLEAR);
    wait_idle(200.0);
    check_status_clean("spi");
  endtask

  // Use the reset configuration in the model
  function automatic void use_reset_configuration();
    cfg_xtal_rot = 0;
    cfg_ring_flip = 0;
    cfg_span_half = 1;
    cfg_max_ring_diff = 15;
    cfg_view_lo = 0;
    cfg_view_hi = 63;
    cfg_tof_min = 0;
    cfg_tof_max = 15;
    cfg_ro_last = 2047;
  endfunction

  // ---------------------------------------------------------------------
  // Run: readout

  task automatic test_readout();
    int low_last;
    logic [31:0] status;
    configure_spread();
    low_last = 7;

    // Fill bins below and above the short sweep
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 1500; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_sender_empty(200.0);
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    check_counters("readout frame");
    note($sformatf("%0d bins hold counts", model_nonzero(SPREAD_BINS)));

    // Sweep word 0 alone, then the low words with stalls, then again for zeros
    set_ro_last(0);
    readout("sweep of word 0", 30, 0);
    set_ro_last(low_last);
    readout("short sweep with 50% stalls", 50, 0);
    readout("short sweep again, all zero", 20, 0);

    // Refuse a second readout and configuration during a readout, and keep RUN until the sweep ends
    set_ro_last(ro_last_for(SPREAD_BINS));
    ro_received.delete();
    ro_stall_percent = 75;
    spi_write(REG_CTRL, CTRL_READOUT);
    spi_expect(REG_CTRL, 32'h0, "CTRL after a readout request");
    spi_write(REG_CTRL, CTRL_RUN | CTRL_READOUT);
    read_status(status);
    if (!status[ST_REFUSED] || !status[ST_READOUT_BUSY] || status[ST_PORT_OPEN] || ev_afull !== 1'b1)
      fail($sformatf("STATUS 0x%08h after RUN and a second readout request during a readout", status));
    spi_write(REG_STATUS, 32'h0000_0100);
    spi_write(REG_XTAL, 32'h0000_0055);
    spi_expect(REG_XTAL, 32'h0000_0005, "XTAL written during a readout");
    read_status(status);
    if (!status[ST_REFUSED]) fail("a configuration write during a readout does not set REFUSED");
    spi_write(REG_STATUS, 32'h0000_0100);
    collect_readout("full sweep with 75% stalls, words above the short sweep kept", 2000.0);
    if (model_nonzero(CAPACITY) != 0) fail("the model keeps counts after the full sweep");
    wait_port_open(50.0);
    note("RUN set during the readout opens the port after it");
    readout("full sweep again, all zero", 0, 0);

    // Let a readout win over simultaneous clear and BIST requests
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 300; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_sender_empty(100.0);
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    readout("readout requested with clear and BIST", 0, CTRL_CLEAR | CTRL_BIST);
    read_status(status);
    if (!status[ST_REFUSED] || status[ST_BIST_DONE] || status[ST_BIST_BUSY] || status[ST_CLEAR_BUSY])
      fail($sformatf("STATUS 0x%08h after simultaneous requests, expected the readout alone", status));
    spi_write(REG_STATUS, 32'hFFFF_FFFF);
    spi_expect(REG_STATUS, 32'h0000_0002, "STATUS written with all ones");

    // Clear the banks through CTRL.CLEAR, which wins over BIST
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 300; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_sender_empty(100.0);
    send_enable = 1'b0;
    spi_write(REG_CTRL, CTRL_CLEAR | CTRL_BIST);
    wait_status(32'h0000_0008, 32'h0000_0008, 100.0, "waiting for CLEAR_BUSY");
    wait_idle(200.0);
    read_status(status);
    if (!status[ST_REFUSED] || status[ST_BIST_DONE]) fail($sformatf("STATUS 0x%08h after clear and BIST requests", status));
    spi_write(REG_STATUS, 32'h0000_0100);
    model_clear();
    note("CTRL.CLEAR done");
    readout("sweep after CTRL.CLEAR, all zero", 10, 0);
    last_word_stall();
    check_status_clean("readout");
  endtask

  // Check that a request made while the port holds the last word is refused and leaves the readout running
  task automatic expect_refused(input string what);
    logic [31:0] status;
    read_status(status);
    if (!status[ST_REFUSED] || !status[ST_READOUT_BUSY] || status[ST_PENDING] || status[ST_CLEAR_BUSY] ||
        status[ST_BIST_BUSY] || status[ST_BIST_DONE])
      fail($sformatf("STATUS 0x%08h after %s, expected REFUSED with the readout still running", status, what));
    spi_write(REG_STATUS, 32'h0000_0100);
  endtask

  // Request every operation over SPI, and BIST over JTAG when jtag is set, while ro_ready holds the port
  task automatic request_during_stall(input string where, input bit jtag);
    logic [31:0] status;
    logic [MBIST_BITS-1:0] captured;
    wait_port_holds(where, 4);
    read_status(status);
    if (!status[ST_READOUT_BUSY] || status[ST_PENDING] || status[ST_REFUSED] || status[ST_PORT_OPEN])
      fail($sformatf("STATUS 0x%08h while the port holds the %s", status, where));
    spi_write(REG_CTRL, CTRL_READOUT);
    expect_refused($sformatf("a second readout request at the %s", where));
    spi_write(REG_CTRL, CTRL_BIST);
    expect_refused($sformatf("a BIST request at the %s", where));
    spi_write(REG_CTRL, CTRL_CLEAR);
    expect_refused($sformatf("a clear request at the %s", where));

    // Flip the TAP's request toggle, then check that the core acknowledged and refused it
    if (jtag) begin
      tap_reset();
      tap_instruction(IR_MBIST);
      tap_mbist(1'b0, captured);
      if (captured[0] != captured[1]) fail($sformatf("MBIST reads 0x%0h before the TAP request", captured));
      tap_mbist(1'b1, captured);
      expect_refused($sformatf("a BIST start from the TAP at the %s", where));
      tap_mbist(1'b0, captured);
      if (captured[MB_REQ] != captured[MB_ACK] || captured[MB_BUSY] || captured[MB_DONE] || !captured[MB_REFUSED])
        fail($sformatf("MBIST reads 0x%0h after a TAP request at the %s, expected it acknowledged with REFUSED",
                       captured, where));
    end
    if (ev_afull !== 1'b1) fail($sformatf("ev_afull is low while the port holds the %s", where));
    note($sformatf("every request refused while the port holds the %s", where));
  endtask

  // Hold the port on the first and then the last counter of the last word, long enough to request every other
  // operation. The readout must refuse them all and end only after the last counter has been taken, so that
  // nothing can reload the capture registers while the last word is still being sent.
  task automatic last_word_stall();
    localparam int LAST = 7;
    logic [31:0] status;
    logic [26:0] word[WORD_BINS];
    shortint expected[$];
    realtime limit;
    int length;
    length = readout_length(LAST);

    // Give each counter of the last word its own value, of either sign
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 300; i++) send_queue.push_back(draw_event(0, LAST * WORD_BINS, -1, 0, 2, 75));
    for (int n = 0; n < WORD_BINS; n++) word[n] = event_for_bin(LAST * WORD_BINS + n, (n + n / NUM_BANKS) % 2, 0);
    for (int round = 0; round < WORD_BINS; round++)
      for (int n = round; n < WORD_BINS; n++) send_queue.push_back(word[n]);
    send_enable = 1'b1;
    wait_sender_empty(200.0);
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    set_ro_last(LAST);

    // Stall at the first counter of the last word, then at its last counter
    ro_received.delete();
    ro_stall_percent = 20;
    ro_stall_at = LAST * WORD_BINS;
    spi_write(REG_CTRL, CTRL_READOUT);
    wait (ro_received.size() == ro_stall_at);
    request_during_stall("first counter of the last word", 1'b1);
    if (ro_received.size() != ro_stall_at) fail("the port took a counter while ro_ready was low");
    ro_stall_at = length - 1;
    wait (ro_received.size() == ro_stall_at);
    request_during_stall("last counter of the last word", 1'b0);

    // Release the port and find the end of the readout
    ro_stall_at = -1;
    ro_stall_percent = 0;
    limit = $realtime + 100000.0;
    forever begin
      read_status(status);
      if (!status[ST_READOUT_BUSY]) break;
      if ($realtime > limit) fail($sformatf("READOUT_BUSY stays set, STATUS 0x%08h", status));
    end
    if (ro_received.size() != length)
      fail($sformatf("READOUT_BUSY fell with %0d of %0d counters taken", ro_received.size(), length));
    model_readout(LAST, 1'b1, expected);
    foreach (expected[n]) begin
      if (ro_received[n] !== expected[n])
        fail($sformatf("stalled readout: counter %0d (word %0d, lane %0d, bank %0d) is %0d, expected %0d", n,
                       n / WORD_BINS, (n / NUM_BANKS) % 4, n % NUM_BANKS, $signed(ro_received[n]), expected[n]));
    end
    note($sformatf("%0d counters match, the last word's %0d values arrived intact", length, WORD_BINS));

    // Request the next readout as soon as the first has ended
    ro_received.delete();
    spi_write(REG_CTRL, CTRL_READOUT);
    read_status(status);
    if (status[ST_REFUSED] || !(status[ST_PENDING] || status[ST_READOUT_BUSY]))
      fail($sformatf("STATUS 0x%08h after a readout request right after the end of the last", status));
    collect_readout("readout requested right after the stalled one, all zero", 200.0);
    set_ro_last(ro_last_for(SPREAD_BINS));
  endtask

  // ---------------------------------------------------------------------
  // Run: frame_tail

  // Run a frame in which the sender keeps ev_valid high through and after the tail
  task automatic tail_frame(input string what, input int clock_stop_offset);
    localparam int AFTER_TAIL = 37;
    logic [31:0] port_drop_before;
    logic [31:0] port_drop_after;
    logic [31:0] status;
    int accepted;
    int expected_drops;
    bit last_tail_sent;
    bit first_closed_sent;
    spi_read(REG_CNT_PORT_DROP, port_drop_before);
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 800; i++) send_queue.push_back(spread_event());
    tail_armed = 1'b1;
    tail_stop_offset = 4 + AFTER_TAIL;
    tail_clock_stop_offset = clock_stop_offset;
    send_ignore_afull = 1'b1;
    send_enable = 1'b1;
    wait_ev_edges(300);
    if (tail_edge >= 0) fail("ev_afull rose before RUN fell");

    // Clear RUN and request the readout in one write
    ro_received.delete();
    spi_write(REG_CTRL, CTRL_READOUT);
    if (clock_stop_offset >= 0) begin
      wait (ev_clock_stopped);
      #(200.0);
      read_status(status);
      note($sformatf("event clock stopped in the tail, STATUS 0x%08h", status));
      if (!status[ST_PENDING] || status[ST_DRAINED] || status[ST_READOUT_BUSY] || status[ST_PORT_OPEN])
        fail($sformatf("STATUS 0x%08h while the tail is not over, expected PENDING only", status));
      spi_write(REG_CTRL, CTRL_CLEAR);
      read_status(status);
      if (!status[ST_REFUSED] || !status[ST_PENDING] || status[ST_CLEAR_BUSY])
        fail($sformatf("STATUS 0x%08h after a clear request while a readout is pending", status));
      spi_write(REG_STATUS, 32'h0000_0100);
      if (ro_received.size() != 0 || ro_valid !== 1'b0) fail("the readout starts before the tail is over");
      ev_clock_stopped = 1'b0;
    end
    wait (tail_edge >= 0 && ev_edge > send_stop_edge + 2);
    send_enable = 1'b0;
    send_queue.delete();

    // Split the events at the last tail cycle
    accepted = log_to_model(tail_edge + 4);
    expected_drops = sent_log.size() - accepted;
    last_tail_sent = 1'b0;
    first_closed_sent = 1'b0;
    foreach (sent_log[i]) begin
      if (sent_log[i].edge_index == tail_edge + 4) last_tail_sent = 1'b1;
      if (sent_log[i].edge_index == tail_edge + 5) first_closed_sent = 1'b1;
    end
    if (!last_tail_sent || !first_closed_sent) fail("the sender missed the last tail cycle or the first closed cycle");
    note($sformatf("%s: ev_afull rose at event edge %0d, %0d events accepted up to edge %0d, %0d sent after", what,
                   tail_edge, accepted, tail_edge + 4, expected_drops));
    collect_readout(what, 500.0);
    check_counters(what);
    spi_read(REG_CNT_PORT_DROP, port_drop_after);
    if (16'(port_drop_after - port_drop_before) != 16'(expected_drops))
      fail($sformatf("%s: CNT_PORT_DROP grew by %0d, expected %0d", what, 16'(port_drop_after - port_drop_before),
                     expected_drops));
    note($sformatf("%s: CNT_PORT_DROP grew by %0d", what, expected_drops));
    sender_reset_log();
  endtask

  // Run short frames that end with one event in the last tail cycle, mapped to word 0, with the readout pending.
  // The sweep reads word 0 first, so a readout that starts before that event has reached its bank misses it.
  // Frame f sends that event to bin f of word 0, so that the frames reach every lane of every bank in turn.
  task automatic last_tail_event_frames(input int frames);
    logic [26:0] last_event;
    set_ro_last(0);
    for (int f = 0; f < frames; f++) begin
      start_frame();
      sender_reset_log();
      for (int i = 0; i < 6; i++) send_queue.push_back(draw_event(0, WORD_BINS, -1, 0, 2, 75));
      send_enable = 1'b1;
      wait_sender_empty(20.0);

      // Hold the last event for edge k+4 and end the frame with the readout request
      last_event = event_for_bin(f % WORD_BINS, (f + f / NUM_BANKS) % 2, 0);
      send_queue.push_back(last_event);
      tail_armed = 1'b1;
      tail_start_offset = 4;
      tail_stop_offset = 4;
      send_start_edge = 64'h7FFF_FFFF_FFFF_FFFF;
      send_ignore_afull = 1'b1;
      ro_received.delete();
      spi_write(REG_CTRL, CTRL_READOUT);
      wait (tail_edge >= 0 && ev_edge > tail_edge + 6);
      send_enable = 1'b0;
      if (send_queue.size() != 0 || sent_log[sent_log.size() - 1].edge_index != tail_edge + 4)
        fail("the sender missed the last tail cycle");
      void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
      collect_readout($sformatf("frame %0d with its last event at edge k+4 to bank %0d lane %0d", f, f % NUM_BANKS,
                                (f / NUM_BANKS) % 4), 100.0);
    end
    sender_reset_log();
    set_ro_last(ro_last_for(SPREAD_BINS));
  endtask

  // End the frame with one event in the last tail cycle and stop the event clock after it
  // The event then waits in the pad capture register, and the edge that releases the clock writes it to the FIFO.
  task automatic hold_in_tail(input logic [26:0] word);
    sender_reset_log();
    send_queue.delete();
    send_queue.push_back(word);
    tail_armed = 1'b1;
    tail_start_offset = 4;
    tail_stop_offset = 4;
    tail_clock_stop_offset = 4;
    send_start_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    send_ignore_afull = 1'b1;
    send_enable = 1'b1;
    spi_write(REG_CTRL, 32'h0);
    wait (ev_clock_stopped);
    send_enable = 1'b0;
    if (sent_log.size() != 1 || sent_log[0].edge_index != tail_edge + 4)
      fail("the sender missed the last tail cycle of the held event");
  endtask

  // Release a stopped event clock at a chosen core cycle, read at the falling edge where the count is stable
  longint release_cycle_at;

  always @(negedge clk) begin
    if (release_cycle_at >= 0 && core_cycle == release_cycle_at) begin
      ev_clock_stopped = 1'b0;
      release_cycle_at = -1;
    end
  end

  // Start an SPI frame and release the event clock, each a given number of core cycles after an even cycle
  // Counting from an even cycle keeps the phase of the bank slots the same in every step of a sweep.
  task automatic timed_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                              input int access_cycle, input int release_cycle, output logic [31:0] read_data);
    @(negedge clk);
    if (core_cycle[0]) @(negedge clk);
    release_cycle_at = core_cycle + release_cycle;
    repeat (access_cycle) @(negedge clk);
    spi_frame({write, address, data}, 40, read_data);
    wait (release_cycle_at < 0);
  endtask

  // Raise RUN with one CTRL write while an event held in the tail is released, and read the new frame's counters
  // A few events before the held one leave counts in the old frame, which the rise must clear.
  task automatic rise_step(input int write_cycle, input int release_cycle, output int events, output int updates);
    logic [26:0] word;
    logic [31:0] value;
    sender_reset_log();
    for (int i = 0; i < 3; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_sender_empty(10.0);
    send_enable = 1'b0;
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    word = spread_event();
    hold_in_tail(word);
    timed_access(1'b1, REG_CTRL, CTRL_RUN, write_cycle, release_cycle, value);
    model_add(word);
    wait_port_open(20.0);
    spi_read(REG_CNT_EVENTS, value);
    events = int'(value);
    spi_read(REG_CNT_UPDATES, value);
    updates = int'(value);
    spi_read(REG_CNT_DROPPED, value);
    note($sformatf("RUN written at cycle %0d, event released at %0d: new frame counts %0d event, %0d update, %0d drop",
                   write_cycle, release_cycle, events, updates, value));
    if (events > 1 || updates > 1 || value != 0 || updates < events)
      fail($sformatf("the new frame counts %0d events, %0d updates and %0d drops of one held event", events, updates,
                     value));
  endtask

  // Find the write cycle at which the held event's count leaves the new frame
  // Each step moves the RUN rise by one core cycle against a fixed count. Of the last step that counts the event in
  // the new frame and the first that does not, one counts it in the cycle in which RUN rises.
  task automatic rise_meets_count();
    localparam int SEARCH_CYCLES = 80;
    int release_cycle;
    int early;
    int late;
    int middle;
    int events;
    int updates;
    release_cycle = int'((SPI_LEAD_NS + 39.0 * (SPI_HIGH_NS + SPI_LOW_NS)) / clk_period_ns) + SEARCH_CYCLES / 2;
    lock_event_clock(1'b1);
    start_frame();

    // Check both ends of the search
    early = 0;
    late = SEARCH_CYCLES;
    rise_step(early, release_cycle, events, updates);
    if (events != 1 || updates != 1) fail("an event released well after the RUN rise is not counted in the new frame");
    rise_step(late, release_cycle, events, updates);
    if (events != 0 || updates != 0) fail("an event released well before the RUN rise is counted in the new frame");

    // Bisect down to adjacent write cycles
    while (late - early > 1) begin
      middle = (early + late) / 2;
      rise_step(middle, release_cycle, events, updates);
      if (events == 1) early = middle;
      else late = middle;
    end
    note($sformatf("the event is counted in the new frame with RUN written at cycle %0d and in the old one at %0d",
                   early, late));
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    lock_event_clock(1'b0);
    sender_reset_log();
    readout("sweep after the RUN rise steps", 0, 0);
  endtask

  // ---------------------------------------------------------------------
  // Run frame_tail, part: the first events that an opening port takes

  localparam int OPEN_TAKEN = 5;

  // Plane 0 of views 0 to 19 fills words 0 to 63 with FOLD 0x101, VIEW 0x1300 and RO_LAST 63
  localparam int OPEN_BINS = 20 * 128;

  task automatic configure_opening();
    configure(0, 0, 1, 1, 0, 19, 0, 15, 63);
    spi_expect(REG_FOLD, 32'h0000_0101, "FOLD of the opening frames");
    spi_expect(REG_VIEW, 32'h0000_1300, "VIEW of the opening frames");
  endtask

  // Offer a mapped prompt event at every edge, and stop stop_offset edges after the edge that launches ev_afull
  // low, or never when stop_offset is negative
  task automatic send_through_opening(input int events, input int stop_offset);
    sender_reset_log();
    send_queue.delete();
    for (int i = 0; i < events; i++) send_queue.push_back(draw_event(0, OPEN_BINS, -1, 0, 1, 100));
    open_armed = 1'b1;
    open_stop_offset = stop_offset;
    send_ignore_afull = 1'b1;
    send_enable = 1'b1;
  endtask

  task automatic wait_opening(input string what, input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (open_edge < 0) begin
      if ($realtime > limit) fail($sformatf("%s: ev_afull stays high, the event port does not open", what));
      @(posedge ev_clk);
    end
  endtask

  // Stop the sender after last_edge, and check that it offered an event at every edge up to there
  task automatic stop_sender(input string what, input longint last_edge);
    wait (ev_edge > last_edge + 1);
    send_enable = 1'b0;
    send_queue.delete();
    foreach (sent_log[i])
      if (sent_log[i].edge_index != sent_log[0].edge_index + i)
        fail($sformatf("%s: the sender missed edge %0d", what, sent_log[0].edge_index + i));
    if (sent_log.size() == 0 || sent_log[sent_log.size() - 1].edge_index != last_edge)
      fail($sformatf("%s: the sender ran dry before edge %0d", what, last_edge));
  endtask

  // Apply the logged events of edges first_edge to last_edge to the model, and count the others
  function automatic void split_log(input longint first_edge, input longint last_edge, output int taken,
                                    output int ignored);
    taken = 0;
    ignored = 0;
    foreach (sent_log[i]) begin
      if (sent_log[i].edge_index >= first_edge && sent_log[i].edge_index <= last_edge) begin
        model_add(sent_log[i].word);
        taken++;
      end else begin
        ignored++;
      end
    end
  endfunction

  task automatic expect_port_drops(input string what, input logic [31:0] count_before, input int low,
                                  input int high);
    logic [31:0] after;
    int grown;
    spi_read(REG_CNT_PORT_DROP, after);
    grown = int'(16'(after - count_before));
    if (grown < low || grown > high) begin
      if (low == high) fail($sformatf("%s: CNT_PORT_DROP grew by %0d, expected %0d", what, grown, low));
      else fail($sformatf("%s: CNT_PORT_DROP grew by %0d, expected %0d to %0d", what, grown, low, high));
    end
    note($sformatf("%s: CNT_PORT_DROP grew by %0d", what, grown));
  endtask

  task automatic end_opening_frame(input string what, input int taken, input int ignored);
    note($sformatf("%s: ev_afull fell at event edge %0d, %0d events sent up to it, %0d taken after it", what,
                   open_edge, ignored, taken));
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    check_counters(what);
  endtask

  // Open the port by setting RUN, with the CTRL write starting phase_ns after an event clock edge
  task automatic open_by_run(input real phase_ns);
    string what;
    logic [31:0] drops_before;
    int taken;
    int ignored;
    what = $sformatf("RUN set %0.1f ns after an event clock edge", phase_ns);
    spi_read(REG_CNT_PORT_DROP, drops_before);
    model_start_frame();
    send_through_opening(400, OPEN_TAKEN);
    wait_ev_edges(8);
    @(posedge ev_clk);
    #(phase_ns);
    spi_write(REG_CTRL, CTRL_RUN);
    wait_opening(what, 20.0);
    stop_sender(what, open_edge + OPEN_TAKEN);
    split_log(open_edge + 1, open_edge + OPEN_TAKEN, taken, ignored);
    end_opening_frame(what, taken, ignored);
    expect_port_drops(what, drops_before, ignored, ignored);
  endtask

  // Open the port by clearing EV_RESET with RUN at 1
  // Events sampled under EV_RESET are neither taken nor counted. The event domain leaves it after the write's last
  // rising SCLK edge and before edge j, so the events counted are the one at edge j and at most those after that
  // SCLK edge.
  task automatic open_by_ev_reset();
    string what;
    logic [31:0] drops_before;
    longint write_edge;
    int taken;
    int ignored;
    int late;
    what = "EV_RESET cleared with RUN at 1";
    model_start_frame();
    spi_write(REG_CTRL, CTRL_RUN | CTRL_EV_RESET);
    wait_status(32'h0000_0080, 32'h0000_0080, 50.0, "waiting for FLUSH_DONE");
    spi_read(REG_CNT_PORT_DROP, drops_before);
    send_through_opening(400, OPEN_TAKEN);
    wait_ev_edges(8);
    fork
      spi_write(REG_CTRL, CTRL_RUN);
    join_none
    repeat (40) @(posedge spi_sclk);
    write_edge = ev_edge;
    wait_opening(what, 20.0);
    stop_sender(what, open_edge + OPEN_TAKEN);
    wait (!spi_request_valid);
    split_log(open_edge + 1, open_edge + OPEN_TAKEN, taken, ignored);
    late = 0;
    foreach (sent_log[i]) if (sent_log[i].edge_index > write_edge && sent_log[i].edge_index <= open_edge) late++;
    end_opening_frame(what, taken, ignored);
    expect_port_drops(what, drops_before, 1, late);
  endtask

  // Open the port at the end of a readout that ro_ready holds, with RUN written during the readout
  task automatic open_after_readout();
    string what;
    logic [31:0] drops_before;
    logic [31:0] status;
    int taken;
    int ignored;
    what = "RUN written during a held readout";
    ro_received.delete();
    ro_stall_at = readout_length(cfg_ro_last) - 7;
    spi_write(REG_CTRL, CTRL_READOUT);
    wait (ro_received.size() == ro_stall_at);
    wait_port_holds($sformatf("counter %0d with ro_ready low", ro_stall_at), 4);
    spi_read(REG_CNT_PORT_DROP, drops_before);
    send_through_opening(1000, OPEN_TAKEN);
    wait_ev_edges(8);
    model_start_frame();
    spi_write(REG_CTRL, CTRL_RUN);
    read_status(status);
    if (!status[ST_READOUT_BUSY] || status[ST_PORT_OPEN] || ev_afull !== 1'b1 || open_edge >= 0)
      fail($sformatf("%s: STATUS 0x%08h and ev_afull %b while the readout is held", what, status, ev_afull));

    // Release the port, and take the readout before the new frame's events reach the model
    ro_stall_at = -1;
    collect_readout("readout held with ro_ready low", 200.0);
    wait_opening(what, 50.0);
    stop_sender(what, open_edge + OPEN_TAKEN);
    split_log(open_edge + 1, open_edge + OPEN_TAKEN, taken, ignored);
    end_opening_frame(what, taken, ignored);
    expect_port_drops(what, drops_before, ignored, ignored);
  endtask

  // Open and close the port in one frame with an event at every edge, so that both ends of the frame are exact
  task automatic open_and_close();
    string what;
    logic [31:0] drops_before;
    int taken;
    int ignored;
    what = "frame opened and closed under an event at every edge";
    spi_read(REG_CNT_PORT_DROP, drops_before);
    model_start_frame();
    send_through_opening(1000, -1);
    wait_ev_edges(8);
    spi_write(REG_CTRL, CTRL_RUN);
    wait_opening(what, 20.0);
    wait_ev_edges(60);
    if (rise_edge.size() != 0) fail("ev_afull rose before RUN fell");

    // Clear RUN and send through the tail up to edge k+8
    tail_armed = 1'b1;
    tail_stop_offset = 4 + 4;
    spi_write(REG_CTRL, 32'h0);
    wait (tail_edge >= 0);
    stop_sender(what, tail_edge + 8);
    split_log(open_edge + 1, tail_edge + 4, taken, ignored);
    note($sformatf("%s: ev_afull fell at event edge %0d and rose at %0d, %0d taken from edge %0d to %0d, %0d ignored",
                   what, open_edge, tail_edge, taken, open_edge + 1, tail_edge + 4, ignored));
    wait_idle(50.0);
    check_counters(what);
    expect_port_drops(what, drops_before, ignored, ignored);
  endtask

  task automatic port_opening_frames();
    localparam int PHASES = 5;
    configure_opening();
    for (int phase = 0; phase < PHASES; phase++) open_by_run(ev_period_ns * real'(phase) / real'(PHASES));
    open_by_ev_reset();
    open_after_readout();
    open_and_close();
    readout("sweep of the opening frames", 20, 0);
    sender_reset_log();
  endtask

  task automatic test_frame_tail();
    port_opening_frames();
    ev_period_ns = TAIL_EV_CYCLES * clk_period_ns;
    configure_spread();
    tail_frame("frame with the tail", -1);
    tail_frame("frame with the event clock stopped in the tail", 2);
    last_tail_event_frames(WORD_BINS);
    readout("sweep after the tail frames, all zero", 0, 0);
    rise_meets_count();
    check_status_clean("frame_tail");
  endtask

  // ---------------------------------------------------------------------
  // Run: reset_rst_n

  task automatic check_in_reset(input string what);
    #(1.0);
    if (ev_afull !== 1'b1) fail($sformatf("%s: ev_afull is not high in reset", what));
    if (ro_valid !== 1'b0) fail($sformatf("%s: ro_valid is not low in reset", what));
    if (ro_clk !== 1'b0) fail($sformatf("%s: ro_clk is not low in reset", what));
    probe_miso_released($sformatf("during rst_n (%s)", what));
  endtask

  task automatic test_reset_rst_n();
    logic [31:0] status;
    int first_edge;
    configure_spread();

    // Pulse rst_n in mid-traffic
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 1200; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_ev_edges(1000);
    note("rst_n pulse in mid-traffic");
    rst_n = 1'b0;
    check_in_reset("mid-traffic");
    repeat (6) @(posedge clk);
    check_in_reset("mid-traffic");
    send_enable = 1'b0;
    send_queue.delete();
    model_clear();
    model_start_frame();
    use_reset_configuration();

    // Read the ID in the first cycle after the reset ends
    release_reset();
    spi_expect(REG_ID, ID_VALUE, "first access after rst_n");
    read_status(status);
    if (!status[ST_CLEAR_BUSY] || status[ST_PORT_OPEN])
      fail($sformatf("STATUS 0x%08h after rst_n, expected the automatic clear", status));
    spi_expect(REG_CNT_PORT_DROP, 32'h0, "CNT_PORT_DROP after rst_n");
    if (ev_afull !== 1'b1 || ro_valid !== 1'b0) fail("ev_afull low or ro_valid high during the automatic clear");

    // Set RUN during the clear, so that the port opens as the clear ends
    sender_reset_log();
    send_queue.push_back(event_for_bin(200, 1, 0));
    for (int i = 0; i < 600; i++) send_queue.push_back(draw_event(0, SPREAD_BINS, -1, 0, 1, 80));
    send_enable = 1'b1;
    spi_write(REG_CTRL, CTRL_RUN);
    wait_sender_empty(200.0);
    first_edge = int'(sent_log[0].edge_index - afull_fall_edge);
    note($sformatf("first event offered %0d edge after the port opened", first_edge));
    if (first_edge != 1) fail("the sender missed the first cycle after the automatic clear");
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    check_counters("frame after rst_n");
    set_ro_last(ro_last_for(SPREAD_BINS));
    readout("readout after rst_n, no old counts", 30, 0);
    spi_expect(REG_XTAL, 32'h0, "XTAL after rst_n");
    spi_expect(REG_FOLD, 32'h0000_0F01, "FOLD after rst_n");
    spi_expect(REG_VIEW, 32'h0000_3F00, "VIEW after rst_n");
    spi_expect(REG_TOF, 32'h0000_0F00, "TOF after rst_n");

    // Pulse rst_n in mid-readout
    configure_spread();
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 800; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_sender_empty(100.0);
    send_enable = 1'b0;
    ro_received.delete();
    ro_stall_percent = 40;
    spi_write(REG_CTRL, CTRL_READOUT);
    wait (ro_received.size() >= 100);
    note("rst_n pulse in mid-readout, with SPI writes during the reset");
    rst_n = 1'b0;
    check_in_reset("mid-readout");
    spi_in_reset = 1'b1;
    spi_write(REG_XTAL, 32'h0000_0155);
    spi_write(REG_CTRL, CTRL_RUN);
    spi_in_reset = 1'b0;
    check_in_reset("mid-readout");
    if (ro_received.size() < 100) fail("the readout was not running when rst_n fell");
    ro_received.delete();
    release_reset();
    spi_expect(REG_ID, ID_VALUE, "first access after rst_n in mid-readout");
    spi_expect(REG_CTRL, 32'h0, "CTRL after rst_n");
    spi_expect(REG_RO_LAST, 32'h0000_07FF, "RO_LAST after rst_n");
    spi_expect(REG_XTAL, 32'h0, "XTAL written during rst_n");
    wait_idle(200.0);
    #(2000.0);
    if (ro_received.size() != 0 || ro_valid !== 1'b0) fail("the readout port sends after rst_n");
    model_clear();
    configure_spread();
    readout("readout after rst_n in mid-readout, all zero", 0, 0);
    ro_stall_percent = 0;
    reset_in_stalled_send();
    release_under_events();
    reset_with_core_clock_held();
    check_status_clean("reset_rst_n");
  endtask

  // Assert rst_n while the port holds a counter with ro_ready low. In the first cycle after the release the
  // receiver raises ro_ready and the master reads STATUS, and ro_valid must stay low until a new readout runs.
  task automatic reset_in_stalled_send();
    logic [31:0] status;
    longint release_cycle;
    int held;
    configure_spread();
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 400; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_sender_empty(100.0);
    send_enable = 1'b0;

    // Hold the port in the middle of the third word
    ro_received.delete();
    held = 2 * WORD_BINS + 13;
    ro_stall_at = held;
    spi_write(REG_CTRL, CTRL_READOUT);
    wait (ro_received.size() == held);
    wait_port_holds($sformatf("counter %0d with ro_ready low", held), 6);
    note($sformatf("rst_n while the port holds counter %0d with ro_ready low", held));
    rst_n = 1'b0;
    check_in_reset("stalled send");
    repeat (6) @(posedge clk);
    check_in_reset("stalled send");
    model_clear();
    model_start_frame();
    use_reset_configuration();

    // Release, and access both ports in the first cycle after
    ro_received.delete();
    ro_stall_at = -1;
    ro_idle_expected = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ro_ready = 1'b1;
    release_cycle = core_cycle;
    fork
      // Allow for the synchronizers and the divider, since the interface gives no start latency
      begin
        @(posedge ro_clk);
        if (core_cycle - release_cycle > 16) fail("ro_clk does not start within 16 core cycles of the release");
      end
    join_none
    spi_expect(REG_STATUS, 32'h0000_000A, "first access after rst_n in a stalled send");
    spi_expect(REG_ID, ID_VALUE, "after rst_n in a stalled send");

    // Refuse a readout during the automatic clear, and keep the port idle
    spi_write(REG_CTRL, CTRL_READOUT);
    read_status(status);
    if (!status[ST_REFUSED] || !status[ST_CLEAR_BUSY] || status[ST_READOUT_BUSY] || status[ST_PENDING])
      fail($sformatf("STATUS 0x%08h after a readout request during the automatic clear", status));
    spi_write(REG_STATUS, 32'h0000_0100);
    wait_idle(200.0);
    #(2000.0);
    if (ro_received.size() != 0) fail($sformatf("%0d counters arrived after rst_n", ro_received.size()));
    ro_idle_expected = 1'b0;
    note("ro_valid stayed low from the release to the end of the automatic clear");
    configure_spread();
    readout("readout after rst_n in a stalled send, all zero", 0, 0);
  endtask

  // Release rst_n while the sender offers an event at every edge. The event domain leaves reset through its
  // two-flop synchronizer after the second edge, so the closed port counts the events from the third edge on.
  task automatic release_under_events();
    localparam int EVENTS = 40;
    logic [31:0] port_drops;
    longint release_edge;
    int expected;
    sender_reset_log();
    for (int i = 0; i < EVENTS; i++) send_queue.push_back(spread_event());
    send_ignore_afull = 1'b1;
    note("rst_n released while an event is offered at every edge");
    rst_n = 1'b0;
    send_enable = 1'b1;
    repeat (8) @(posedge clk);

    // Release between two event clock edges
    @(negedge ev_clk);
    #(3.0);
    rst_n = 1'b1;
    release_edge = ev_edge;
    wait_sender_empty(20.0);
    send_enable = 1'b0;
    expected = 0;
    foreach (sent_log[i]) if (sent_log[i].edge_index >= release_edge + 3) expected++;
    spi_read(REG_CNT_PORT_DROP, port_drops);
    if (port_drops != 32'(expected))
      fail($sformatf("CNT_PORT_DROP is %0d after %0d events from the third edge after the release", port_drops,
                     expected));
    note($sformatf("%0d events offered, %0d from the third edge after the release counted", sent_log.size(),
                   expected));
    sender_reset_log();
    wait_idle(200.0);
  endtask

  // Pulse rst_n in mid-traffic with the core clock held low, and keep it held while an event is offered at every
  // edge after the release. The core's synchronizer cannot release without clk edges, so the event domain leaves
  // reset first, and its port must stay closed although the frame had it open.
  task automatic reset_with_core_clock_held();
    localparam int EVENTS = 40;
    localparam int HELD_EDGES = 24;
    logic [31:0] port_drops;
    longint release_edge;
    int expected;
    configure_spread();
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 400; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_ev_edges(200);

    // Hold the core clock and pulse rst_n
    note("rst_n pulse in mid-traffic with the core clock held");
    @(negedge clk);
    core_clock_stopped = 1'b1;
    rst_n = 1'b0;
    #(1.0);
    if (ev_afull !== 1'b1) fail("ev_afull is not high in reset with the core clock held");
    send_enable = 1'b0;
    send_queue.delete();
    model_clear();
    model_start_frame();
    use_reset_configuration();

    // Release between two event clock edges, with events offered at every edge
    sender_reset_log();
    for (int i = 0; i < EVENTS; i++) send_queue.push_back(spread_event());
    send_ignore_afull = 1'b1;
    send_enable = 1'b1;
    #(200.0);
    @(negedge ev_clk);
    #(3.0);
    rst_n = 1'b1;
    release_edge = ev_edge;
    repeat (HELD_EDGES) begin
      @(posedge ev_clk);
      #(1.0);
      if (ev_afull !== 1'b1)
        fail($sformatf("ev_afull falls %0d event clock edges after rst_n with the core clock held",
                       ev_edge - release_edge));
    end
    note($sformatf("port closed for %0d event clock edges after the release with the core clock held", HELD_EDGES));

    // Let the core leave reset, and count the ignored events
    core_clock_stopped = 1'b0;
    wait_sender_empty(20.0);
    send_enable = 1'b0;
    expected = 0;
    foreach (sent_log[i]) if (sent_log[i].edge_index >= release_edge + 3) expected++;
    spi_read(REG_CNT_PORT_DROP, port_drops);
    if (port_drops != 32'(expected))
      fail($sformatf("CNT_PORT_DROP is %0d after %0d events from the third edge after the release", port_drops,
                     expected));
    note($sformatf("%0d events offered, %0d from the third edge after the release counted", sent_log.size(),
                   expected));
    sender_reset_log();
    wait_idle(200.0);
    spi_expect(REG_CNT_EVENTS, 32'h0, "CNT_EVENTS after rst_n with the core clock held");
  endtask

  // ---------------------------------------------------------------------
  // Run: reset_ev

  task automatic test_reset_ev();
    logic [31:0] status;
    logic [31:0] port_drop_before;
    logic [31:0] port_drop_after;
    logic [31:0] counted;
    logic [26:0] marker;
    int first_edge;
    int sent_before;
    configure_single_view();
    spi_read(REG_CNT_PORT_DROP, port_drop_before);

    // Backlog the FIFO with one bank, then set EV_RESET
    outrun_core(BANK_CYCLES_PER_UPDATE);
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 3000; i++) send_queue.push_back(single_view_event(0, 0, 70));
    send_enable = 1'b1;
    wait_ev_edges(1200);
    if (rise_edge.size() == 0) fail("ev_afull never rose, the FIFO is not backlogged");
    note("EV_RESET in mid-traffic with the FIFO backlogged");
    spi_write(REG_CTRL, CTRL_RUN | CTRL_EV_RESET);
    wait_ev_edges(12);
    if (ev_afull !== 1'b1) fail("ev_afull is low while EV_RESET is set");
    send_enable = 1'b0;
    send_queue.delete();
    ev_period_ns = EV_PERIOD_NS;
    sent_before = sent_log.size();
    wait_status(32'h0000_0080, 32'h0000_0080, 100.0, "waiting for FLUSH_DONE");

    // Events counted so far are the first CNT_EVENTS events sent
    spi_read(REG_CNT_EVENTS, counted);
    if (counted > sent_before || counted == 0)
      fail($sformatf("CNT_EVENTS is %0d after the flush, %0d events were sent", counted, sent_before));
    foreach (sent_log[i]) if (i < counted) model_add(sent_log[i].word);
    note($sformatf("%0d events sent, %0d counted, %0d discarded by the flush or ignored", sent_before, counted,
                   sent_before - counted));
    #(1000.0);
    check_counters("after the flush");
    read_status(status);
    if (status[ST_PORT_OPEN] || !status[ST_FLUSH_DONE]) fail($sformatf("STATUS 0x%08h during EV_RESET", status));

    // Clear EV_RESET and send in the first cycle the port allows
    marker = event_for_bin(NUM_BANKS * 3 + 1, 1, 15);
    sender_reset_log();
    send_queue.push_back(marker);
    for (int i = 0; i < 400; i++) send_queue.push_back(single_view_event(-1, 0, 60));
    send_enable = 1'b1;
    spi_write(REG_CTRL, CTRL_RUN);
    wait_sender_empty(100.0);
    first_edge = int'(sent_log[0].edge_index - afull_fall_edge);
    note($sformatf("first event after EV_RESET offered %0d edge after the port opened", first_edge));
    if (first_edge != 1) fail("the sender missed the first cycle after EV_RESET");
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    readout("readout after EV_RESET", 20, 0);
    check_counters("frame with EV_RESET");
    spi_read(REG_CNT_PORT_DROP, port_drop_after);
    if (port_drop_after != port_drop_before)
      fail($sformatf("CNT_PORT_DROP moved from %0d to %0d, ignored events under EV_RESET are not counted",
                     port_drop_before, port_drop_after));
    check_status_clean("reset_ev");
    ev_reset_in_stalled_send();
    flush_before_bist();
  endtask

  // Set RUN and EV_RESET while the port holds a counter with ro_ready low. EV_RESET resets the event domain
  // alone, so the readout must go on intact. In the first cycle after EV_RESET is cleared the receiver raises
  // ro_ready and the sender waits to send, and the port must stay closed until the readout has ended.
  task automatic ev_reset_in_stalled_send();
    logic [31:0] status;
    logic [31:0] port_drop_before;
    logic [31:0] port_drop_after;
    int held;
    int length;
    int first_edge;
    length = readout_length(cfg_ro_last);

    // Leave counts in every word of the sweep
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 300; i++) send_queue.push_back(single_view_event(-1, 0, 60));
    send_enable = 1'b1;
    wait_sender_empty(100.0);
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    spi_read(REG_CNT_PORT_DROP, port_drop_before);

    // End the frame with the readout request and hold the port in the second word
    ro_received.delete();
    held = WORD_BINS + 7;
    ro_stall_at = held;
    spi_write(REG_CTRL, CTRL_READOUT);
    wait (ro_received.size() == held);
    wait_port_holds($sformatf("counter %0d with ro_ready low", held), 6);
    note($sformatf("RUN and EV_RESET while the port holds counter %0d with ro_ready low", held));
    spi_write(REG_CTRL, CTRL_RUN | CTRL_EV_RESET);
    wait_status(32'h0000_0080, 32'h0000_0080, 50.0, "waiting for FLUSH_DONE during the readout");
    read_status(status);
    if (!status[ST_READOUT_BUSY] || status[ST_PORT_OPEN] || status[ST_REFUSED] || ev_afull !== 1'b1)
      fail($sformatf("STATUS 0x%08h with EV_RESET during the readout, ev_afull %b", status, ev_afull));
    if (ro_received.size() != held || ro_valid !== 1'b1) fail("the held counter left the port during EV_RESET");

    // Offer events while EV_RESET holds the event domain, which must neither take nor count them
    sender_reset_log();
    for (int i = 0; i < 20; i++) send_queue.push_back(single_view_event(-1, 0, 60));
    send_ignore_afull = 1'b1;
    send_enable = 1'b1;
    wait_sender_empty(10.0);
    send_enable = 1'b0;
    spi_read(REG_CNT_PORT_DROP, port_drop_after);
    if (port_drop_after != port_drop_before)
      fail($sformatf("CNT_PORT_DROP moved from %0d to %0d with events offered during EV_RESET", port_drop_before,
                     port_drop_after));

    // Clear EV_RESET, and raise ro_ready after the write's last rising edge
    model_start_frame();
    sender_reset_log();
    for (int i = 0; i < 200; i++) send_queue.push_back(single_view_event(-1, 0, 60));
    send_enable = 1'b1;
    fork
      spi_write(REG_CTRL, CTRL_RUN);
    join_none
    repeat (40) @(posedge spi_sclk);
    ro_stall_at = -1;

    // Check that the event port stays closed until the readout has sent its last counter
    fork
      begin
        wait (ro_received.size() == length || ev_afull === 1'b0);
        if (ro_received.size() != length)
          fail($sformatf("the event port opened with %0d of %0d counters sent", ro_received.size(), length));
      end
      begin
        wait (!spi_request_valid);
        read_status(status);
        if (status[ST_FLUSH_DONE] || status[ST_REFUSED])
          fail($sformatf("STATUS 0x%08h after EV_RESET was cleared", status));
      end
    join
    collect_readout("readout across EV_RESET with ro_ready low", 100.0);
    wait_sender_empty(100.0);
    first_edge = int'(sent_log[0].edge_index - afull_fall_edge);
    note($sformatf("first event after the readout offered %0d edge after the port opened", first_edge));
    if (first_edge != 1) fail("the sender missed the first cycle after the readout");
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    readout("frame after EV_RESET in a stalled send", 0, 0);
    check_counters("frame after EV_RESET in a stalled send");
    spi_read(REG_CNT_PORT_DROP, port_drop_after);
    if (port_drop_after != port_drop_before)
      fail($sformatf("CNT_PORT_DROP moved from %0d to %0d with no event offered at the closed port",
                     port_drop_before, port_drop_after));
    check_status_clean("EV_RESET in a stalled send");
  endtask

  // Fill the FIFO while the core clock is held, so that the core sees 16 events and the end of the tail at once,
  // under EV_RESET. A BIST request in the same write must wait until the flush has emptied the FIFO, and the flush
  // pops at most one event a core cycle.
  task automatic flush_before_bist();
    localparam int FIFO_DEPTH = 16;
    localparam int TAKE_CYCLES = 3;
    localparam int APPLY_CYCLES = 2;
    localparam int FLUSH_CYCLES = 12;
    logic [MBIST_BITS-1:0] captured;
    logic [31:0] status;
    logic [31:0] counted;
    start_frame();
    sender_reset_log();

    // Hold the core clock three cycles after the write's last rising edge, before the core applies the write, so
    // that the port stays open
    note("EV_RESET and BIST in one write, with the core clock held before the write is applied");
    fork
      spi_write(REG_CTRL, CTRL_EV_RESET | CTRL_BIST);
    join_none
    repeat (40) @(posedge spi_sclk);
    repeat (TAKE_CYCLES) @(posedge clk);
    core_clock_stopped = 1'b1;

    // Fill the FIFO through the open port
    for (int i = 0; i < FIFO_DEPTH; i++) send_queue.push_back(single_view_event(-1, 0, 60));
    send_ignore_afull = 1'b1;
    send_enable = 1'b1;
    wait_sender_empty(10.0);
    send_enable = 1'b0;
    if (sent_log.size() != FIFO_DEPTH || ev_afull !== 1'b1)
      fail($sformatf("%0d events sent with the core clock held, ev_afull %b", sent_log.size(), ev_afull));

    // Let the core apply the write, then hold it again while the event domain closes the port
    core_clock_stopped = 1'b0;
    repeat (APPLY_CYCLES) @(posedge clk);
    core_clock_stopped = 1'b1;
    wait_ev_edges(16);
    note($sformatf("FIFO filled with %0d events, port closed by EV_RESET", FIFO_DEPTH));

    // Run the flush for fewer cycles than there are events, and read BIST_BUSY through the TAP
    core_clock_stopped = 1'b0;
    repeat (FLUSH_CYCLES) @(posedge clk);
    core_clock_stopped = 1'b1;
    tap_reset();
    tap_instruction(IR_MBIST);
    tap_mbist(1'b0, captured);
    if (captured[2])
      fail($sformatf("BIST started %0d core cycles into the flush of %0d events, MBIST reads 0x%0h",
                     APPLY_CYCLES + FLUSH_CYCLES, FIFO_DEPTH, captured));
    if (captured[0] != captured[1] || captured[3])
      fail($sformatf("MBIST reads 0x%0h during the flush, expected no request and no result", captured));
    note($sformatf("BIST still waits %0d core cycles into the flush", APPLY_CYCLES + FLUSH_CYCLES));
    core_clock_stopped = 1'b0;

    // Check that BIST starts once the flush is over, and that no event was counted
    wait (!spi_request_valid);
    wait_status(32'h0000_0490, 32'h0000_0090, 20.0, "waiting for BIST after the flush");
    read_status(status);
    if (status[ST_REFUSED] || status[ST_OVERFLOW])
      fail($sformatf("STATUS 0x%08h after the flush, expected no refusal and no overflow", status));
    spi_read(REG_CNT_EVENTS, counted);
    if (counted != 0) fail($sformatf("CNT_EVENTS is %0d, the flush took fewer than %0d events", counted, FIFO_DEPTH));
    note("BIST started after the flush, no event counted");
    sender_reset_log();

    // End BIST with rst_n
    rst_n = 1'b0;
    check_in_reset("mid-BIST after the flush");
    repeat (6) @(posedge clk);
    release_reset();
    wait_idle(200.0);
  endtask

  // ---------------------------------------------------------------------
  // Run jtag, part: jtag_trst_n alone in mid-traffic, after a completed BIST run

  task automatic jtag_reset_in_traffic();
    logic [MBIST_BITS-1:0] captured;
    logic [31:0] status;
    logic tdo;

    // Pulse jtag_trst_n in mid-traffic
    configure_spread();
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 1500; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_ev_edges(600);
    note("jtag_trst_n pulse in mid-traffic");
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    #(250.0);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;

    // Read IDCODE in the first DR scan, starting in the first cycle
    tap_step(1'b0, 1'b0, tdo);
    tap_read_idcode("first DR scan after jtag_trst_n");
    tap_instruction(IR_MBIST);
    tap_mbist(1'b0, captured);
    if (captured[0] != captured[1] || captured[2])
      fail($sformatf("MBIST reads 0x%0h after jtag_trst_n, expected no request outstanding", captured));
    wait_sender_empty(200.0);
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    read_status(status);
    if (status[ST_BIST_BUSY] || status[ST_REFUSED])
      fail($sformatf("STATUS 0x%08h after jtag_trst_n, a BIST request was raised", status));
    readout("readout after jtag_trst_n, histogram kept", 0, 0);
    check_counters("frame with jtag_trst_n");
    check_status_clean("jtag_trst_n");
  endtask

  // ---------------------------------------------------------------------
  // Run: bist

  task automatic test_bist();
    localparam int BIST_CUT_CYCLES = 3600;
    logic [31:0] status;
    realtime bist_request;
    realtime bist_start;
    realtime bist_end;
    real busy_cycles;
    configure_spread();

    // Leave counts in the banks
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 500; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_sender_empty(100.0);
    send_enable = 1'b0;
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);

    // Run BIST through CTRL.BIST, and refuse a readout meanwhile
    bist_request = $realtime;
    spi_write(REG_CTRL, CTRL_BIST);
    read_status(status);
    if (!status[ST_BIST_BUSY]) fail($sformatf("STATUS 0x%08h after CTRL.BIST, BIST_BUSY is clear", status));
    note("BIST running");
    ro_received.delete();
    spi_write(REG_CTRL, CTRL_READOUT);
    read_status(status);
    if (!status[ST_REFUSED] || !status[ST_BIST_BUSY] || status[ST_READOUT_BUSY] || status[ST_PENDING])
      fail($sformatf("STATUS 0x%08h after a readout request during BIST", status));
    spi_write(REG_STATUS, 32'h0000_0100);

    // Mark a window inside the BIST run for power
    bist_start = $realtime;
    bist_end = $realtime;
    forever begin
      read_status(status);
      if (!status[ST_BIST_BUSY]) break;
      bist_end = $realtime - 5000.0;
      if ($realtime > bist_start + 1.0e6) fail($sformatf("BIST does not finish, STATUS 0x%08h", status));
    end
    if (!status[ST_BIST_DONE]) fail($sformatf("BIST ends without BIST_DONE, STATUS 0x%08h", status));

    // Check that the March sequence ran in full
    // The time from the start of the request to the end of the first STATUS read without BIST_BUSY bounds the busy
    // time from above.
    busy_cycles = ($realtime - bist_request) / clk_period_ns;
    if (busy_cycles < real'(MARCH_CYCLES))
      fail($sformatf("BIST_BUSY falls within %0.0f clk cycles of the request, March C- takes %0d",
                     busy_cycles, MARCH_CYCLES));
    note($sformatf("BIST_BUSY read low %0.0f clk cycles after the request, March C- takes %0d", busy_cycles,
                   MARCH_CYCLES));
    figure("bist_start_ns", bist_start);
    figure("bist_end_ns", bist_end);
    note($sformatf("BIST ran at least from %0.1f to %0.1f us", bist_start / 1000.0, bist_end / 1000.0));
    if (status[ST_BIST_FAIL]) fail($sformatf("BIST fails, STATUS 0x%08h", status));
    spi_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT after BIST");
    wait_idle(200.0);
    if (ro_received.size() != 0) fail("the refused readout sent counters");
    note("BIST passed, automatic clear done");

    // Banks read zero after BIST
    model_clear();
    set_ro_last(127);
    readout("sweep of 128 words after BIST, all zero", 0, 0);

    // A BIST request during a readout is refused, and the readout completes
    set_ro_last(ro_last_for(SPREAD_BINS));
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 800; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    wait_sender_empty(100.0);
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    send_enable = 1'b0;
    ro_received.delete();
    ro_stall_percent = 75;
    spi_write(REG_CTRL, CTRL_READOUT);
    wait_status(32'h0000_0004, 32'h0000_0004, 50.0, "waiting for READOUT_BUSY");
    spi_write(REG_CTRL, CTRL_BIST);
    read_status(status);
    if (!status[ST_REFUSED] || status[ST_BIST_BUSY] || !status[ST_READOUT_BUSY])
      fail($sformatf("STATUS 0x%08h after a BIST request during a readout", status));
    spi_write(REG_STATUS, 32'h0000_0100);
    collect_readout("readout with a refused BIST request", 1000.0);
    read_status(status);
    if (status[ST_BIST_BUSY] || status[ST_CLEAR_BUSY]) fail($sformatf("STATUS 0x%08h after the readout", status));
    readout("second sweep, all zero", 0, 0);
    check_counters("bist frame");
    check_status_clean("bist");

    // Pulse rst_n in the middle of a BIST run
    spi_write(REG_CTRL, CTRL_BIST);
    repeat (BIST_CUT_CYCLES) @(negedge clk);
    read_status(status);
    if (!status[ST_BIST_BUSY] || ev_afull !== 1'b1) fail($sformatf("STATUS 0x%08h during BIST, or ev_afull low", status));
    note("rst_n pulse in mid-BIST");
    rst_n = 1'b0;
    check_in_reset("mid-BIST");
    repeat (6) @(posedge clk);
    release_reset();
    spi_expect(REG_ID, ID_VALUE, "first access after rst_n in mid-BIST");
    wait_idle(200.0);
    spi_expect(REG_STATUS, 32'h0000_0002, "STATUS after rst_n in mid-BIST");
    model_clear();
    configure_spread();
    readout("readout after rst_n in mid-BIST, all zero", 0, 0);
  endtask

  // ---------------------------------------------------------------------
  // Run: jtag

  task automatic test_jtag();
    logic [31:0] value;
    logic [MBIST_BITS-1:0] captured;
    logic [31:0] status;
    logic [31:0] pattern;
    realtime start_time;

    // IDCODE after the TAP reset, then selected by instruction
    tap_reset();
    tap_read_idcode("IDCODE after Test-Logic-Reset");
    tap_instruction(IR_IDCODE);
    tap_read_idcode("IDCODE instruction");

    // BYPASS and an unused code delay TDI by one bit
    pattern = $urandom;
    tap_instruction(IR_BYPASS);
    tap_shift_dr(pattern, 32, value);
    if (value !== {pattern[30:0], 1'b0}) fail($sformatf("BYPASS shifts 0x%08h for 0x%08h", value, pattern));
    tap_instruction(4'b0110);
    tap_shift_dr(pattern, 32, value);
    if (value !== {pattern[30:0], 1'b0}) fail($sformatf("unused instruction shifts 0x%08h for 0x%08h", value, pattern));
    note("IDCODE and BYPASS");

    // Shift a marker through the MBIST register to check its length, with a zero left in bit 0
    tap_instruction(IR_MBIST);
    pattern = $urandom & ((32'h1 << (32 - MBIST_BITS)) - 1);
    tap_shift_dr(pattern, 32, value);
    if ((value >> MBIST_BITS) !== pattern || value[7:5] != 3'b000)
      fail($sformatf("MBIST shifts 0x%08h for 0x%08h, expected a %0d-bit register", value, pattern, MBIST_BITS));
    note($sformatf("MBIST register of %0d bits", MBIST_BITS));

    // Start BIST through the MBIST register
    tap_mbist(1'b0, captured);
    if (captured[2:0] != 3'b000) fail($sformatf("MBIST reads 0x%0h before any request", captured));
    tap_mbist(1'b1, captured);
    start_time = dr_update_time;
    read_status(status);
    if (!status[ST_BIST_BUSY]) fail($sformatf("STATUS 0x%08h after the TAP started BIST", status));
    tap_mbist(1'b0, captured);
    if (!captured[MB_BUSY]) fail($sformatf("MBIST reads 0x%0h during BIST, BIST_BUSY is clear", captured));
    tap_wait_bist("first run through the TAP", start_time, 1000.0, status);
    wait_idle(200.0);
    read_status(status);
    if (!status[ST_BIST_DONE] || status[ST_BIST_FAIL] != (faulty_banks != 0) || status[ST_REFUSED])
      fail($sformatf("STATUS 0x%08h after BIST through the TAP", status));
    spi_expect(REG_BIST_RESULT, faulty_banks, "BIST_RESULT after BIST through the TAP");
    note($sformatf("BIST through the TAP reports failing banks 0x%0h", faulty_banks));
    tap_restart();
    if (faulty_banks != 0) stuck_cell_sweep();
    tap_start_pending();

    // Pulse rst_n with the core clock stopped and both toggles at 1, and scan MBIST before the clock returns
    note("rst_n pulse with the core clock stopped");
    core_clock_stopped = 1'b1;
    #(100.0);
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    #(1000.0);
    tap_mbist(1'b0, captured);
    if (captured !== '0)
      fail($sformatf("MBIST reads 0x%0h after rst_n with the core clock stopped, expected 0", captured));
    core_clock_stopped = 1'b0;
    check_no_bist("after rst_n with the core clock stopped");
    jtag_reset_in_traffic();

    // Leave counts in the banks, and refuse a BIST request from the TAP while RUN is set
    configure_spread();
    start_frame();
    sender_reset_log();
    for (int i = 0; i < 500; i++) send_queue.push_back(spread_event());
    send_enable = 1'b1;
    tap_mbist(1'b1, captured);
    read_status(status);
    if (!status[ST_REFUSED] || status[ST_BIST_BUSY])
      fail($sformatf("STATUS 0x%08h after a BIST request from the TAP while RUN is set", status));
    tap_mbist(1'b0, captured);
    if (captured[MB_REQ] != captured[MB_ACK] || captured[MB_BUSY] || !captured[MB_REFUSED])
      fail($sformatf("MBIST reads 0x%0h after a refused request, expected it acknowledged with REFUSED", captured));
    spi_write(REG_STATUS, 32'h0000_0100);
    wait_sender_empty(100.0);
    send_enable = 1'b0;
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);

    // Pulse rst_n with the request left in the TAP
    note("rst_n pulse with the BIST request left in the TAP");
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    release_reset();
    check_no_bist("after rst_n");

    // Start BIST in the TAP and pulse rst_n before the core can act on it
    tap_mbist_cut_by_reset();
    repeat (8) @(posedge clk);
    release_reset();
    note("rst_n pulse right after a BIST start in the TAP");
    check_no_bist("after a BIST start cut by rst_n");
    model_clear();
    configure_spread();
    readout("readout after rst_n, all zero", 0, 0);
    check_status_clean("jtag");
  endtask

  // ---------------------------------------------------------------------
  // Run jtag, part: the answer that a poll shows belongs to the last start

  // Start a second run once the first run's automatic clear is over, and poll straight from the start's Update-DR.
  // Then start a third during the second run's automatic clear, which the arbiter refuses.
  task automatic tap_restart();
    logic [MBIST_BITS-1:0] start_captured;
    logic [MBIST_BITS-1:0] captured;
    logic [31:0] status;
    realtime start_time;
    bit busy_seen;
    read_status(status);
    if (!status[ST_BIST_DONE] || status[ST_BIST_BUSY] || status[ST_CLEAR_BUSY] || status[ST_PENDING])
      fail($sformatf("STATUS 0x%08h before the second start, expected the first run's BIST_DONE alone", status));
    tap_mbist_start_poll(start_captured, captured);
    start_time = dr_update_time;
    note($sformatf("second start: the start scan reads 0x%0h, the poll from its Update-DR 0x%0h", start_captured,
                   captured));
    if (!start_captured[MB_DONE] || start_captured[MB_REQ] != start_captured[MB_ACK])
      fail($sformatf("the second start scan reads 0x%0h, expected the first run's answer", start_captured));
    if (captured[MB_REQ] == start_captured[MB_REQ])
      fail($sformatf("the poll after the second start reads 0x%0h, the request did not toggle", captured));
    if (captured[MB_DONE] || captured[MB_REFUSED])
      fail($sformatf("the poll from the second start's Update-DR reads 0x%0h, BIST_DONE %0d, REFUSED %0d",
                     captured, captured[MB_DONE], captured[MB_REFUSED]));
    check_mbist_capture(captured);
    read_status(status);
    if (!status[ST_BIST_BUSY] || status[ST_BIST_DONE])
      fail($sformatf("STATUS 0x%08h after the second start, expected BIST_BUSY without BIST_DONE", status));
    tap_wait_bist("second run", start_time, 1000.0, status);
    if (!status[ST_CLEAR_BUSY]) fail($sformatf("STATUS 0x%08h, the second run's automatic clear is over", status));

    // Start during the automatic clear
    tap_mbist(1'b1, captured);
    tap_poll_answer("start during the automatic clear", 1'b1, dr_update_time, 100.0, captured, busy_seen);
    read_status(status);
    if (busy_seen || !status[ST_REFUSED] || !status[ST_BIST_DONE] || status[ST_BIST_BUSY] || status[ST_PENDING])
      fail($sformatf("STATUS 0x%08h after a start during the automatic clear, expected it refused", status));
    spi_write(REG_STATUS, 32'h0000_0100);
    wait_idle(200.0);

    // Keep REFUSED in the register until the next start
    tap_mbist(1'b0, captured);
    if (!captured[MB_REFUSED] || captured[MB_DONE] || captured[MBIST_BITS-1:8] != faulty_banks[NUM_BANKS-1:0])
      fail($sformatf("MBIST reads 0x%0h after the clear, expected REFUSED and the second run's result", captured));
    spi_expect(REG_BIST_RESULT, faulty_banks, "BIST_RESULT after the refused start");
    note("a start during the automatic clear is refused, and the second run's result stays");
  endtask

  // Start BIST from the TAP while RUN is 1, then while a frame's tail cannot end, both with BIST_DONE still set by
  // the last run. The first start is refused. The second is taken but waits for DRAINED, and no poll may show
  // BIST_DONE until its own run has ended.
  task automatic tap_start_pending();
    localparam int PENDING_POLLS = 4;
    logic [MBIST_BITS-1:0] start_captured;
    logic [MBIST_BITS-1:0] captured;
    logic [31:0] status;
    realtime release_time;
    bit busy_seen;
    configure_spread();
    start_frame();
    tap_mbist(1'b1, captured);
    tap_poll_answer("start while RUN is 1", 1'b1, dr_update_time, 100.0, captured, busy_seen);
    read_status(status);
    if (busy_seen || !status[ST_REFUSED] || !status[ST_BIST_DONE] || status[ST_BIST_BUSY] || status[ST_PENDING])
      fail($sformatf("STATUS 0x%08h after a start while RUN is 1, expected it refused", status));
    spi_write(REG_STATUS, 32'h0000_0100);

    // End the frame with the event clock stopped in the tail, so that DRAINED stays 0
    hold_in_tail(spread_event());
    #(200.0);
    read_status(status);
    if (status[ST_DRAINED] || status[ST_PENDING] || !status[ST_BIST_DONE] || status[ST_REFUSED])
      fail($sformatf("STATUS 0x%08h with the tail held, expected BIST_DONE without DRAINED", status));

    // Start and poll straight from Update-DR, before the core can have answered, while the register still holds
    // the refusal of the start before
    tap_mbist_start_poll(start_captured, captured);
    note($sformatf("start with the tail held: the start scan reads 0x%0h, the poll from its Update-DR 0x%0h",
                   start_captured, captured));
    if (!start_captured[MB_REFUSED] || start_captured[MB_DONE])
      fail($sformatf("the start scan reads 0x%0h, expected the refusal of the start while RUN is 1", start_captured));
    if (captured[MB_REQ] == start_captured[MB_REQ])
      fail($sformatf("the poll after the start with the tail held reads 0x%0h, the request did not toggle", captured));
    if (captured[MB_DONE] || captured[MB_REFUSED])
      fail($sformatf("the poll from the pending start's Update-DR reads 0x%0h, BIST_DONE %0d, REFUSED %0d", captured,
                     captured[MB_DONE], captured[MB_REFUSED]));
    check_mbist_capture(captured);
    read_status(status);
    if (!status[ST_PENDING] || !status[ST_BIST_DONE] || status[ST_BIST_BUSY] || status[ST_REFUSED])
      fail($sformatf("STATUS 0x%08h after a start with the tail held, expected the request pending", status));

    // Poll while the request waits
    for (int poll = 1; poll <= PENDING_POLLS; poll++) begin
      tap_mbist(1'b0, captured);
      if (captured[MB_DONE] || captured[MB_REFUSED] || captured[MB_REQ] == captured[MB_ACK])
        fail($sformatf("poll %0d of a pending start reads 0x%0h, expected no answer before its run", poll, captured));
      #(5000.0);
    end
    read_status(status);
    if (!status[ST_PENDING] || !status[ST_BIST_DONE])
      fail($sformatf("STATUS 0x%08h after the polls, expected the request still pending", status));
    note($sformatf("%0d polls of a pending start read no answer while STATUS.BIST_DONE is the last run's",
                   PENDING_POLLS));

    // Release the event clock, which lets the tail end and the run start
    release_time = $realtime;
    ev_clock_stopped = 1'b0;
    tap_wait_bist("pending start", release_time, 1000.0, status);
    wait_idle(200.0);
    sender_reset_log();
    model_clear();
    note("the pending start answered with its own run");
  endtask

  // Build an event for one bin of the reset configuration, in segment 0, where the plane is the sum of both rings
  function automatic logic [26:0] reset_configuration_event(input int bin, input int prompt);
    logic [26:0] word;
    int plane;
    plane = bin / (64 * 128);
    word = '0;
    if (lor_event((bin / 128) % 64, bin % 128, plane / 2, prompt, 0, word)) word[21:18] = 4'(plane - plane / 2);
    if (map_event(word) != bin) fail($sformatf("no event maps to bin %0d", bin));
    return word;
  endfunction

  // Update the faulty cell of every faulty bank once after the automatic clear, then read out every word
  // The clear writes word 2047 last, so the idle write stage still holds that word with zero data. The update must
  // read the macro, whose stuck bit 21 (bit 5 of lane 1) reads 1, so that lane goes from 32 to 31 and reads back
  // as 63. A cell with a transition fault keeps the 1 that BIST last wrote there through the clear and the update,
  // so it reads the same.
  task automatic stuck_cell_sweep();
    localparam int STUCK_WORD = 2047;
    localparam int STUCK_LANE = 1;
    localparam shortint STUCK_VALUE = 16'h0020;
    int index;
    index = STUCK_WORD * 4 + STUCK_LANE;

    // Send one delayed event to each stuck cell
    start_frame();
    sender_reset_log();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (faulty_banks[bank]) send_queue.push_back(reset_configuration_event(index * NUM_BANKS + bank, 0));
    note($sformatf("one delayed event to lane %0d of word %0d in each of %0d faulty banks", STUCK_LANE, STUCK_WORD,
                   send_queue.size()));
    send_enable = 1'b1;
    wait_sender_empty(20.0);
    send_enable = 1'b0;
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    check_counters("frame on the stuck cells");

    // Sweep every word, with the stuck bit in the update's read and in the readback
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (faulty_banks[bank]) model_banks[bank][index] = (STUCK_VALUE - 16'sd1) | STUCK_VALUE;
    set_ro_last(STUCK_WORD);
    ro_received.delete();
    spi_write(REG_CTRL, CTRL_READOUT);
    collect_readout("sweep of every word with the stuck cells updated", 4000.0);
  endtask

  task automatic check_no_bist(input string what);
    logic [31:0] status;
    logic [MBIST_BITS-1:0] captured;
    wait_idle(200.0);
    repeat (3) begin
      read_status(status);
      if (status[ST_BIST_BUSY] || status[ST_BIST_DONE] || status[ST_CLEAR_BUSY])
        fail($sformatf("%s: STATUS 0x%08h, BIST runs", what, status));
    end
    tap_mbist(1'b0, captured);
    if (captured[5:0] != 6'b000000 || captured[MBIST_BITS-1:8] != '0)
      fail($sformatf("%s: MBIST reads 0x%0h, expected no request and no result", what, captured));
    note($sformatf("%s: no BIST", what));
  endtask

  // ---------------------------------------------------------------------
  // Run: vectors

  localparam int VECTOR_WORDS = 32768;
  logic [31:0] vector_words[VECTOR_WORDS];

  task automatic test_vectors();
    string file;
    int position;
    int cases;
    int events;
    int length;
    logic [31:0] registers[5];
    logic [31:0] expected_counters[3];
    shortint expected[$];
    file = $sformatf("tests/cases/vectors_nb%0d.hex", NUM_BANKS);
    foreach (vector_words[i]) vector_words[i] = 32'hDEAD_BEEF;
    $readmemh(file, vector_words);
    if (vector_words[0] !== NUM_BANKS) fail($sformatf("%s does not hold vectors for %0d banks", file, NUM_BANKS));
    cases = vector_words[1];
    position = 2;
    note($sformatf("%0d cases from %s", cases, file));

    for (int c = 0; c < cases; c++) begin
      // Load the configuration
      for (int i = 0; i < 5; i++) registers[i] = vector_words[position + i];
      events = vector_words[position + 5];
      length = vector_words[position + 6];
      for (int i = 0; i < 3; i++) expected_counters[i] = vector_words[position + 7 + i];
      position = position + 10;
      configure(registers[0][6:0], registers[0][8], registers[1][2:0], registers[1][11:8], registers[2][5:0],
                registers[2][13:8], registers[3][3:0], registers[3][11:8], registers[4][10:0]);
      if (readout_length(cfg_ro_last) != length) fail("vector file readout length differs from RO_LAST");

      // Send the case's events
      start_frame();
      sender_reset_log();
      for (int i = 0; i < events; i++) send_queue.push_back(vector_words[position + i][26:0]);
      position = position + events;
      send_enable = 1'b1;
      wait_sender_empty(200.0);
      send_enable = 1'b0;
      void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));

      // Hold the bench's model to the generated results
      if (model_events != expected_counters[0] || model_dropped != expected_counters[1] ||
          model_updates != expected_counters[2])
        fail($sformatf("case %0d: bench model counts %0d/%0d/%0d, vectors %0d/%0d/%0d", c, model_events,
                       model_dropped, model_updates, expected_counters[0], expected_counters[1],
                       expected_counters[2]));
      model_readout(cfg_ro_last, 1'b0, expected);
      foreach (expected[n]) begin
        if (expected[n] !== vector_words[position + n][15:0])
          fail($sformatf("case %0d: bench model counter %0d is %0d, vectors %0d", c, n, expected[n],
                         $signed(vector_words[position + n][15:0])));
      end

      // Read out and compare with the vectors
      ro_received.delete();
      ro_stall_percent = 15;
      spi_write(REG_CTRL, CTRL_READOUT);
      collect_readout($sformatf("vector case %0d", c), 500.0);
      position = position + length;
      check_counters($sformatf("vector case %0d", c));

      // Clear the words beyond the sweep for the next case
      spi_write(REG_CTRL, CTRL_CLEAR);
      wait_idle(200.0);
      model_clear();
    end
    check_status_clean("vectors");
  endtask

  // ---------------------------------------------------------------------
  // Run: saturation

  logic [26:0] clamp_event;

  task automatic expect_saturated(input bit expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[ST_SATURATED] !== expected)
      fail($sformatf("%s: STATUS 0x%08h, SATURATED expected %0d", what, status, expected));
    note($sformatf("%s: SATURATED %0d", what, expected));
  endtask

  task automatic send_events(input logic [26:0] word, input int count);
    sender_reset_log();
    repeat (count) send_queue.push_back(word);
    send_enable = 1'b1;
    wait_sender_empty(20.0);
    send_enable = 1'b0;
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
  endtask

  // Meet the arrival of a clamp's flag with a W1C write of SATURATED or with a rise of RUN
  // The event waits in the tail and is released at a fixed cycle, and the write starts write_cycle cycles after the
  // same even cycle. Each step of write_cycle moves the write by one core edge against a fixed arrival.
  task automatic meet_step(input bit by_run, input int write_cycle, input int release_cycle, output bit saturated);
    logic [31:0] status;
    string write_name;
    write_name = "W1C write";
    if (by_run) write_name = "RUN rise";
    if (!by_run) start_frame();
    hold_in_tail(clamp_event);
    if (by_run) timed_access(1'b1, REG_CTRL, CTRL_RUN, write_cycle, release_cycle, status);
    else timed_access(1'b1, REG_STATUS, 32'h0000_0800, write_cycle, release_cycle, status);
    model_add(clamp_event);
    if (by_run) wait_port_open(20.0);
    read_status(status);
    saturated = status[ST_SATURATED];
    note($sformatf("%s at cycle %0d, clamp released at %0d: SATURATED %0d", write_name, write_cycle, release_cycle,
                   saturated));
  endtask

  // Find the last write cycle that leaves the flag set, and check the cycle before it
  task automatic meet_search(input bit by_run, input int release_cycle, output int last_set);
    localparam int SEARCH_CYCLES = 80;
    int late;
    int middle;
    bit saturated;
    string write_name;
    write_name = "W1C write";
    if (by_run) write_name = "RUN rise";
    last_set = 0;
    late = SEARCH_CYCLES;
    meet_step(by_run, last_set, release_cycle, saturated);
    if (!saturated) fail("a write well before the clamp's arrival leaves SATURATED clear");
    meet_step(by_run, late, release_cycle, saturated);
    if (saturated) fail("a write well after the clamp's arrival leaves SATURATED set");
    while (late - last_set > 1) begin
      middle = (last_set + late) / 2;
      meet_step(by_run, middle, release_cycle, saturated);
      if (saturated) last_set = middle;
      else late = middle;
    end
    meet_step(by_run, last_set - 1, release_cycle, saturated);
    if (!saturated) fail("a write one edge before the last one that keeps SATURATED clears it");
    note($sformatf("%s: SATURATED stays set up to the write at cycle %0d and clears from cycle %0d on", write_name,
                   last_set, late));
  endtask

  // Read STATUS around the arrival of the flag of a frame's last update, which clamps
  task automatic drained_step(input int read_cycle, input int release_cycle, output logic [31:0] status);
    start_frame();
    hold_in_tail(clamp_event);
    timed_access(1'b0, REG_STATUS, 32'h0, read_cycle, release_cycle, status);
    model_add(clamp_event);
    note($sformatf("STATUS read at cycle %0d, clamp released at %0d: 0x%08h", read_cycle, release_cycle, status));
    if (status[ST_DRAINED] && !status[ST_SATURATED])
      fail($sformatf("STATUS 0x%08h shows DRAINED before the last update's clamp", status));
  endtask

  // Find the first read cycle whose snapshot shows a STATUS bit, given an early read without it and a late one with it
  task automatic drained_search(input int status_bit, input int early, input int late, input int release_cycle,
                                output int first_set);
    int middle;
    logic [31:0] status;
    while (late - early > 1) begin
      middle = (early + late) / 2;
      drained_step(middle, release_cycle, status);
      if (status[status_bit]) late = middle;
      else early = middle;
    end
    first_set = late;
  endtask

  task automatic test_saturation();
    localparam int SEARCH_CYCLES = 64;
    int          limit_banks[NUM_BANKS];
    logic [26:0] limit_events[NUM_BANKS];
    logic [26:0] up_event;
    logic [26:0] down_event;
    logic [31:0] status;
    int release_cycle;
    int last_set_clear;
    int last_set_rise;
    int first_saturated;
    int first_drained;
    configure_single_view();

    // Take lane 0 of word 0 in every bank, to +32767 in even banks and -32768 in odd ones
    // Every bank registers its own flag and the two strips merge them on separate paths, so each bank clamps alone
    // and each strip clamps at both limits.
    foreach (limit_banks[i]) limit_banks[i] = i;
    foreach (limit_events[i]) limit_events[i] = event_for_bin(limit_banks[i], (limit_banks[i] % 2 == 0) ? 1 : 0, 15);
    up_event = limit_events[0];
    down_event = limit_events[1];
    clamp_event = up_event;
    note($sformatf("bin 0 takes prompt events %07h, bin 1 delayed events %07h", up_event, down_event));

    // Drive those bins to their limits without a clamp
    outrun_core(SPREAD_CYCLES_PER_UPDATE);
    start_frame();
    expect_saturated(1'b0, "first frame");
    for (int step = 0; step < 32768; step++) begin
      foreach (limit_events[i]) if (step != 0 || limit_banks[i] % 2 != 0) send_queue.push_back(limit_events[i]);
    end
    note($sformatf("sending %0d events to bins 0 to %0d", send_queue.size(), NUM_BANKS - 1));
    sender_reset_log();
    send_enable = 1'b1;
    wait_sender_empty(5000.0);
    send_enable = 1'b0;
    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
    ev_period_ns = EV_PERIOD_NS;
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    foreach (limit_banks[i])
      if (model_count(limit_banks[i]) != ((limit_banks[i] % 2 == 0) ? 32767 : -32768))
        fail("the model does not reach the limits");
    expect_saturated(1'b0, "a bin of every bank at its limit without a clamp");
    check_counters("frame up to the limits");

    // Clamp in each bank alone
    start_frame();
    foreach (limit_events[i]) begin
      spi_write(REG_STATUS, 32'h0000_0800);
      send_events(limit_events[i], 1);
      expect_saturated(1'b1, $sformatf("a clamp at %0d in bank %0d", (limit_banks[i] % 2 == 0) ? 32767 : -32768,
                                       limit_banks[i]));
    end

    // Clear the flag by W1C, and clamp at each limit again
    spi_write(REG_STATUS, 32'h0000_0800);
    expect_saturated(1'b0, "STATUS written with bit 11 at 1");
    send_events(up_event, 1);
    expect_saturated(1'b1, "a prompt event at +32767");
    spi_write(REG_STATUS, 32'hFFFF_F7FF);
    expect_saturated(1'b1, "STATUS written with bit 11 at 0");
    spi_write(REG_STATUS, 32'h0000_0800);
    expect_saturated(1'b0, "STATUS written with bit 11 at 1");
    send_events(down_event, 1);
    expect_saturated(1'b1, "a delayed event at -32768");
    spi_write(REG_STATUS, 32'h0000_0800);
    expect_saturated(1'b0, "STATUS written with bit 11 at 1");

    // Clamp, then leave the limit with delayed events
    send_events(up_event, 1);
    send_events({1'b0, up_event[25:0]}, 5);
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    if (model_count(0) != 32762) fail("the model does not come down to 32762");
    expect_saturated(1'b1, "end of a frame whose clamped bin came down to 32762");
    check_counters("frame with clamps at both limits");

    // Clear the flag by a rise of RUN, and go back up to the limit without a clamp
    start_frame();
    expect_saturated(1'b0, "RUN risen");
    send_events(up_event, 5);
    expect_saturated(1'b0, "five prompt events from 32762 to 32767");
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    check_counters("frame back up to the limit");

    // Meet the flag's arrival with a W1C write and with a rise of RUN, on the same edges
    lock_event_clock(1'b1);
    release_cycle = int'((SPI_LEAD_NS + 39.0 * (SPI_HIGH_NS + SPI_LOW_NS)) / clk_period_ns) + 40;
    meet_search(1'b0, release_cycle, last_set_clear);
    check_counters("frame of the last W1C step");
    start_frame();
    meet_search(1'b1, release_cycle, last_set_rise);
    if (last_set_rise != last_set_clear)
      fail($sformatf("a W1C write keeps SATURATED up to cycle %0d, a rise of RUN up to cycle %0d", last_set_clear,
                     last_set_rise));

    // Read STATUS around the last flag's arrival, which DRAINED must follow by three edges
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    release_cycle = int'((SPI_LEAD_NS + 7.0 * (SPI_HIGH_NS + SPI_LOW_NS)) / clk_period_ns) + SEARCH_CYCLES / 2;
    drained_step(0, release_cycle, status);
    if (status[ST_SATURATED] || status[ST_DRAINED]) fail($sformatf("STATUS 0x%08h before the clamp", status));
    drained_step(SEARCH_CYCLES, release_cycle, status);
    if (!status[ST_DRAINED]) fail($sformatf("STATUS 0x%08h well after the clamp, DRAINED is clear", status));
    drained_search(ST_SATURATED, 0, SEARCH_CYCLES, release_cycle, first_saturated);
    drained_search(ST_DRAINED, first_saturated - 1, SEARCH_CYCLES, release_cycle, first_drained);
    note($sformatf("STATUS shows SATURATED from the read at cycle %0d and DRAINED from %0d", first_saturated,
                   first_drained));
    if (first_drained - first_saturated < 3)
      fail($sformatf("DRAINED rises %0d edges after the last flag's arrival, at least 3 expected",
                     first_drained - first_saturated));
    spi_write(REG_CTRL, 32'h0);
    wait_idle(50.0);
    check_counters("frame of the last STATUS read");
    lock_event_clock(1'b0);
    sender_reset_log();

    // Read out, clear and test the banks with the bins at their limits, none of which may set the flag
    spi_write(REG_STATUS, 32'h0000_0800);
    expect_saturated(1'b0, "STATUS written with bit 11 at 1");
    set_ro_last(0);
    readout("word 0 with a bin of every bank at its limit", 0, 0);
    expect_saturated(1'b0, "readout of bins at the limits");
    spi_write(REG_CTRL, CTRL_CLEAR);
    wait_idle(200.0);
    expect_saturated(1'b0, "clear");
    spi_write(REG_CTRL, CTRL_BIST);
    wait_idle(1000.0);
    read_status(status);
    if (!status[ST_BIST_DONE] || status[ST_BIST_FAIL] || status[ST_SATURATED])
      fail($sformatf("STATUS 0x%08h after BIST, expected BIST_DONE alone", status));
    note("BIST passed, SATURATED 0");
    model_clear();
    set_ro_last(ro_last_for(SINGLE_BINS));
    readout("sweep after BIST, all zero", 0, 0);
    check_status_clean("saturation");
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  // Run each test in a process of its own, which keeps the generated code of each process small
  localparam string TEST_NAMES[12] = '{"workload", "core_rate", "single_bank", "spi", "readout", "frame_tail",
                                       "reset_rst_n", "reset_ev", "bist", "jtag", "vectors", "saturation"};
  int test_index;
  bit test_finished;

  initial begin
    #(1.0);
    wait (test_index == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 2);
    test_core_rate();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 3);
    test_single_bank();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 4);
    test_spi();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 5);
    test_readout();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 6);
    test_frame_tail();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 7);
    test_reset_rst_n();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 8);
    test_reset_ev();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 9);
    test_bist();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 10);
    test_jtag();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 11);
    test_vectors();
    test_finished = 1'b1;
  end

  initial begin
    #(1.0);
    wait (test_index == 12);
    test_saturation();
    test_finished = 1'b1;
  end

  initial begin
    // Drive every input before the first edge
    clk = 1'b0;
    ev_clk = 1'b0;
    jtag_tck = 1'b0;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    ev_data = '0;
    ev_valid = 1'b0;
    ro_ready = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    miso_probe_low = 1'b0;
    tdo_probe_low = 1'b0;
    spi_busy = 1'b0;
    spi_request_valid = 1'b0;
    spi_in_reset = 1'b0;
    test_index = 0;
    test_finished = 1'b0;
    core_cycle = 0;
    ev_edge = 0;
    ev_clock_stopped = 1'b0;
    ev_clock_locked = 1'b0;
    release_cycle_at = -1;
    core_clock_stopped = 1'b0;
    afull_history = 5'b11111;
    afull_fall_edge = -1;
    send_enable = 1'b0;
    send_queue.delete();
    sender_reset_log();
    ro_stall_percent = 0;
    ro_stall_at = -1;
    ro_idle_expected = 1'b0;
    ro_check_enable = 1'b0;
    ro_hold = 1'b0;
    ro_received.delete();
    model_clear();
    model_start_frame();
    use_reset_configuration();

    // Read the run's options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 11.111;
    if (!$value$plusargs("sram_fault_banks=%h", faulty_banks)) faulty_banks = '0;
    if (!$value$plusargs("sram_transition_banks=%h", transition_banks)) transition_banks = '0;
    faulty_banks = (faulty_banks | transition_banks) & ((32'h1 << NUM_BANKS) - 1);
    ev_period_ns = EV_PERIOD_NS;
    void'($urandom(seed));
    note($sformatf("core clock %0.3f ns, %0d banks, seed %0d", clk_period_ns, NUM_BANKS, seed));

    // Start the spi run in test mode, with the clocks held until its reset
    if (test_name == "spi") begin
      test_mode = 1'b1;
      core_clock_stopped = 1'b1;
      ev_clock_stopped = 1'b1;
    end
    fork
      run_core_clock();
      run_event_clock();
      run_jtag_clock();
      watch_miso();
      watch_readout_port();
      watch_tdo();
      watchdog();
    join_none

    if (test_name == "spi") test_mode_power_up();
    power_on_reset();
    note("reset released");
    if (test_name != "spi") wait_idle(200.0);

    test_index = 0;
    foreach (TEST_NAMES[i]) if (TEST_NAMES[i] == test_name) test_index = i + 1;
    if (test_index == 0) fail($sformatf("unknown test %s", test_name));
    wait (test_finished);

    if (ro_received.size() != 0) fail($sformatf("%0d counters arrived outside a readout", ro_received.size()));
    note("done");
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs
  task automatic watchdog();
    real limit_us;
    case (test_name)
      "single_bank": limit_us = 4000.0;
      "saturation": limit_us = 8000.0;
      "jtag": limit_us = 6000.0;
      "bist": limit_us = 3000.0;
      default: limit_us = 2500.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", limit_us));
  endtask

endmodule
