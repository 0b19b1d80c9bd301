// Kit primitives as two-state modules

// The kit's flip-flop primitives are evaluated level by level in Verilator, so a new flop output
// reaches the next flop at the same clock edge. These modules replace them with edge-triggered
// processes, and the build defines _udp_def_ihp_dff_r_ and _udp_def_ihp_dff_sr_1 so that the kit's
// primitive file skips its own. Its latch and multiplexer primitives stay, because a clock gate built
// on a process stops Verilator 5.046 with an internal error when tracing is on. The timing-check
// notifier (v) and the unknown-clock input (xcr) are unused.

module ihp_dff_r (
  output reg q,
  input      v,
  input      clk,
  input      d,
  input      r,
  input      xcr
);

  always @(posedge clk or posedge r) begin
    if (r) q <= 1'b0;
    else q <= d;
  end

endmodule

module ihp_dff_sr_1 (
  output reg q,
  input      v,
  input      clk,
  input      d,
  input      s,
  input      r,
  input      xcr
);

  // Set wins over reset, as in the kit's table
  always @(posedge clk or posedge s or posedge r) begin
    if (s) q <= 1'b1;
    else if (r) q <= 1'b0;
    else q <= d;
  end

endmodule
