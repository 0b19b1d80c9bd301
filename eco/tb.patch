Release 1.1 bench: ID 0x2E201001 and the saturation run

--- a/tb/ezhou_hist_tb.sv
+++ b/tb/ezhou_hist_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [6:0] REG_CNT_UPDATES = 7'h12;
   localparam logic [6:0] REG_CNT_PORT_DROP = 7'h13;
 
-  localparam logic [31:0] ID_VALUE = 32'h1E20_1001;
+  localparam logic [31:0] ID_VALUE = 32'h2E20_1001;
 
   // Control bits
   localparam logic [31:0] CTRL_RUN = 32'h01;
@@ -45,6 +45,7 @@
   localparam int ST_REFUSED = 8;
   localparam int ST_OVERFLOW = 9;
   localparam int ST_PENDING = 10;
+  localparam int ST_SATURATED = 11;
 
   // JTAG instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -2554,11 +2555,244 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Run: saturation
+
+  logic [26:0] clamp_event;
+
+  task automatic expect_saturated(input bit expected, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[ST_SATURATED] !== expected)
+      fail($sformatf("%s: STATUS 0x%08h, SATURATED expected %0d", what, status, expected));
+    note($sformatf("%s: SATURATED %0d", what, expected));
+  endtask
+
+  task automatic send_events(input logic [26:0] word, input int count);
+    sender_reset_log();
+    repeat (count) send_queue.push_back(word);
+    send_enable = 1'b1;
+    wait_sender_empty(20.0);
+    send_enable = 1'b0;
+    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
+  endtask
+
+  // Meet the arrival of a clamp's flag with a W1C write of SATURATED or with a rise of RUN
+  // The event waits in the tail and is released at a fixed cycle, and the write starts write_cycle cycles after the
+  // same even cycle. Each step of write_cycle moves the write by one core edge against a fixed arrival.
+  task automatic meet_step(input bit by_run, input int write_cycle, input int release_cycle, output bit saturated);
+    logic [31:0] status;
+    string write_name;
+    write_name = "W1C write";
+    if (by_run) write_name = "RUN rise";
+    if (!by_run) start_frame();
+    hold_in_tail(clamp_event);
+    if (by_run) timed_access(1'b1, REG_CTRL, CTRL_RUN, write_cycle, release_cycle, status);
+    else timed_access(1'b1, REG_STATUS, 32'h0000_0800, write_cycle, release_cycle, status);
+    model_add(clamp_event);
+    if (by_run) wait_port_open(20.0);
+    read_status(status);
+    saturated = status[ST_SATURATED];
+    note($sformatf("%s at cycle %0d, clamp released at %0d: SATURATED %0d", write_name, write_cycle, release_cycle,
+                   saturated));
+  endtask
+
+  // Find the last write cycle that leaves the flag set, and check the cycle before it
+  task automatic meet_search(input bit by_run, input int release_cycle, output int last_set);
+    localparam int SEARCH_CYCLES = 80;
+    int late;
+    int middle;
+    bit saturated;
+    string write_name;
+    write_name = "W1C write";
+    if (by_run) write_name = "RUN rise";
+    last_set = 0;
+    late = SEARCH_CYCLES;
+    meet_step(by_run, last_set, release_cycle, saturated);
+    if (!saturated) fail("a write well before the clamp's arrival leaves SATURATED clear");
+    meet_step(by_run, late, release_cycle, saturated);
+    if (saturated) fail("a write well after the clamp's arrival leaves SATURATED set");
+    while (late - last_set > 1) begin
+      middle = (last_set + late) / 2;
+      meet_step(by_run, middle, release_cycle, saturated);
+      if (saturated) last_set = middle;
+      else late = middle;
+    end
+    meet_step(by_run, last_set - 1, release_cycle, saturated);
+    if (!saturated) fail("a write one edge before the last one that keeps SATURATED clears it");
+    note($sformatf("%s: SATURATED stays set up to the write at cycle %0d and clears from cycle %0d on", write_name,
+                   last_set, late));
+  endtask
+
+  // Read STATUS around the arrival of the flag of a frame's last update, which clamps
+  task automatic drained_step(input int read_cycle, input int release_cycle, output logic [31:0] status);
+    start_frame();
+    hold_in_tail(clamp_event);
+    timed_access(1'b0, REG_STATUS, 32'h0, read_cycle, release_cycle, status);
+    model_add(clamp_event);
+    note($sformatf("STATUS read at cycle %0d, clamp released at %0d: 0x%08h", read_cycle, release_cycle, status));
+    if (status[ST_DRAINED] && !status[ST_SATURATED])
+      fail($sformatf("STATUS 0x%08h shows DRAINED before the last update's clamp", status));
+  endtask
+
+  // Find the first read cycle whose snapshot shows a STATUS bit, given an early read without it and a late one with it
+  task automatic drained_search(input int status_bit, input int early, input int late, input int release_cycle,
+                                output int first_set);
+    int middle;
+    logic [31:0] status;
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      drained_step(middle, release_cycle, status);
+      if (status[status_bit]) late = middle;
+      else early = middle;
+    end
+    first_set = late;
+  endtask
+
+  task automatic test_saturation();
+    localparam int SEARCH_CYCLES = 64;
+    int          limit_banks[4] = '{0, 1, NUM_BANKS / 2, NUM_BANKS / 2 + 1};
+    logic [26:0] limit_events[4];
+    logic [26:0] up_event;
+    logic [26:0] down_event;
+    logic [31:0] status;
+    int release_cycle;
+    int last_set_clear;
+    int last_set_rise;
+    int first_saturated;
+    int first_drained;
+    configure_single_view();
+
+    // Take lane 0 of word 0 in the first two banks of each strip, to +32767 in even banks and -32768 in odd ones
+    // The flags of the two strips merge on separate paths, so each strip clamps at both limits.
+    foreach (limit_events[i]) limit_events[i] = event_for_bin(limit_banks[i], (limit_banks[i] % 2 == 0) ? 1 : 0, 15);
+    up_event = limit_events[0];
+    down_event = limit_events[1];
+    clamp_event = up_event;
+    note($sformatf("bin 0 takes prompt events %07h, bin 1 delayed events %07h", up_event, down_event));
+
+    // Drive those bins to their limits without a clamp
+    ev_period_ns = EV_FAST_PERIOD_NS;
+    start_frame();
+    expect_saturated(1'b0, "first frame");
+    for (int step = 0; step < 32768; step++) begin
+      foreach (limit_events[i]) if (step != 0 || limit_banks[i] % 2 != 0) send_queue.push_back(limit_events[i]);
+    end
+    note($sformatf("sending %0d events to bins 0, 1, %0d and %0d", send_queue.size(), limit_banks[2],
+                   limit_banks[3]));
+    sender_reset_log();
+    send_enable = 1'b1;
+    wait_sender_empty(5000.0);
+    send_enable = 1'b0;
+    void'(log_to_model(64'h7FFF_FFFF_FFFF_FFFF));
+    ev_period_ns = EV_PERIOD_NS;
+    spi_write(REG_CTRL, 32'h0);
+    wait_idle(50.0);
+    foreach (limit_banks[i])
+      if (model_count(limit_banks[i]) != ((limit_banks[i] % 2 == 0) ? 32767 : -32768))
+        fail("the model does not reach the limits");
+    expect_saturated(1'b0, "four bins at their limits without a clamp");
+    check_counters("frame up to the limits");
+
+    // Clamp in each of those banks alone
+    start_frame();
+    foreach (limit_events[i]) begin
+      spi_write(REG_STATUS, 32'h0000_0800);
+      send_events(limit_events[i], 1);
+      expect_saturated(1'b1, $sformatf("a clamp at %0d in bank %0d", (limit_banks[i] % 2 == 0) ? 32767 : -32768,
+                                       limit_banks[i]));
+    end
+
+    // Clear the flag by W1C, and clamp at each limit again
+    spi_write(REG_STATUS, 32'h0000_0800);
+    expect_saturated(1'b0, "STATUS written with bit 11 at 1");
+    send_events(up_event, 1);
+    expect_saturated(1'b1, "a prompt event at +32767");
+    spi_write(REG_STATUS, 32'hFFFF_F7FF);
+    expect_saturated(1'b1, "STATUS written with bit 11 at 0");
+    spi_write(REG_STATUS, 32'h0000_0800);
+    expect_saturated(1'b0, "STATUS written with bit 11 at 1");
+    send_events(down_event, 1);
+    expect_saturated(1'b1, "a delayed event at -32768");
+    spi_write(REG_STATUS, 32'h0000_0800);
+    expect_saturated(1'b0, "STATUS written with bit 11 at 1");
+
+    // Clamp, then leave the limit with delayed events
+    send_events(up_event, 1);
+    send_events({1'b0, up_event[25:0]}, 5);
+    spi_write(REG_CTRL, 32'h0);
+    wait_idle(50.0);
+    if (model_count(0) != 32762) fail("the model does not come down to 32762");
+    expect_saturated(1'b1, "end of a frame whose clamped bin came down to 32762");
+    check_counters("frame with clamps at both limits");
+
+    // Clear the flag by a rise of RUN, and go back up to the limit without a clamp
+    start_frame();
+    expect_saturated(1'b0, "RUN risen");
+    send_events(up_event, 5);
+    expect_saturated(1'b0, "five prompt events from 32762 to 32767");
+    spi_write(REG_CTRL, 32'h0);
+    wait_idle(50.0);
+    check_counters("frame back up to the limit");
+
+    // Meet the flag's arrival with a W1C write and with a rise of RUN, on the same edges
+    lock_event_clock(1'b1);
+    release_cycle = int'((SPI_LEAD_NS + 39.0 * (SPI_HIGH_NS + SPI_LOW_NS)) / clk_period_ns) + 40;
+    meet_search(1'b0, release_cycle, last_set_clear);
+    check_counters("frame of the last W1C step");
+    start_frame();
+    meet_search(1'b1, release_cycle, last_set_rise);
+    if (last_set_rise != last_set_clear)
+      fail($sformatf("a W1C write keeps SATURATED up to cycle %0d, a rise of RUN up to cycle %0d", last_set_clear,
+                     last_set_rise));
+
+    // Read STATUS around the last flag's arrival, which DRAINED must follow by three edges
+    spi_write(REG_CTRL, 32'h0);
+    wait_idle(50.0);
+    release_cycle = int'((SPI_LEAD_NS + 7.0 * (SPI_HIGH_NS + SPI_LOW_NS)) / clk_period_ns) + SEARCH_CYCLES / 2;
+    drained_step(0, release_cycle, status);
+    if (status[ST_SATURATED] || status[ST_DRAINED]) fail($sformatf("STATUS 0x%08h before the clamp", status));
+    drained_step(SEARCH_CYCLES, release_cycle, status);
+    if (!status[ST_DRAINED]) fail($sformatf("STATUS 0x%08h well after the clamp, DRAINED is clear", status));
+    drained_search(ST_SATURATED, 0, SEARCH_CYCLES, release_cycle, first_saturated);
+    drained_search(ST_DRAINED, first_saturated - 1, SEARCH_CYCLES, release_cycle, first_drained);
+    note($sformatf("STATUS shows SATURATED from the read at cycle %0d and DRAINED from %0d", first_saturated,
+                   first_drained));
+    if (first_drained - first_saturated < 3)
+      fail($sformatf("DRAINED rises %0d edges after the last flag's arrival, at least 3 expected",
+                     first_drained - first_saturated));
+    spi_write(REG_CTRL, 32'h0);
+    wait_idle(50.0);
+    check_counters("frame of the last STATUS read");
+    lock_event_clock(1'b0);
+    sender_reset_log();
+
+    // Read out, clear and test the banks with the bins at their limits, none of which may set the flag
+    spi_write(REG_STATUS, 32'h0000_0800);
+    expect_saturated(1'b0, "STATUS written with bit 11 at 1");
+    set_ro_last(0);
+    readout("word 0 with four bins at their limits", 0, 0);
+    expect_saturated(1'b0, "readout of bins at the limits");
+    spi_write(REG_CTRL, CTRL_CLEAR);
+    wait_idle(200.0);
+    expect_saturated(1'b0, "clear");
+    spi_write(REG_CTRL, CTRL_BIST);
+    wait_idle(1000.0);
+    read_status(status);
+    if (!status[ST_BIST_DONE] || status[ST_BIST_FAIL] || status[ST_SATURATED])
+      fail($sformatf("STATUS 0x%08h after BIST, expected BIST_DONE alone", status));
+    note("BIST passed, SATURATED 0");
+    model_clear();
+    set_ro_last(ro_last_for(SINGLE_BINS));
+    readout("sweep after BIST, all zero", 0, 0);
+    check_status_clean("saturation");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Main sequence
 
   // Run each test in a process of its own, which keeps the generated code of each process small
-  localparam string TEST_NAMES[11] = '{"workload", "core_rate", "single_bank", "spi", "readout", "frame_tail",
-                                       "reset_rst_n", "reset_ev", "bist", "jtag", "vectors"};
+  localparam string TEST_NAMES[12] = '{"workload", "core_rate", "single_bank", "spi", "readout", "frame_tail",
+                                       "reset_rst_n", "reset_ev", "bist", "jtag", "vectors", "saturation"};
   int test_index;
   bit test_finished;
 
@@ -2640,6 +2874,13 @@
   end
 
   initial begin
+    #(1.0);
+    wait (test_index == 12);
+    test_saturation();
+    test_finished = 1'b1;
+  end
+
+  initial begin
     // Drive every input before the first edge
     clk = 1'b0;
     ev_clk = 1'b0;
@@ -2730,6 +2971,7 @@
     real limit_us;
     case (test_name)
       "single_bank": limit_us = 4000.0;
+      "saturation": limit_us = 5000.0;
       "bist", "jtag": limit_us = 3000.0;
       default: limit_us = 2500.0;
     endcase
