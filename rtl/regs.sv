// Configuration and status registers

module regs
  import ezhou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Access from the SPI slave
  input  logic [6:0]           read_addr,
  output logic [31:0]          read_data,
  input  logic                 write_strobe,
  input  logic [6:0]           write_addr,
  input  logic [31:0]          write_data,

  // Control and configuration to the core
  output logic                 run,
  output logic                 ev_reset,
  output logic [6:0]           xtal_rot,
  output logic                 ring_flip,
  output logic [2:0]           span_half,
  output logic [3:0]           max_ring_diff,
  output logic [5:0]           view_lo,
  output logic [5:0]           view_hi,
  output logic [3:0]           tof_min,
  output logic [3:0]           tof_max,
  output logic [10:0]          ro_last,
  output logic                 readout_req,
  output logic                 clear_req,
  output logic                 bist_req,
  input  logic                 jtag_bist_req,

  // Status from the core and the event port
  input  logic                 port_enable,
  input  logic                 drained,
  input  logic                 pending,
  input  logic                 readout_busy,
  input  logic                 clear_busy,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [NUM_BANKS-1:0] bist_fail,
  input  logic                 flush_done,
  input  logic                 refused,
  input  logic                 overflow,
  input  logic                 saturated,
  input  logic                 cnt_event,
  input  logic                 cnt_drop,
  input  logic                 cnt_update,
  input  logic [15:0]          port_drop_count
);

  localparam logic [31:0] ID_VALUE = 32'h2E20_1001;

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CTRL          = 7'h01;
  localparam logic [6:0] ADDR_STATUS        = 7'h02;
  localparam logic [6:0] ADDR_BIST_RESULT   = 7'h03;
  localparam logic [6:0] ADDR_XTAL          = 7'h04;
  localparam logic [6:0] ADDR_FOLD          = 7'h05;
  localparam logic [6:0] ADDR_VIEW          = 7'h06;
  localparam logic [6:0] ADDR_TOF           = 7'h07;
  localparam logic [6:0] ADDR_RO_LAST       = 7'h08;
  localparam logic [6:0] ADDR_CNT_EVENTS    = 7'h10;
  localparam logic [6:0] ADDR_CNT_DROPPED   = 7'h11;
  localparam logic [6:0] ADDR_CNT_UPDATES   = 7'h12;
  localparam logic [6:0] ADDR_CNT_PORT_DROP = 7'h13;

  logic        ctrl_write;
  logic        status_write;
  logic        config_write;
  logic        config_locked;
  logic        config_taken;
  logic        run_rise;

  logic        refused_sticky;
  logic        overflow_sticky;
  logic        saturated_sticky;
  logic [31:0] status_value;
  logic [31:0] bist_result_value;

  logic [31:0] count_events;
  logic [31:0] count_dropped;
  logic [31:0] count_updates;

  // Decode the write
  assign ctrl_write    = write_strobe & (write_addr == ADDR_CTRL);
  assign status_write  = write_strobe & (write_addr == ADDR_STATUS);
  assign config_write  = write_strobe & (write_addr >= ADDR_XTAL) & (write_addr <= ADDR_RO_LAST);
  assign config_locked = run | ~drained | readout_busy | clear_busy | bist_busy;
  assign config_taken  = config_write & ~config_locked;
  assign run_rise      = ctrl_write & write_data[0] & ~run;

  // Hold RUN and EV_RESET, pulse the requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      ev_reset    <= 1'b0;
      readout_req <= 1'b0;
      clear_req   <= 1'b0;
      bist_req    <= 1'b0;
    end else begin
      if (ctrl_write) begin
        run      <= write_data[0];
        ev_reset <= write_data[1];
      end
      readout_req <= ctrl_write & write_data[2];
      clear_req   <= ctrl_write & write_data[3];
      bist_req    <= (ctrl_write & write_data[4]) | jtag_bist_req;
    end
  end

  // Load the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xtal_rot      <= 7'd0;
      ring_flip     <= 1'b0;
      span_half     <= 3'd1;
      max_ring_diff <= 4'd15;
      view_lo       <= 6'd0;
      view_hi       <= 6'd63;
      tof_min       <= 4'd0;
      tof_max       <= 4'd15;
      ro_last       <= 11'd2047;
    end else if (config_taken) begin
      case (write_addr)
        ADDR_XTAL: begin
          xtal_rot  <= write_data[6:0];
          ring_flip <= write_data[8];
        end
        ADDR_FOLD: begin
          span_half     <= write_data[2:0];
          max_ring_diff <= write_data[11:8];
        end
        ADDR_VIEW: begin
          view_lo <= write_data[5:0];
          view_hi <= write_data[13:8];
        end
        ADDR_TOF: begin
          tof_min <= write_data[3:0];
          tof_max <= write_data[11:8];
        end
        default: begin
          ro_last <= write_data[10:0];
        end
      endcase
    end
  end

  // Set the sticky bits, clear them by writing 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_sticky  <= 1'b0;
      overflow_sticky <= 1'b0;
      saturated_sticky <= 1'b0;
    end else begin
      if (refused | (config_write & config_locked)) begin
        refused_sticky <= 1'b1;
      end else if (status_write & write_data[8]) begin
        refused_sticky <= 1'b0;
      end
      if (overflow) begin
        overflow_sticky <= 1'b1;
      end else if (status_write & write_data[9]) begin
        overflow_sticky <= 1'b0;
      end
      if (saturated) begin
        saturated_sticky <= 1'b1;
      end else if (run_rise | (status_write & write_data[11])) begin
        saturated_sticky <= 1'b0;
      end
    end
  end

  // Count the core's events, drops and updates since RUN rose
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_events  <= '0;
      count_dropped <= '0;
      count_updates <= '0;
    end else if (run_rise) begin
      // A count in the rise cycle opens the new frame rather than being lost
      count_events  <= 32'(cnt_event);
      count_dropped <= 32'(cnt_drop);
      count_updates <= 32'(cnt_update);
    end else begin
      if (cnt_event) begin
        count_events <= count_events + 1'b1;
      end
      if (cnt_drop) begin
        count_dropped <= count_dropped + 1'b1;
      end
      if (cnt_update) begin
        count_updates <= count_updates + 1'b1;
      end
    end
  end

  // Assemble the status words
  assign status_value = {
    20'd0,
    saturated_sticky,
    pending,
    overflow_sticky,
    refused_sticky,
    flush_done,
    |bist_fail,
    bist_done,
    bist_busy,
    clear_busy,
    readout_busy,
    drained,
    port_enable
  };

  assign bist_result_value = 32'(bist_fail);

  // Select the read data
  always_comb begin
    case (read_addr)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_CTRL:          read_data = {30'd0, ev_reset, run};
      ADDR_STATUS:        read_data = status_value;
      ADDR_BIST_RESULT:   read_data = bist_result_value;
      ADDR_XTAL:          read_data = {23'd0, ring_flip, 1'b0, xtal_rot};
      ADDR_FOLD:          read_data = {20'd0, max_ring_diff, 5'd0, span_half};
      ADDR_VIEW:          read_data = {18'd0, view_hi, 2'd0, view_lo};
      ADDR_TOF:           read_data = {20'd0, tof_max, 4'd0, tof_min};
      ADDR_RO_LAST:       read_data = {21'd0, ro_last};
      ADDR_CNT_EVENTS:    read_data = count_events;
      ADDR_CNT_DROPPED:   read_data = count_dropped;
      ADDR_CNT_UPDATES:   read_data = count_updates;
      ADDR_CNT_PORT_DROP: read_data = {16'd0, port_drop_count};
      default:            read_data = '0;
    endcase
  end

endmodule
