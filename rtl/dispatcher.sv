// Update dispatcher with per-bank credits

module dispatcher
  import ezhou_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  // addresser hop
  input  logic                  update_valid,
  input  logic [BANK_WIDTH-1:0] update_bank,
  input  update_t               update_data,
  output logic                  dequeue,
  // bank hops
  output logic [NUM_BANKS-1:0]  issue_valid,
  output update_t               issue_data,
  input  logic [NUM_BANKS-1:0]  credit_return,
  // status
  output logic                  idle
);

  localparam int POINTER_WIDTH = $clog2(SKID_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [BANK_WIDTH-1:0] bank;
    update_t               data;
  } skid_entry_t;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fill;
  logic [SKID_DEPTH-1:0]    entry_clk;
  skid_entry_t              entries [SKID_DEPTH];
  skid_entry_t              head;
  logic                     skid_empty;

  logic [NUM_BANKS-1:0]     credit_in;
  logic [CREDIT_WIDTH-1:0]  credits [NUM_BANKS];
  logic [NUM_BANKS-1:0]     has_credit;
  logic [NUM_BANKS-1:0]     credits_full;
  logic                     issue;
  logic                     issue_clk;

  // Store arriving updates behind per-entry clock gates
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (update_valid && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    skid_entry_t entry;

    always_ff @(posedge entry_clk[i]) begin
      entry.bank <= update_bank;
      entry.data <= update_data;
    end

    assign entries[i] = entry;
  end

  // Advance the skid pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (update_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(SKID_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (issue) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(SKID_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + {{POINTER_WIDTH{1'b0}}, update_valid} - {{POINTER_WIDTH{1'b0}}, issue};
    end
  end

  assign skid_empty = (fill == '0);
  assign head = entries[read_pointer];

  // Register the credit returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= credit_return;
    end
  end

  // Issue the head when its bank has a credit
  assign issue = enable && !skid_empty && has_credit[head.bank];

  // Count credits per bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_credit
    logic taken;

    assign taken = issue && head.bank == BANK_WIDTH'(b);
    assign has_credit[b] = (credits[b] != '0);
    assign credits_full[b] = (credits[b] == CREDIT_WIDTH'(QUEUE_DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits[b] <= CREDIT_WIDTH'(QUEUE_DEPTH);
      end else begin
        credits[b] <= credits[b] + {{(CREDIT_WIDTH - 1){1'b0}}, credit_in[b]} - {{(CREDIT_WIDTH - 1){1'b0}}, taken};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_valid[b] <= 1'b0;
      end else begin
        issue_valid[b] <= taken;
      end
    end
  end

  // Register the issued update for the bank hops
  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data <= head.data;
  end

  // Return skid space to the addresser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue <= 1'b0;
    end else begin
      dequeue <= issue;
    end
  end

  // Report an empty dispatcher and empty bank queues
  assign idle = skid_empty && !(|issue_valid) && (&credits_full);

endmodule
