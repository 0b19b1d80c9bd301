// Frame control and bank owner

module frame_ctrl
  import ezhou_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  // control
  input  logic   run,
  input  logic   ev_reset,
  input  logic   readout_req,
  input  logic   clear_req,
  input  logic   bist_req,
  // event path
  input  logic   tail_done,
  input  logic   fifo_empty,
  input  logic   path_idle,
  // owner operations
  input  logic   sweep_done,
  input  logic   bist_finish,
  output logic   owner_idle,
  output logic   clear_busy,
  output logic   readout_busy,
  output logic   bist_busy,
  // status
  output logic   port_enable,
  output logic   drained,
  output logic   pending,
  output logic   flush_done,
  output logic   refused
);

  // Hold the empty event path for three more cycles before it counts as drained.
  // Credits return at the queue pop, and the write stage writes the last update after that.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  owner_t     owner;
  owner_t     pending_owner;
  owner_t     winner;
  logic       blocked;
  logic       collision;
  logic       path_empty;
  logic [1:0] settle;

  // Rank same-cycle requests: readout, then clear, then BIST
  always_comb begin
    if (readout_req) begin
      winner = OWNER_READOUT;
    end else if (clear_req) begin
      winner = OWNER_CLEAR;
    end else if (bist_req) begin
      winner = OWNER_BIST;
    end else begin
      winner = OWNER_IDLE;
    end
  end

  assign collision = (readout_req && clear_req) || (readout_req && bist_req) || (clear_req && bist_req);
  assign blocked = run || (owner != OWNER_IDLE) || (pending_owner != OWNER_IDLE);

  // Accept or refuse requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= collision || ((winner != OWNER_IDLE) && blocked);
    end
  end

  // Start the pending operation once drained, and clear after every BIST run.
  // The owner leaves reset in CLEAR so that the first frame starts from zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= OWNER_CLEAR;
      pending_owner <= OWNER_IDLE;
    end else begin
      case (owner)
        OWNER_IDLE: begin
          if (pending_owner != OWNER_IDLE && drained) begin
            owner <= pending_owner;
            pending_owner <= OWNER_IDLE;
          end else if (winner != OWNER_IDLE && !blocked) begin
            pending_owner <= winner;
          end
        end

        OWNER_BIST: begin
          if (bist_finish) begin
            owner <= OWNER_CLEAR;
          end
        end

        default: begin
          if (sweep_done) begin
            owner <= OWNER_IDLE;
          end
        end
      endcase
    end
  end

  // Decode the owner
  assign owner_idle = (owner == OWNER_IDLE);
  assign clear_busy = (owner == OWNER_CLEAR);
  assign readout_busy = (owner == OWNER_READOUT);
  assign bist_busy = (owner == OWNER_BIST);
  assign pending = (pending_owner != OWNER_IDLE);

  // Open the port only with RUN and the banks free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= run && (owner == OWNER_IDLE) && (pending_owner == OWNER_IDLE) && !ev_reset;
    end
  end

  // Require the empty event path for a few cycles
  assign path_empty = tail_done && fifo_empty && path_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      drained <= 1'b0;
    end else begin
      if (!path_empty) begin
        settle <= '0;
      end else if (settle != SETTLE_CYCLES) begin
        settle <= settle + 1'b1;
      end
      drained <= path_empty && (settle == SETTLE_CYCLES);
    end
  end

  // Report the end of a flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= ev_reset && fifo_empty;
    end
  end

endmodule
