// Event to bin addresser

module addresser
  import ezhou_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // event FIFO read side
  input  logic                  fifo_empty,
  input  logic [26:0]           fifo_data,
  output logic                  fifo_pop,
  input  logic                  flush,
  // configuration
  input  logic [6:0]            xtal_rot,
  input  logic                  ring_flip,
  input  logic [2:0]            span_half,
  input  logic [3:0]            max_ring_diff,
  input  logic [5:0]            view_lo,
  input  logic [5:0]            view_hi,
  input  logic [3:0]            tof_min,
  input  logic [3:0]            tof_max,
  // dispatcher hop
  input  logic                  dequeue,
  output logic                  update_valid,
  output logic [BANK_WIDTH-1:0] update_bank,
  output update_t               update_data,
  // status
  output logic                  cnt_event,
  output logic                  cnt_drop,
  output logic                  idle
);

  localparam int INFLIGHT_WIDTH = $clog2(SKID_DEPTH + 1);

  // Bin split by half the bank count
  localparam int HALF_BANKS = NUM_BANKS / 2;
  localparam int PLANE_QUOTIENT_WIDTH = $clog2(511 / HALF_BANKS + 1);
  localparam int REMAINDER_WIDTH = $clog2(HALF_BANKS);
  localparam int ROW_QUOTIENT_WIDTH = PLANE_QUOTIENT_WIDTH + 7;
  localparam int LOCAL_WIDTH = REMAINDER_WIDTH + 7;
  localparam int RESIDUAL_WIDTH = 2 * REMAINDER_WIDTH + 1;
  localparam int LOW_PRODUCT_WIDTH = PLANE_QUOTIENT_WIDTH + 3;
  localparam int HIGH_PRODUCT_WIDTH = PLANE_QUOTIENT_WIDTH + 4;

  // Require an even bank count, which the bin split relies on
  if (NUM_BANKS % 2 != 0) begin : gen_bank_check
    $error("addresser: NUM_BANKS must be even");
  end

  // Skid space
  logic                      dequeue_in;
  logic [INFLIGHT_WIDTH-1:0] inflight;
  logic                      room;
  logic                      accept;

  // Stage 1: raw event
  logic        s1_valid;
  logic [26:0] s1_event;

  // Stage 1 logic
  logic [6:0] trans_a;
  logic [6:0] trans_b;
  logic [3:0] ring_a_raw;
  logic [3:0] ring_b_raw;
  logic [3:0] ring_a;
  logic [3:0] ring_b;
  logic [3:0] ring_gap;
  logic [4:0] ring_reach;
  logic [3:0] span;
  logic [3:0] segment;
  logic [3:0] boundary;
  logic       tof_drop;
  logic       fold_drop;

  // Stage 2: remapped crystals and segment
  logic       s2_valid;
  logic       s2_drop;
  logic       s2_prompt;
  logic [6:0] s2_trans_a;
  logic [6:0] s2_trans_b;
  logic [3:0] s2_ring_a;
  logic [3:0] s2_ring_b;
  logic [4:0] s2_ring_sum;
  logic [3:0] s2_segment;
  logic [3:0] s2_boundary;

  // Stage 2 logic
  logic       a_lower;
  logic       same_index;
  logic [6:0] pair_half;
  logic [6:0] pair_diff;
  logic       delta_positive;
  logic [3:0] segment_less;
  logic [5:0] plane_height;
  logic [7:0] tail_positive;
  logic [7:0] tail_negative;

  // Stage 3: view, transaxial difference and plane terms
  logic       s3_valid;
  logic       s3_drop;
  logic       s3_prompt;
  logic [5:0] s3_view;
  logic       s3_middle;
  logic [6:0] s3_pair_diff;
  logic       s3_segment_zero;
  logic [4:0] s3_ring_sum;
  logic [7:0] s3_plane_tail;
  logic [7:0] s3_plane_step;

  // Stage 3 logic
  logic [6:0]                      radial;
  logic                            view_drop;
  logic [8:0]                      plane;
  logic [PLANE_QUOTIENT_WIDTH-1:0] plane_quotient;
  logic [REMAINDER_WIDTH-1:0]      plane_remainder;
  logic [5:0]                      view_offset;

  // Stage 4: plane and view offset split by half the bank count, radial bin
  logic                            s4_valid;
  logic                            s4_drop;
  logic                            s4_prompt;
  logic [PLANE_QUOTIENT_WIDTH-1:0] s4_plane_quotient;
  logic [REMAINDER_WIDTH-1:0]      s4_plane_remainder;
  logic [5:0]                      s4_offset_quotient;
  logic [REMAINDER_WIDTH-1:0]      s4_offset_remainder;
  logic [6:0]                      s4_radial;

  // View count and its split by half the bank count
  logic [6:0]                 window_views;
  logic [6:0]                 view_count;
  logic [6:0]                 view_quotient;
  logic [REMAINDER_WIDTH-1:0] view_remainder;

  // Stage 4 logic
  logic [RESIDUAL_WIDTH-1:0] residual;
  logic [7:0]                quotient_rest;

  // Stage 5: partial products of the row quotient, and the row remainder
  logic                            s5_valid;
  logic                            s5_drop;
  logic                            s5_prompt;
  logic [LOW_PRODUCT_WIDTH-1:0]    s5_quotient_low;
  logic [HIGH_PRODUCT_WIDTH-1:0]   s5_quotient_high;
  logic [7:0]                      s5_quotient_rest;
  logic [REMAINDER_WIDTH-1:0]      s5_row_remainder;
  logic [6:0]                      s5_radial;

  // Stage 5 logic
  logic [ROW_QUOTIENT_WIDTH-1:0] row_quotient;
  logic                          capacity_drop;
  logic [LOCAL_WIDTH-1:0]        local_bin;
  logic [BANK_WIDTH-1:0]         bank;
  logic [INDEX_WIDTH-1:0]        index;

  // Register the skid space returned by the dispatcher
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_in <= 1'b0;
    end else begin
      dequeue_in <= dequeue;
    end
  end

  // Pop when the skid has room, or discard while flushing
  assign room = (inflight < INFLIGHT_WIDTH'(SKID_DEPTH)) || dequeue_in;
  assign fifo_pop = !fifo_empty && (flush || room);
  assign accept = fifo_pop && !flush;

  // Count events between the pop and the skid's return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + INFLIGHT_WIDTH'(accept) - INFLIGHT_WIDTH'(dequeue_in) - INFLIGHT_WIDTH'(cnt_drop);
    end
  end

  assign idle = (inflight == '0);

  // Take the FIFO head into stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    s1_event <= fifo_data;
  end

  assign cnt_event = s1_valid;

  // Rotate and flip the crystals
  assign ring_a_raw = s1_event[10:7];
  assign ring_b_raw = s1_event[21:18];
  assign trans_a = s1_event[6:0] + xtal_rot;
  assign trans_b = s1_event[17:11] + xtal_rot;
  assign ring_a = ring_flip ? ~ring_a_raw : ring_a_raw;
  assign ring_b = ring_flip ? ~ring_b_raw : ring_b_raw;

  // Check the TOF window
  assign tof_drop = (s1_event[25:22] < tof_min) || (s1_event[25:22] > tof_max);

  // Measure the ring difference, which a flip leaves unchanged
  assign ring_gap = (ring_b_raw >= ring_a_raw) ? ring_b_raw - ring_a_raw : ring_a_raw - ring_b_raw;
  assign fold_drop = ring_gap > max_ring_diff;

  // Find the segment and its first ring difference
  assign span = {span_half, 1'b1};
  assign ring_reach = {1'b0, ring_gap} + {2'b00, span_half};

  always_comb begin
    segment = '0;
    boundary = '0;
    for (int k = 1; k < 16; k++) begin
      if ({3'b000, ring_reach} >= 8'(k) * {4'b0000, span}) begin
        segment = 4'(k);
        boundary = 4'(8'(k) * {4'b0000, span} - {5'b00000, span_half});
      end
    end
  end

  // Register stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_drop <= tof_drop || fold_drop;
    s2_prompt <= s1_event[26];
    s2_trans_a <= trans_a;
    s2_trans_b <= trans_b;
    s2_ring_a <= ring_a;
    s2_ring_b <= ring_b;
    s2_ring_sum <= {1'b0, ring_a} + {1'b0, ring_b};
    s2_segment <= segment;
    s2_boundary <= boundary;
  end

  // Order the pair and form its sum and difference
  assign a_lower = s2_trans_a < s2_trans_b;
  assign same_index = (s2_trans_a == s2_trans_b);
  assign pair_half = 7'(({1'b0, s2_trans_a} + {1'b0, s2_trans_b}) >> 1);
  assign pair_diff = a_lower ? s2_trans_b - s2_trans_a : s2_trans_a - s2_trans_b;
  assign delta_positive = a_lower ? (s2_ring_b > s2_ring_a) : (s2_ring_a > s2_ring_b);

  // Form the plane offset terms of segments one and up
  assign segment_less = s2_segment - 4'd1;
  assign plane_height = 6'd31 + {3'b000, span_half} - {2'b00, s2_boundary};
  assign tail_positive = {3'b000, s2_ring_sum} + 8'd31 - {4'b0000, s2_boundary};
  assign tail_negative = {3'b000, s2_ring_sum} + 8'd62 - 8'(3 * s2_boundary);

  // Register stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_drop <= s2_drop || same_index;
    s3_prompt <= s2_prompt;
    s3_view <= {!pair_half[5], pair_half[4:0]};
    s3_middle <= pair_half[6] ^ pair_half[5];
    s3_pair_diff <= pair_diff;
    s3_segment_zero <= (s2_segment == '0);
    s3_ring_sum <= s2_ring_sum;
    s3_plane_tail <= delta_positive ? tail_positive : tail_negative;
    s3_plane_step <= {4'b0000, segment_less} * {2'b00, plane_height};
  end

  // Form the radial bin and check the view window
  assign radial = s3_middle ? s3_pair_diff - 7'd1 : ~s3_pair_diff;
  assign view_drop = (s3_view < view_lo) || (s3_view > view_hi);

  // Add the segment base to the plane
  assign plane = s3_segment_zero ? {4'b0000, s3_ring_sum} : {s3_plane_step, 1'b0} + {1'b0, s3_plane_tail};

  // Split the plane and the view offset by half the bank count.
  // The row quotient and remainder are built from these parts instead of dividing the row, because a
  // divider after the row sum does not fit the cycle at 10 banks.
  assign plane_quotient = PLANE_QUOTIENT_WIDTH'(plane / 9'(HALF_BANKS));
  assign plane_remainder = REMAINDER_WIDTH'(plane % 9'(HALF_BANKS));
  assign view_offset = s3_view - view_lo;

  // Register stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_drop <= s3_drop || view_drop;
    s4_prompt <= s3_prompt;
    s4_plane_quotient <= plane_quotient;
    s4_plane_remainder <= plane_remainder;
    s4_offset_quotient <= view_offset / 6'(HALF_BANKS);
    s4_offset_remainder <= REMAINDER_WIDTH'(view_offset % 6'(HALF_BANKS));
    s4_radial <= radial;
  end

  // Derive the view count and its split from the configuration.
  // The window is frozen while a frame runs, so these registers settle long before an event arrives.
  assign window_views = {1'b0, view_hi} - {1'b0, view_lo} + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_count <= '0;
      view_quotient <= '0;
      view_remainder <= '0;
    end else begin
      view_count <= window_views;
      view_quotient <= window_views / 7'(HALF_BANKS);
      view_remainder <= REMAINDER_WIDTH'(window_views % 7'(HALF_BANKS));
    end
  end

  // Sum the remainder terms of the row
  assign residual = RESIDUAL_WIDTH'(s4_plane_remainder * view_remainder) + RESIDUAL_WIDTH'(s4_offset_remainder);

  // Sum the small terms of the row quotient
  assign quotient_rest = 8'(s4_plane_remainder * view_quotient) + 8'(s4_offset_quotient)
                       + 8'(residual / RESIDUAL_WIDTH'(HALF_BANKS));

  // Register stage 5 with the row quotient in three parts.
  // For K = NUM_BANKS / 2, plane = K*pq + pr, NV = K*nq + nr and v = K*vq + vr give the row quotient
  // pq*NV + pr*nq + vq + (pr*nr + vr) div K and the row remainder (pr*nr + vr) mod K.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_drop <= s4_drop;
    s5_prompt <= s4_prompt;
    s5_quotient_low <= LOW_PRODUCT_WIDTH'(s4_plane_quotient * view_count[2:0]);
    s5_quotient_high <= HIGH_PRODUCT_WIDTH'(s4_plane_quotient * view_count[6:3]);
    s5_quotient_rest <= quotient_rest;
    s5_row_remainder <= REMAINDER_WIDTH'(residual % RESIDUAL_WIDTH'(HALF_BANKS));
    s5_radial <= s4_radial;
  end

  // Sum the row quotient and check the capacity.
  // The capacity is 128*K rows, so a quotient of 128 or more is exactly a row beyond the capacity.
  assign row_quotient = ROW_QUOTIENT_WIDTH'(s5_quotient_low) + {s5_quotient_high, 3'b000}
                      + ROW_QUOTIENT_WIDTH'(s5_quotient_rest);
  assign capacity_drop = (row_quotient >= ROW_QUOTIENT_WIDTH'(CAPACITY_ROWS / HALF_BANKS));

  // Split the bin into bank and index.
  // With row = K*q + r the bin 128*row + radial is NUM_BANKS*64*q + (128*r + radial), so q forms the
  // upper index bits, and 128*r + radial alone gives the bank and the lower six index bits.
  assign local_bin = {s5_row_remainder, s5_radial};
  assign bank = BANK_WIDTH'(local_bin % LOCAL_WIDTH'(NUM_BANKS));
  assign index = {row_quotient[6:0], 6'(local_bin / LOCAL_WIDTH'(NUM_BANKS))};

  // Register the update for the dispatcher hop as stage 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      cnt_drop <= 1'b0;
    end else begin
      update_valid <= s5_valid && !s5_drop && !capacity_drop;
      cnt_drop <= s5_valid && (s5_drop || capacity_drop);
    end
  end

  always_ff @(posedge clk) begin
    update_bank <= bank;
    update_data.word <= index[LANE_WIDTH +: WORD_WIDTH];
    update_data.lane <= index[LANE_WIDTH-1:0];
    update_data.prompt <= s5_prompt;
  end

endmodule
