// Reset synchronizer with test bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic rst_n_released;

  // Assert at once, release after two clock edges
  sync2 #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_async),
    .d     (1'b1),
    .q     (rst_n_released)
  );

  // Bypass in test mode so that scan controls the reset directly
  clock_mux u_bypass (
    .clk0    (rst_n_released),
    .clk1    (rst_n_async),
    .select  (test_mode),
    .clk_out (rst_n_sync)
  );

endmodule
