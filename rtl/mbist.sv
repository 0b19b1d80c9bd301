// March C- memory BIST sequencer

module mbist
  import ezhou_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  run,
  output logic                  finish,
  // BIST slice hops
  output logic                  bist_enable,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [WORD_WIDTH-1:0] bist_addr,
  output logic                  bist_pattern,
  output logic                  bist_clear,
  input  logic [NUM_BANKS-1:0]  fail_in,
  // results
  output logic [NUM_BANKS-1:0]  bist_fail,
  output logic                  bist_done
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_ENTER,
    BIST_MARCH,
    BIST_EXIT,
    BIST_LEAVE,
    BIST_FINISH
  } bist_state_t;

  // March C- elements 0 to 5 (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  bist_state_t           state;
  logic [1:0]            step;
  logic                  sequence_clk;
  logic [2:0]            element;
  logic [WORD_WIDTH-1:0] address;
  logic                  phase;
  logic                  background;

  // Current operation
  logic                  two_ops;
  logic                  write_op;
  logic                  value;
  logic                  descending;
  logic                  next_descending;
  logic                  element_end;
  logic                  march_end;
  logic [WORD_WIDTH-1:0] stepped_address;

  // Sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      step <= '0;
    end else begin
      step <= step + 1'b1;
      case (state)
        BIST_IDLE: begin
          step <= '0;
          if (run) begin
            state <= BIST_ENTER;
          end
        end

        BIST_ENTER: begin
          if (step == 2'd1) begin
            state <= BIST_MARCH;
          end
        end

        BIST_MARCH: begin
          step <= '0;
          if (march_end) begin
            state <= BIST_EXIT;
          end
        end

        BIST_EXIT: begin
          if (step == 2'd1) begin
            state <= BIST_LEAVE;
            step <= '0;
          end
        end

        BIST_LEAVE: begin
          if (step == 2'd3) begin
            state <= BIST_FINISH;
          end
        end

        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  assign finish = (state == BIST_FINISH);

  // Decode the March element
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign write_op = (element == 3'd0) || (two_ops && phase);
  assign value = write_op ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign element_end = (!two_ops || phase) && (address == (descending ? '0 : '1));
  assign march_end = element_end && (element == LAST_ELEMENT) && background;

  // Step the address, or keep it where the direction turns
  always_comb begin
    if (element_end && (next_descending != descending)) begin
      stepped_address = address;
    end else if (descending) begin
      stepped_address = address - 1'b1;
    end else begin
      stepped_address = address + 1'b1;
    end
  end

  // Gate the sequence registers outside a run
  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (run || state != BIST_IDLE),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // Walk the elements and both backgrounds
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      background <= 1'b0;
    end else if (state != BIST_MARCH) begin
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      background <= 1'b0;
    end else if (two_ops && !phase) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      address <= stepped_address;
      if (element_end) begin
        element <= (element == LAST_ELEMENT) ? 3'd0 : element + 1'b1;
        if (element == LAST_ELEMENT) begin
          background <= 1'b1;
        end
      end
    end
  end

  // Register the slice commands.
  // ENTER and EXIT keep both ports idle around each change of the BIST enable, as the macro requires.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_enable <= (state == BIST_IDLE) ? run : (state != BIST_LEAVE && state != BIST_FINISH);
      bist_men <= (state == BIST_MARCH);
      bist_wen <= (state == BIST_MARCH) && write_op;
      bist_ren <= (state == BIST_MARCH) && !write_op;
      bist_addr <= address;
      bist_pattern <= value ^ background;
      bist_clear <= (state == BIST_IDLE) && run;
    end
  end

  // Collect the per-bank results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      bist_fail <= fail_in;
      if (state == BIST_ENTER) begin
        bist_done <= 1'b0;
      end else if (state == BIST_FINISH) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
