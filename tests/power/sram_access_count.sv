// SRAM clock count by access type

// Count the rising edges of each SRAM clock pin in the dump window, by the pin's memory, write and
// read enables as the Liberty's internal power conditions list them. OpenSTA weighs those conditions
// by each enable's own duty, which undercounts accesses when the enables rise together.

module sram_access_count (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire A_BIST_CLK,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN
);

  real    count_from_ns;
  real    count_to_ns;
  longint functional_edges[8];
  longint bist_edges[8];

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", count_from_ns)) count_from_ns = -1.0;
    if (!$value$plusargs("dump_to_ns=%f", count_to_ns)) count_to_ns = -1.0;
    for (int i = 0; i < 8; i++) begin
      functional_edges[i] = 0;
      bist_edges[i] = 0;
    end
  end

  // Index the enables as {MEN, WEN, REN}
  always @(posedge A_CLK) begin
    if ($realtime >= count_from_ns && $realtime < count_to_ns)
      functional_edges[{A_MEN, A_WEN, A_REN}] = functional_edges[{A_MEN, A_WEN, A_REN}] + 1;
  end

  always @(posedge A_BIST_CLK) begin
    if ($realtime >= count_from_ns && $realtime < count_to_ns)
      bist_edges[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}] = bist_edges[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}] + 1;
  end

  final begin
    if (count_to_ns > count_from_ns) begin
      $display("SRAM_EDGES A_CLK %0d %0d %0d %0d %0d %0d %0d %0d", functional_edges[0], functional_edges[1],
               functional_edges[2], functional_edges[3], functional_edges[4], functional_edges[5],
               functional_edges[6], functional_edges[7]);
      $display("SRAM_EDGES A_BIST_CLK %0d %0d %0d %0d %0d %0d %0d %0d", bist_edges[0], bist_edges[1],
               bist_edges[2], bist_edges[3], bist_edges[4], bist_edges[5], bist_edges[6], bist_edges[7]);
    end
  end

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist sram_access_count u_access_count (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_WEN      (A_WEN),
  .A_REN      (A_REN),
  .A_BIST_CLK (A_BIST_CLK),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_WEN (A_BIST_WEN),
  .A_BIST_REN (A_BIST_REN)
);
