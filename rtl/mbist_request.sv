// JTAG MBIST request handshake

module mbist_request (
  input  logic clk,
  input  logic rst_n,
  input  logic request_toggle,
  input  logic bist_busy,
  output logic bist_req,
  output logic ack_toggle,
  output logic tap_bist_busy
);

  logic request_synced;
  logic request_seen;

  // Synchronize the TAP's toggle into clk
  sync2 u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // Pulse on each change after reset, and return the seen copy as the ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      bist_req     <= 1'b0;
    end else begin
      request_seen <= request_synced;
      bist_req     <= request_synced ^ request_seen;
    end
  end

  assign ack_toggle = request_seen;

  // Register the busy flag for the TAP
  // The core decodes it from its owner state, and a decoded value can glitch
  // into the TAP's synchronizer, so only a flop output crosses to tck.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_bist_busy <= 1'b0;
    end else begin
      tap_bist_busy <= bist_busy;
    end
  end

endmodule
