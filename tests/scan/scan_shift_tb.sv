// Scan shift harness
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DOMAINS = 3;
  localparam int MAX_CYCLES = 4096;
  localparam int PHASES = 2;

  // Pattern
  // Each chain gets a 20-bit marker that carries its number, then 0011 repeated. The marker
  // times the arrival, and the body passes every flop through all four transitions.
  localparam int MARKER_BITS = 20;
  localparam int TAIL_CYCLES = 128;
  localparam int MIN_MATCH = MARKER_BITS + 32;

  // Ports
  logic [26:0] ev_data;
  logic        ev_valid;
  logic        ev_clk;
  wire         ev_afull;
  wire  [15:0] ro_data;
  wire         ro_valid;
  logic        ro_ready;
  wire         ro_clk;
  logic        clk;
  logic        rst_n;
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

  logic [15:0] scan_in;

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

  assign ev_data = {11'd0, scan_in};

  // Chain table
  int    chain_domain [CHAINS];
  int    chain_length [CHAINS];
  int    cycle_count [DOMAINS];
  bit    received [CHAINS][MAX_CYCLES];
  string domain_name [DOMAINS] = '{"clk", "ev_clk", "tck"};

  // Results by phase: every clock together, then each clock alone
  int    measured [PHASES][CHAINS];
  string arrived_text [PHASES][CHAINS];

  // Shift clock periods and start offsets
  // The offsets keep the domains' edges apart, as they are asynchronous on the tester.
  function automatic real period_ns(input int domain);
    case (domain)
      0: return 40.0;
      1: return 40.0;
      default: return 100.0;
    endcase
  endfunction

  function automatic real offset_ns(input int domain);
    case (domain)
      0: return 0.0;
      1: return 13.0;
      default: return 7.0;
    endcase
  endfunction

  // Give bit k of the pattern sent into a chain
  function automatic bit sent_bit(input int chain, input int k);
    logic [MARKER_BITS-1:0] marker;
    logic [3:0] body;
    marker = {8'b1111_0000, 4'(chain), ~4'(chain), 4'b1101};
    body = 4'b0011;
    if (k < MARKER_BITS) return marker[MARKER_BITS - 1 - k];
    return body[3 - ((k - MARKER_BITS) % 4)];
  endfunction

  // Drive one domain's clock
  task automatic set_clock(input int domain, input logic value);
    case (domain)
      0: clk = value;
      1: ev_clk = value;
      default: jtag_tck = value;
    endcase
  endtask

  // Shift one domain's chains
  // Each cycle samples scan_out and sets scan_in a quarter period ahead of the rising edge,
  // then gives a rising and a falling edge. A chain of n flops then shows sent bit k at its
  // scan_out after exactly n cycles, including a chain that starts on falling-edge flops.
  task automatic shift_domain(input int domain);
    real period;
    int chains;
    period = period_ns(domain);
    chains = 0;
    for (int b = 0; b < CHAINS; b++) begin
      if (chain_domain[b] == domain) chains++;
    end
    if (chains == 0) return;
    #(offset_ns(domain));
    $display("[%t] shift: %s: %0d chains, %0d clocks of %.0f ns", $realtime, domain_name[domain], chains,
             cycle_count[domain], period);
    for (int k = 0; k < cycle_count[domain]; k++) begin
      #(period / 4);
      for (int b = 0; b < CHAINS; b++) begin
        if (chain_domain[b] == domain) begin
          received[b][k] = ro_data[b];
          scan_in[b] = sent_bit(b, k);
        end
      end
      #(period / 4);
      set_clock(domain, 1'b1);
      #(period / 2);
      set_clock(domain, 1'b0);
    end
    $display("[%t] shift: %s: done", $realtime, domain_name[domain]);
  endtask

  // Find the shift count after which the received stream repeats the sent one to its end
  function automatic int measure_length(input int chain);
    int cycles;
    bit matched;
    cycles = cycle_count[chain_domain[chain]];
    for (int delay = 0; delay <= cycles - MIN_MATCH; delay++) begin
      matched = 1;
      for (int k = delay; k < cycles; k++) begin
        if (received[chain][k] != sent_bit(chain, k - delay)) begin
          matched = 0;
          break;
        end
      end
      if (matched) return delay;
    end
    return -1;
  endfunction

  // Give the received bits from an offset as text
  function automatic string stream_text(input int chain, input int from, input int count);
    string text;
    text = "";
    for (int k = from; k < from + count && k < cycle_count[chain_domain[chain]]; k++) begin
      text = {text, received[chain][k] ? "1" : "0"};
    end
    return text;
  endfunction

  function automatic string sent_text(input int chain, input int count);
    string text;
    text = "";
    for (int k = 0; k < count; k++) begin
      text = {text, sent_bit(chain, k) ? "1" : "0"};
    end
    return text;
  endfunction

  // Read the chain table, giving 0 on a problem
  function automatic bit load_chains();
    string path;
    int file;
    int chain;
    int domain;
    int length;
    int loaded;
    for (int b = 0; b < CHAINS; b++) begin
      chain_domain[b] = -1;
      chain_length[b] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      return 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      return 0;
    end
    loaded = 0;
    while ($fscanf(file, "%d %d %d", chain, domain, length) == 3) begin
      if (chain < 0 || chain >= CHAINS || domain < 0 || domain >= DOMAINS || length < 1 ||
          chain_domain[chain] != -1) begin
        $display("SCAN FAIL: bad chain table line: %0d %0d %0d", chain, domain, length);
        return 0;
      end
      chain_domain[chain] = domain;
      chain_length[chain] = length;
      loaded++;
    end
    $fclose(file);
    if (loaded != CHAINS) begin
      $display("SCAN FAIL: chain table has %0d of %0d chains", loaded, CHAINS);
      return 0;
    end

    // Size each domain's shift to its longest chain plus the pattern's tail
    for (int d = 0; d < DOMAINS; d++) begin
      cycle_count[d] = 0;
    end
    for (int b = 0; b < CHAINS; b++) begin
      if (chain_length[b] + TAIL_CYCLES > cycle_count[chain_domain[b]]) begin
        cycle_count[chain_domain[b]] = chain_length[b] + TAIL_CYCLES;
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      if (cycle_count[d] > MAX_CYCLES) begin
        $display("SCAN FAIL: %s needs %0d shift clocks, more than %0d", domain_name[d], cycle_count[d],
                 MAX_CYCLES);
        return 0;
      end
    end
    return 1;
  endfunction

  // Measure every chain after a phase
  task automatic measure_phase(input int phase);
    for (int b = 0; b < CHAINS; b++) begin
      measured[phase][b] = measure_length(b);
      arrived_text[phase][b] = stream_text(b, chain_length[b], 48);
    end
  endtask

  function automatic string length_text(input int length);
    return (length < 0) ? "none" : $sformatf("%0d", length);
  endfunction

  task automatic run();
    int failures;
    bit passed;

    if (!load_chains()) return;

    // Enter shift with rst_n and jtag_trst_n inactive
    test_mode = 1'b1;
    ev_valid = 1'b1;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    ro_ready = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    clk = 1'b0;
    ev_clk = 1'b0;
    jtag_tck = 1'b0;
    scan_in = 16'd0;

    // Shift every clock domain at once, as the tester does
    $display("[%t] phase 1: all clocks together", $realtime);
    fork
      shift_domain(0);
      shift_domain(1);
      shift_domain(2);
    join
    measure_phase(0);

    // Shift each domain with the other clocks stopped
    // A flop of another domain on a chain then holds its bit and the chain fails. Shifting
    // together can pass such a bit on between the two clocks' edges.
    $display("[%t] phase 2: each clock alone", $realtime);
    for (int d = 0; d < DOMAINS; d++) begin
      shift_domain(d);
    end
    measure_phase(1);

    // Check each chain
    failures = 0;
    $display("      chain clock    expected  together  alone     result");
    for (int b = 0; b < CHAINS; b++) begin
      passed = measured[0][b] == chain_length[b] && measured[1][b] == chain_length[b];
      $display("CHAIN %-5s %-8s %-9s %-9s %-9s %s", $sformatf("%0d", b), domain_name[chain_domain[b]],
               $sformatf("%0d", chain_length[b]), length_text(measured[0][b]), length_text(measured[1][b]),
               passed ? "PASS" : "FAIL");
      if (!passed) failures++;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (measured[phase][b] < 0) begin
          $display("  phase %0d: the pattern never arrived", phase + 1);
          $display("    sent                %s", sent_text(b, 48));
          $display("    received from %4d  %s", chain_length[b], arrived_text[phase][b]);
        end else if (measured[phase][b] != chain_length[b]) begin
          $display("  phase %0d: the pattern arrived after %0d shift clocks, not %0d", phase + 1,
                   measured[phase][b], chain_length[b]);
        end
      end
    end
    if (failures == 0) $display("SCAN PASS: %0d chains shift their pattern with the expected lengths", CHAINS);
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    run();
    $finish;
  end

endmodule
