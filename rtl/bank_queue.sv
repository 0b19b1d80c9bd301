// Bank conflict queue

module bank_queue
  import ezhou_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,
  input  logic    push,
  input  update_t push_data,
  input  logic    pop,
  output logic    empty,
  output update_t head
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fill;
  logic [QUEUE_DEPTH-1:0]   entry_clk;
  update_t                  entries [QUEUE_DEPTH];

  // Store entries behind per-entry clock gates
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    update_t entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // Advance pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
    end
  end

  // Present the head
  assign empty = (fill == '0);
  assign head = entries[read_pointer];

  // Check that the credits bound the fill
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && fill == (POINTER_WIDTH + 1)'(QUEUE_DEPTH)));
    end
  end

endmodule
