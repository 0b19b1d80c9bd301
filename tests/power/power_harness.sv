// Power activity harness

module power_harness;

  ezhou_hist_tb bench ();

  // Window options
  string   dump_file;
  real     dump_from_ns;
  real     dump_to_ns;

  // Workload window from the event port
  longint  offered;
  realtime steady_from_ns;
  realtime last_offer_ns;

  initial begin
    offered = 0;
    steady_from_ns = 0.0;
    last_offer_ns = 0.0;
  end

  // Count offered events and mark the 256th and the last one. The bench measures its event rate
  // over the same span, which leaves out the pipeline fill.
  always @(posedge bench.ev_clk) begin
    if (bench.rst_n === 1'b1 && bench.ev_valid === 1'b1) begin
      offered = offered + 1;
      if (offered == 256) steady_from_ns = $realtime;
      last_offer_ns = $realtime;
    end
  end

  final begin
    $display("WINDOW steady_from_ns %0.1f", steady_from_ns);
    $display("WINDOW last_offer_ns %0.1f", last_offer_ns);
    $display("WINDOW offered %0d", offered);
  end

  // Dump the design's activity over one window, then stop.
  // The simulator dumps the whole model whatever the scope, and read_vcd -scope picks the design from it.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns)) dump_from_ns = 0.0;
      if (!$value$plusargs("dump_to_ns=%f", dump_to_ns)) dump_to_ns = dump_from_ns;
      #(dump_from_ns);
      $display("WINDOW dump starts at %0.1f ns", $realtime);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to_ns - dump_from_ns);
      $display("WINDOW dump ends at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
