// Event FIFO across ev_clk and clk

module async_fifo #(
  parameter int WIDTH     = 27,
  parameter int ADDR_BITS = 4
) (
  // Write side, ev_clk
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_en,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   write_fill,

  // Read side, clk
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_pop,
  output logic                 read_empty,
  output logic [WIDTH-1:0]     read_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   memory [DEPTH];

  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_bin_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_synced;

  logic [ADDR_BITS:0] read_bin;
  logic [ADDR_BITS:0] read_bin_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_synced;
  logic [ADDR_BITS:0] read_bin_synced;

  logic               read_advance;

  // Store the word at the write pointer
  always_ff @(posedge write_clk) begin
    if (write_en) begin
      memory[write_bin[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // Advance the write pointer in binary and Gray
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_en) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Bring the read pointer into ev_clk bit by bit
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : gen_read_gray_sync
    sync2 u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // Convert the synchronized read pointer to binary
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : gen_read_bin
    assign read_bin_synced[bit_index] = ^read_gray_synced[ADDR_BITS:bit_index];
  end

  // Report the fill seen by the write side
  assign write_fill = write_bin - read_bin_synced;

  // Bring the write pointer into clk bit by bit
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : gen_write_gray_sync
    sync2 u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  // Compare Gray pointers for empty
  assign read_empty = read_gray == write_gray_synced;

  // Present the head entry
  assign read_data = memory[read_bin[ADDR_BITS-1:0]];

  // Advance the read pointer in binary and Gray
  assign read_advance  = read_pop & ~read_empty;
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_advance) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
