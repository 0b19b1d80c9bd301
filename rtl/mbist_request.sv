// JTAG MBIST request handshake

module mbist_request (
  input  logic clk,
  input  logic rst_n,
  input  logic request_toggle,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic refused,
  output logic bist_req,
  output logic ack_toggle,
  output logic ack_refused,
  output logic tap_bist_busy
);

  logic       request_synced;
  logic       request_seen;
  logic [1:0] decide;
  logic       starting;
  logic       answer;

  // Synchronize the TAP's toggle into clk
  sync2 u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // Pulse on each change after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      bist_req     <= 1'b0;
    end else begin
      request_seen <= request_synced;
      bist_req     <= request_synced ^ request_seen;
    end
  end

  // Acknowledge once the request is decided
  // The register file passes the pulse on one edge later and the arbiter answers at the next,
  // so its refusal flag belongs to this request two cycles after the pulse. A refusal is
  // acknowledged at once with ack_refused set. An accepted request is acknowledged once
  // BIST_DONE is 0, that is once its run has cleared the previous run's result, so the TAP
  // never shows an earlier result as the answer. ack_refused settles one edge or more before
  // the acknowledgement toggles, so the TAP reads it with the toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide      <= '0;
      starting    <= 1'b0;
      answer      <= 1'b0;
      ack_refused <= 1'b0;
      ack_toggle  <= 1'b0;
    end else begin
      decide <= {decide[0], bist_req};
      answer <= (decide[1] & refused) | (starting & ~bist_done);
      if (decide[1]) begin
        ack_refused <= refused;
        starting    <= ~refused;
      end else if (~bist_done) begin
        starting    <= 1'b0;
      end
      if (answer) begin
        ack_toggle <= request_seen;
      end
    end
  end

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
