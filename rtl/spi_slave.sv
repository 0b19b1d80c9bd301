// SPI mode 0 slave, oversampled on clk

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // SPI pins
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,

  // Register access
  output logic [6:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        write_strobe,
  output logic [6:0]  write_addr,
  output logic [31:0] write_data
);

  localparam int FRAME_BITS   = 40;
  localparam int HEADER_BITS  = 8;

  logic        sclk_synced;
  logic        cs_n_synced;
  logic        mosi_synced;
  logic        sclk_last;
  logic        sclk_rise;
  logic        bit_taken;

  logic [5:0]  bit_count;
  logic [38:0] receive_shift;
  logic [31:0] transmit_shift;
  logic        snapshot_due;
  logic        write_due;

  // Synchronize the pins into clk
  sync2 u_sync_sclk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk_synced)
  );

  sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_cs_n (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_synced)
  );

  sync2 u_sync_mosi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_synced)
  );

  // Detect the synchronized rising edge of sclk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
    end else begin
      sclk_last <= sclk_synced;
    end
  end

  assign sclk_rise = sclk_synced & ~sclk_last;
  assign bit_taken = sclk_rise & ~cs_n_synced & (bit_count != 6'(FRAME_BITS));

  // Shift in MOSI and count the frame's bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count     <= '0;
      receive_shift <= '0;
    end else if (cs_n_synced) begin
      bit_count     <= '0;
    end else if (bit_taken) begin
      bit_count     <= bit_count + 1'b1;
      receive_shift <= {receive_shift[37:0], mosi_synced};
    end
  end

  // Schedule the snapshot after bit 8 and the write after bit 40
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_due <= 1'b0;
      write_due    <= 1'b0;
    end else begin
      snapshot_due <= bit_taken & (bit_count == 6'(HEADER_BITS - 1));
      write_due    <= bit_taken & (bit_count == 6'(FRAME_BITS - 1)) & receive_shift[38];
    end
  end

  // Load the read data once, then shift it after each later rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transmit_shift <= '0;
    end else if (cs_n_synced) begin
      transmit_shift <= '0;
    end else if (snapshot_due) begin
      transmit_shift <= read_data;
    end else if (sclk_rise) begin
      transmit_shift <= {transmit_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = transmit_shift[31];

  // Enable the pad from a register that loads nothing else, so that, like the data, the enable
  // leaves a register beside the pad within the valid time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso_en <= 1'b0;
    end else begin
      spi_miso_en <= ~cs_n_synced;
    end
  end

  // Decode the frame for the register file
  assign read_addr    = receive_shift[6:0];
  assign write_strobe = write_due & ~cs_n_synced;
  assign write_addr   = receive_shift[38:32];
  assign write_data   = receive_shift[31:0];

endmodule
