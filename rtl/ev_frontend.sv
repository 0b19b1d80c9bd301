// Event port front end

module ev_frontend (
  // Event port, ev_clk
  input  logic        ev_clk,
  input  logic        ev_rst_n,
  input  logic [26:0] ev_data,
  input  logic        ev_valid,
  output logic        ev_afull,

  // Core side, clk
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        ev_reset,
  input  logic        fifo_pop,
  output logic        fifo_empty,
  output logic [26:0] fifo_data,
  output logic        tail_done,
  output logic        overflow,
  output logic [15:0] port_drop_count
);

  localparam int TAIL_CYCLES = 4;
  localparam int DONE_COUNT  = TAIL_CYCLES + 3;
  localparam int AFULL_LEVEL = 8;

  typedef enum logic [1:0] {
    PORT_CLOSED,
    PORT_OPEN,
    PORT_TAIL
  } port_state_t;

  logic        port_enable_synced;
  logic        ev_reset_synced;
  logic        open_request;

  logic [26:0] event_data;
  logic        event_valid;
  logic        event_open;

  port_state_t state;
  port_state_t state_next;
  logic [2:0]  phase_count;
  logic [2:0]  phase_count_next;
  logic        tail_over;

  logic        write_request;
  logic        write_en;
  logic [4:0]  write_fill;
  logic [4:0]  fill_after;
  logic        fifo_full;
  logic [1:0]  write_history;

  logic        overflow_toggle;
  logic        overflow_synced;
  logic        overflow_last;

  logic        port_drop;
  logic [15:0] drop_bin;
  logic [15:0] drop_bin_next;
  logic [15:0] drop_gray;
  logic [15:0] drop_gray_synced;
  logic [15:0] drop_bin_synced;

  // Synchronize the core's controls into ev_clk
  sync2 u_sync_port_enable (
    .clk   (ev_clk),
    .rst_n (ev_rst_n),
    .d     (port_enable),
    .q     (port_enable_synced)
  );

  sync2 u_sync_ev_reset (
    .clk   (ev_clk),
    .rst_n (ev_rst_n),
    .d     (ev_reset),
    .q     (ev_reset_synced)
  );

  assign open_request = port_enable_synced & ~ev_reset_synced;

  // Capture the pads on every edge, with the port state before that edge,
  // which judges the event
  always_ff @(posedge ev_clk) begin
    event_data <= ev_data;
  end

  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      event_valid <= 1'b0;
      event_open  <= 1'b0;
    end else begin
      event_valid <= ev_valid & ~ev_reset_synced;
      event_open  <= (state != PORT_CLOSED);
    end
  end

  // Sequence the port through OPEN, TAIL and CLOSED
  // TAIL lasts TAIL_CYCLES edges, so the events sampled at the TAIL_CYCLES edges after the
  // port leaves OPEN are judged by TAIL.
  always_comb begin
    state_next       = state;
    phase_count_next = phase_count;
    case (state)
      PORT_OPEN: begin
        if (ev_reset_synced) begin
          state_next       = PORT_CLOSED;
          phase_count_next = '0;
        end else if (!port_enable_synced) begin
          state_next       = PORT_TAIL;
          phase_count_next = '0;
        end
      end
      PORT_TAIL: begin
        phase_count_next = phase_count + 1'b1;
        if (ev_reset_synced) begin
          state_next       = PORT_CLOSED;
          phase_count_next = '0;
        end else if (phase_count == 3'(TAIL_CYCLES - 1)) begin
          state_next = PORT_CLOSED;
        end
      end
      default: begin
        if (phase_count != 3'(DONE_COUNT)) begin
          phase_count_next = phase_count + 1'b1;
        end
        if (open_request) begin
          state_next = PORT_OPEN;
        end
      end
    endcase
  end

  // Raise tail_over two edges after the last write the port can make, so the
  // write pointer always reaches clk before the acknowledgement does
  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      state       <= PORT_CLOSED;
      phase_count <= 3'(DONE_COUNT);
      tail_over   <= 1'b1;
    end else begin
      state       <= state_next;
      phase_count <= phase_count_next;
      tail_over   <= (state_next == PORT_CLOSED) & (phase_count_next == 3'(DONE_COUNT));
    end
  end

  // Accept in OPEN and TAIL, drop when the FIFO is full
  assign write_request = event_valid & event_open;
  assign fifo_full     = write_fill[4];
  assign write_en      = write_request & ~fifo_full;

  async_fifo #(
    .WIDTH     (27),
    .ADDR_BITS (4)
  ) u_fifo (
    .write_clk   (ev_clk),
    .write_rst_n (ev_rst_n),
    .write_en    (write_en),
    .write_data  (event_data),
    .write_fill  (write_fill),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_pop    (fifo_pop),
    .read_empty  (fifo_empty),
    .read_data   (fifo_data)
  );

  // Register almost-full from the next state and fill
  assign fill_after = write_fill + {4'b0, write_en};

  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      ev_afull <= 1'b1;
    end else begin
      ev_afull <= (state_next != PORT_OPEN) | (fill_after >= 5'(AFULL_LEVEL));
    end
  end

  // Toggle on every event lost to a full FIFO
  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (write_request & fifo_full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // Count ignored events in binary and Gray
  assign port_drop     = event_valid & ~event_open;
  assign drop_bin_next = drop_bin + 1'b1;

  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      drop_bin  <= '0;
      drop_gray <= '0;
    end else if (port_drop) begin
      drop_bin  <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // Return tail_over to clk
  sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_tail_done (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tail_over),
    .q     (tail_done)
  );

  // Turn each overflow toggle into a clk pulse
  sync2 u_sync_overflow (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_last <= 1'b0;
    end else begin
      overflow_last <= overflow_synced;
    end
  end

  assign overflow = overflow_synced ^ overflow_last;

  // Bring the drop count into clk bit by bit
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_drop_gray_sync
    sync2 u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_gray[bit_index]),
      .q     (drop_gray_synced[bit_index])
    );
  end

  // Convert the count to binary and register it
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_drop_bin
    assign drop_bin_synced[bit_index] = ^drop_gray_synced[15:bit_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_drop_count <= '0;
    end else begin
      port_drop_count <= drop_bin_synced;
    end
  end

  // Check that no write is in flight while tail_over is high, nor in the two cycles before
  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      write_history <= '0;
    end else begin
      write_history <= {write_history[0], write_en};
    end
  end

  always_ff @(posedge ev_clk) begin
    if (ev_rst_n & tail_over) begin
      assert (!write_en & (write_history == 2'b00));
    end
  end

endmodule
