// Bank read-modify-write pipeline

module bank
  import ezhou_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // update hop from the dispatcher
  input  logic                  update_valid,
  input  update_t               update_data,
  output logic                  credit,
  // sweep hop from the readout engine
  input  logic                  sweep_valid,
  input  logic                  sweep_read,
  input  logic [WORD_WIDTH-1:0] sweep_word,
  input  logic [LANE_WIDTH-1:0] send_lane,
  output logic [COUNTER_WIDTH-1:0] send_data,
  // BIST slice hop from the sequencer
  input  logic                  bist_enable,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [WORD_WIDTH-1:0] bist_addr,
  input  logic                  bist_pattern,
  input  logic                  bist_clear,
  output logic                  bist_fail,
  // saturation flag to the register block
  output logic                  saturate_flag
);

  // Hop input registers
  logic                  update_in_valid;
  update_t               update_in_data;
  logic                  update_in_clk;
  logic                  sweep_in_valid;
  logic                  sweep_in_read;
  logic [WORD_WIDTH-1:0] sweep_in_word;

  // BIST slice registers
  logic                  slice_enable;
  logic                  slice_men;
  logic                  slice_wen;
  logic                  slice_ren;
  logic [WORD_WIDTH-1:0] slice_addr;
  logic                  slice_pattern;
  logic                  slice_clear;

  // Queue and issue
  logic                  queue_empty;
  update_t               queue_head;
  logic                  read_slot;
  logic                  sweep_take;
  logic                  pop;
  logic                  issue;
  logic                  issue_read;
  logic [WORD_WIDTH-1:0] issue_word;

  // Operation, capture and write stages
  logic                  op_valid;
  logic                  op_zero;
  update_t               op_data;
  logic                  op_clk;
  logic                  read_done;
  logic                  capture_clk;
  logic [DATA_WIDTH-1:0] capture;
  logic                  forward;
  logic                  write_valid;
  logic [WORD_WIDTH-1:0] write_word;
  logic [DATA_WIDTH-1:0] write_data;
  logic                  write_clk;

  // Add stage
  logic [DATA_WIDTH-1:0]    source;
  logic [COUNTER_WIDTH-1:0] counter;
  logic [COUNTER_WIDTH-1:0] bumped;
  logic                     clamp;
  logic [DATA_WIDTH-1:0]    result;

  // SRAM functional port
  logic                  sram_men;
  logic                  sram_wen;
  logic                  sram_ren;
  logic [WORD_WIDTH-1:0] sram_addr;
  logic [DATA_WIDTH-1:0] sram_dout;
  logic [DATA_WIDTH-1:0] bist_din;

  // BIST compare
  logic                  bist_read_delayed;
  logic                  bist_compare;
  logic                  pattern_delayed;
  logic                  pattern_expected;
  logic [DATA_WIDTH-1:0] expected;

  // Capture the update hop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_in_valid <= 1'b0;
    end else begin
      update_in_valid <= update_valid;
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (update_in_clk)
  );

  always_ff @(posedge update_in_clk) begin
    update_in_data <= update_data;
  end

  // Capture the sweep hop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_in_valid <= 1'b0;
      sweep_in_read <= 1'b0;
      sweep_in_word <= '0;
    end else begin
      sweep_in_valid <= sweep_valid;
      sweep_in_read <= sweep_read;
      sweep_in_word <= sweep_word;
    end
  end

  // Capture the BIST slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_enable <= 1'b0;
      slice_men <= 1'b0;
      slice_wen <= 1'b0;
      slice_ren <= 1'b0;
      slice_addr <= '0;
      slice_pattern <= 1'b0;
      slice_clear <= 1'b0;
    end else begin
      slice_enable <= bist_enable;
      slice_men <= bist_men;
      slice_wen <= bist_wen;
      slice_ren <= bist_ren;
      slice_addr <= bist_addr;
      slice_pattern <= bist_pattern;
      slice_clear <= bist_clear;
    end
  end

  // Queue the updates
  bank_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (update_in_valid),
    .push_data (update_in_data),
    .pop       (pop),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  // Alternate read and write slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // Issue a sweep command or the queue head in a read slot
  assign sweep_take = read_slot && sweep_in_valid;
  assign pop = read_slot && !sweep_in_valid && !queue_empty;
  assign issue = sweep_take || pop;
  assign issue_read = pop || (sweep_take && sweep_in_read);
  assign issue_word = sweep_in_valid ? sweep_in_word : queue_head.word;

  // Return a credit for every pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // Read in read slots and write the write stage in write slots
  assign sram_men = read_slot ? issue_read : write_valid;
  assign sram_wen = !read_slot && write_valid;
  assign sram_ren = read_slot && issue_read;
  assign sram_addr = read_slot ? issue_word : write_word;

  // Drive the BIST data background from two pattern nets
  for (genvar b = 0; b < DATA_WIDTH; b++) begin : gen_bist_din
    assign bist_din[b] = (b % 2 == 1) ? slice_pattern : !slice_pattern;
  end

  sram_2048x64 u_memory (
    .clk       (clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (write_data),
    .dout      (sram_dout),
    .bist_en   (slice_enable),
    .bist_men  (slice_men),
    .bist_wen  (slice_wen),
    .bist_ren  (slice_ren),
    .bist_addr (slice_addr),
    .bist_din  (bist_din)
  );

  // Hold the issued operation for its access and add cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_zero <= 1'b0;
    end else if (read_slot) begin
      op_valid <= issue;
      op_zero <= sweep_take;
    end
  end

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_data.word <= issue_word;
    op_data.lane <= queue_head.lane;
    op_data.prompt <= queue_head.prompt;
  end

  // Mark a read at the last edge, functional or BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= (read_slot && issue_read) || (slice_men && slice_ren);
    end
  end

  // Capture A_DOUT with no logic in between
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= sram_dout;
  end

  // Select the readout lane beside the capture register
  // The capture holds through the readout's send, since the owner stops updates and the sweep issues
  // its next read only after the last lane has gone, so only 16 wires per bank reach the readout.
  assign send_data = capture[send_lane * COUNTER_WIDTH +: COUNTER_WIDTH];

  // Select the forward one cycle ahead, while the write stage writes.
  // Only the result of the immediately preceding read slot can match, so a stale word is never forwarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= write_valid && (write_word == op_data.word);
    end
  end

  // Add one or subtract one with saturation
  assign source = forward ? write_data : capture;
  assign counter = source[op_data.lane * COUNTER_WIDTH +: COUNTER_WIDTH];
  assign clamp = op_data.prompt ? (counter == 16'h7fff) : (counter == 16'h8000);

  always_comb begin
    if (op_data.prompt) begin
      bumped = (counter == 16'h7fff) ? counter : counter + 16'd1;
    end else begin
      bumped = (counter == 16'h8000) ? counter : counter - 16'd1;
    end
  end

  // Merge the lane, or zero the word for a sweep
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (op_zero) begin
        result[l * COUNTER_WIDTH +: COUNTER_WIDTH] = '0;
      end else if (op_data.lane == LANE_WIDTH'(l)) begin
        result[l * COUNTER_WIDTH +: COUNTER_WIDTH] = bumped;
      end else begin
        result[l * COUNTER_WIDTH +: COUNTER_WIDTH] = source[l * COUNTER_WIDTH +: COUNTER_WIDTH];
      end
    end
  end

  // Load the write stage at the end of each read slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (slice_men && slice_wen) begin
      write_valid <= 1'b0;
    end else if (read_slot) begin
      write_valid <= op_valid;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_slot && op_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= op_data.word;
    write_data <= result;
  end

  // Flag an update that clamps, in the cycle its result loads the write stage
  // A sweep's zero write passes the add stage with a stale lane, so it never sets the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturate_flag <= 1'b0;
    end else begin
      saturate_flag <= read_slot && op_valid && !op_zero && clamp;
    end
  end

  // Delay the BIST read and its pattern to the capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_delayed <= 1'b0;
      bist_compare <= 1'b0;
      pattern_delayed <= 1'b0;
      pattern_expected <= 1'b0;
    end else begin
      bist_read_delayed <= slice_men && slice_ren;
      bist_compare <= bist_read_delayed;
      pattern_delayed <= slice_pattern;
      pattern_expected <= pattern_delayed;
    end
  end

  // Compare the capture with the expected background
  for (genvar b = 0; b < DATA_WIDTH; b++) begin : gen_expected
    assign expected[b] = (b % 2 == 1) ? pattern_expected : !pattern_expected;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (slice_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && capture != expected) begin
      bist_fail <= 1'b1;
    end
  end

  // Check that sweep commands arrive in read slots only
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!sweep_in_valid || read_slot);
    end
  end

endmodule
