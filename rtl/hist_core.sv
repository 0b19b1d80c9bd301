// Histogram core

module hist_core
  import ezhou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  // event FIFO read side
  input  logic                 fifo_empty,
  input  logic [26:0]          fifo_data,
  output logic                 fifo_pop,
  input  logic                 tail_done,
  output logic                 port_enable,
  // configuration and control
  input  logic                 run,
  input  logic                 ev_reset,
  input  logic [6:0]           xtal_rot,
  input  logic                 ring_flip,
  input  logic [2:0]           span_half,
  input  logic [3:0]           max_ring_diff,
  input  logic [5:0]           view_lo,
  input  logic [5:0]           view_hi,
  input  logic [3:0]           tof_min,
  input  logic [3:0]           tof_max,
  input  logic [10:0]          ro_last,
  input  logic                 readout_req,
  input  logic                 clear_req,
  input  logic                 bist_req,
  // status
  output logic                 drained,
  output logic                 pending,
  output logic                 readout_busy,
  output logic                 clear_busy,
  output logic                 bist_busy,
  output logic                 bist_done,
  output logic [NUM_BANKS-1:0] bist_fail,
  output logic                 flush_done,
  output logic                 refused,
  output logic                 cnt_event,
  output logic                 cnt_drop,
  output logic                 cnt_update,
  output logic                 saturated,
  // readout port
  input  logic                 ro_div_clk,
  input  logic                 ro_rst_n,
  output logic [15:0]          ro_data,
  output logic                 ro_valid,
  input  logic                 ro_ready
);

  // Addresser to dispatcher
  logic                  update_valid;
  logic [BANK_WIDTH-1:0] update_bank;
  update_t               update_data;
  logic                  dequeue;
  logic                  addresser_idle;

  // Dispatcher to banks
  logic [NUM_BANKS-1:0]  issue_valid;
  update_t               issue_data;
  logic [NUM_BANKS-1:0]  credit_return;
  logic                  dispatcher_idle;

  // Sweep to banks
  logic                                 sweep_valid;
  logic                                 sweep_read;
  logic [WORD_WIDTH-1:0]                sweep_word;
  logic                                 sweep_done;
  logic [LANE_WIDTH-1:0]                    send_lane;
  logic [NUM_BANKS-1:0][COUNTER_WIDTH-1:0] bank_data;

  // BIST to banks
  logic                  bist_enable;
  logic                  bist_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [WORD_WIDTH-1:0] bist_addr;
  logic                  bist_pattern;
  logic                  bist_clear;
  logic                  bist_finish;
  logic [NUM_BANKS-1:0]  bank_fail;

  // Saturation flags from the banks
  logic [NUM_BANKS-1:0]  bank_saturated;

  // Owner
  logic                  owner_idle;

  // Map events to bins
  addresser u_addresser (
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_empty    (fifo_empty),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .flush         (ev_reset),
    .xtal_rot      (xtal_rot),
    .ring_flip     (ring_flip),
    .span_half     (span_half),
    .max_ring_diff (max_ring_diff),
    .view_lo       (view_lo),
    .view_hi       (view_hi),
    .tof_min       (tof_min),
    .tof_max       (tof_max),
    .dequeue       (dequeue),
    .update_valid  (update_valid),
    .update_bank   (update_bank),
    .update_data   (update_data),
    .cnt_event     (cnt_event),
    .cnt_drop      (cnt_drop),
    .idle          (addresser_idle)
  );

  // Route updates to the bank queues
  dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (owner_idle),
    .update_valid  (update_valid),
    .update_bank   (update_bank),
    .update_data   (update_data),
    .dequeue       (dequeue),
    .issue_valid   (issue_valid),
    .issue_data    (issue_data),
    .credit_return (credit_return),
    .idle          (dispatcher_idle)
  );

  assign cnt_update = dequeue;

  // Update, sweep and test the banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .update_valid  (issue_valid[b]),
      .update_data   (issue_data),
      .credit        (credit_return[b]),
      .sweep_valid   (sweep_valid),
      .sweep_read    (sweep_read),
      .sweep_word    (sweep_word),
      .send_lane     (send_lane),
      .send_data     (bank_data[b]),
      .bist_enable   (bist_enable),
      .bist_men      (bist_men),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_addr     (bist_addr),
      .bist_pattern  (bist_pattern),
      .bist_clear    (bist_clear),
      .bist_fail     (bank_fail[b]),
      .saturate_flag (bank_saturated[b])
    );
  end

  // Merge the flags for the register block
  // The merge is not registered. Each flag leaves its own bank's register, and STATUS takes the
  // merge in the next cycle, one hop across the channel like the dispatcher's.
  assign saturated = |bank_saturated;

  // Sweep, clear and send the banks
  readout u_readout (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear_run   (clear_busy),
    .readout_run (readout_busy),
    .ro_last     (ro_last),
    .done        (sweep_done),
    .sweep_valid (sweep_valid),
    .sweep_read  (sweep_read),
    .sweep_word  (sweep_word),
    .send_lane   (send_lane),
    .bank_data   (bank_data),
    .ro_div_clk  (ro_div_clk),
    .ro_rst_n    (ro_rst_n),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .ro_ready    (ro_ready)
  );

  // Test the memories
  mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run          (bist_busy),
    .finish       (bist_finish),
    .bist_enable  (bist_enable),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .fail_in      (bank_fail),
    .bist_fail    (bist_fail),
    .bist_done    (bist_done)
  );

  // Own the banks
  frame_ctrl u_frame_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .ev_reset     (ev_reset),
    .readout_req  (readout_req),
    .clear_req    (clear_req),
    .bist_req     (bist_req),
    .tail_done    (tail_done),
    .fifo_empty   (fifo_empty),
    .path_idle    (addresser_idle && dispatcher_idle),
    .sweep_done   (sweep_done),
    .bist_finish  (bist_finish),
    .owner_idle   (owner_idle),
    .clear_busy   (clear_busy),
    .readout_busy (readout_busy),
    .bist_busy    (bist_busy),
    .port_enable  (port_enable),
    .drained      (drained),
    .pending      (pending),
    .flush_done   (flush_done),
    .refused      (refused)
  );

endmodule
