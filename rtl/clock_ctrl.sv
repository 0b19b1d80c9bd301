// Readout clock divider and test clock mux

module clock_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic ro_div_clk,
  output logic ro_clk_forward
);

  logic divider;
  logic divided_clk;

  // Divide the core clock by two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // Buffer the divider output, whose pin is the source of ro_div_clk
  (* keep *)
  sg13g2_buf_2 u_ro_div_buf (
    .A (divider),
    .X (divided_clk)
  );

  // Forward the divided clock to the ro_clk pad
  assign ro_clk_forward = divided_clk;

  // Clock the readout port from clk in test mode
  clock_mux u_test_clock_mux (
    .clk0    (divided_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ro_div_clk)
  );

endmodule
