// Scan clock gate model

// Liberty describes this cell by a state table, which yosys read_liberty leaves out.
// The enable (GATE or SCE) is latched while CLK is low, and GCLK is CLK and the latched enable.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
