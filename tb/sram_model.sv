// Bank SRAM simulation model with fault injection

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [10:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [10:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // Faulty cell of a selected bank
  // A stuck cell reads 1 whatever was written. A cell with a transition fault cannot fall from 1 to 0, but a read
  // during a write returns the written data, so that only a read of the array shows the fault.
  localparam int FAULT_WORD = 2047;
  localparam int FAULT_BIT = 21;

  reg [63:0] memory [0:2047];
  reg [63:0] read_register;
  bit        faulty;
  bit        transition_fault;

  // Select the port, as the macro's BIST multiplexer does
  wire [10:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [63:0] merged = (memory[address] & ~bit_mask) | (data_in & bit_mask);

  // Take the bank number from the instance path and compare it with the plusargs' bank masks
  initial begin
    string path;
    int bank;
    int position;
    logic [31:0] fault_banks;
    logic [31:0] transition_banks;
    faulty = 1'b0;
    transition_fault = 1'b0;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "gen_bank") begin
        position = i + 8;
        while (position < path.len() && (path[position] < "0" || path[position] > "9")) position++;
        bank = 0;
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          bank = bank * 10 + (path[position] - "0");
          position++;
        end
        break;
      end
    end

    // Select the stuck cell
    if (bank >= 0 && bank < 32 && $value$plusargs("sram_fault_banks=%h", fault_banks) && fault_banks[bank]) begin
      faulty = 1'b1;
      $display("SRAM model of bank %0d: bit %0d of word %0d stuck at 1", bank, FAULT_BIT, FAULT_WORD);
    end

    // Select the transition fault
    if (bank >= 0 && bank < 32 && $value$plusargs("sram_transition_banks=%h", transition_banks) &&
        transition_banks[bank]) begin
      transition_fault = 1'b1;
      $display("SRAM model of bank %0d: bit %0d of word %0d cannot fall from 1 to 0", bank, FAULT_BIT, FAULT_WORD);
    end
  end

  // Force the faulty cell on every read
  function automatic [63:0] stuck(input [10:0] word_address, input [63:0] value);
    stuck = value;
    if (faulty && word_address == 11'(FAULT_WORD)) stuck[FAULT_BIT] = 1'b1;
  endfunction

  // Keep a 1 in a cell that cannot fall
  function automatic [63:0] stored(input [10:0] word_address, input [63:0] value);
    stored = value;
    if (transition_fault && word_address == 11'(FAULT_WORD) && memory[word_address][FAULT_BIT] === 1'b1)
      stored[FAULT_BIT] = 1'b1;
  endfunction

  // Write through the mask, and read the old word or the written one
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stored(address, merged);
      if (read) read_register <= stuck(address, merged);
    end else if (enable && read) begin
      read_register <= stuck(address, memory[address]);
    end
  end

  assign A_DOUT = read_register;

endmodule
