// JTAG test access port

module jtag_tap
  import ezhou_pkg::*;
(
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  output logic                 tdo_en,

  // MBIST registers, reset by rst_n synchronized into tck
  input  logic                 mbist_rst_n,
  output logic                 bist_request,
  input  logic                 bist_ack,
  input  logic                 bist_refused,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [NUM_BANKS-1:0] bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h2E20_1001;

  localparam logic [3:0] IR_IDCODE  = 4'b0001;
  localparam logic [3:0] IR_MBIST   = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // The MBIST data register holds six flags, two unused bits and one result bit a bank
  localparam int MBIST_BITS = 8 + NUM_BANKS;

  // Require the MBIST data register to fit the shift register
  if (MBIST_BITS > 32) begin : gen_mbist_check
    $error("jtag_tap: NUM_BANKS must be 24 or fewer");
  end

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]           state;
  logic [3:0]           state_next;
  logic [3:0]           ir_shift;
  logic [3:0]           instruction;
  logic [31:0]          dr_shift;
  logic [MBIST_BITS-1:0] mbist_capture;

  logic                 ack_synced;
  logic                 refused_synced;
  logic                 answered;
  logic                 busy_synced;
  logic                 done_synced;
  logic [NUM_BANKS-1:0] fail_synced;

  // Follow TMS through the controller states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and shift the instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction, IDCODE after a reset
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Synchronize the core's MBIST results into tck
  sync2 u_sync_ack (
    .clk   (tck),
    .rst_n (mbist_rst_n),
    .d     (bist_ack),
    .q     (ack_synced)
  );

  sync2 u_sync_refused (
    .clk   (tck),
    .rst_n (mbist_rst_n),
    .d     (bist_refused),
    .q     (refused_synced)
  );

  sync2 u_sync_busy (
    .clk   (tck),
    .rst_n (mbist_rst_n),
    .d     (bist_busy),
    .q     (busy_synced)
  );

  sync2 u_sync_done (
    .clk   (tck),
    .rst_n (mbist_rst_n),
    .d     (bist_done),
    .q     (done_synced)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_fail_sync
    sync2 u_sync (
      .clk   (tck),
      .rst_n (mbist_rst_n),
      .d     (bist_fail[bank]),
      .q     (fail_synced[bank])
    );
  end

  // Show the refusal and the done flag only once the core has answered the last request, and
  // the done flag only for a request that it accepted
  assign answered = (bist_request == ack_synced);

  assign mbist_capture = {
    fail_synced,
    2'd0,
    answered & refused_synced,
    |fail_synced,
    answered & ~refused_synced & done_synced,
    busy_synced,
    ack_synced,
    bist_request
  };

  // Capture and shift the selected data register, TDI entering at its top bit
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= ID_VALUE;
        IR_MBIST:  dr_shift <= 32'(mbist_capture);
        default:   dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST:  dr_shift[MBIST_BITS-1:0] <= {tdi, dr_shift[MBIST_BITS-1:1]};
        default:   dr_shift[0] <= tdi;
      endcase
    end
  end

  // Flip the request toggle when none is outstanding
  always_ff @(posedge tck or negedge mbist_rst_n) begin
    if (!mbist_rst_n) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_DR) & (instruction == IR_MBIST) & dr_shift[0] & answered) begin
      bist_request <= ~bist_request;
    end
  end

  // Drive TDO on the falling edge, only while shifting
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
