// Rebuild of near users

module laurel_corr_rebuild #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  frame_start,
  input  logic [8:0]            period,
  input  logic [8:0]            pass1_delay,

  // Pass-1 tracker state after its update
  input  logic                  check,
  input  logic [LANES-1:0]      rebuild_start,
  input  logic [LANES-1:0][8:0] best_delay,
  input  logic [LANES-1:0]      pair_minus,
  input  logic [LANES-1:0][2:0] symbols_less_one,

  // Symbol solves for j from 1
  output logic [LANES-1:0]      symbol_solve,
  output logic [LANES-1:0]      symbol_set,

  // Chip reads for the next period
  input  logic                  plan,
  input  logic                  chip_read,
  input  logic [2:0]            chip_read_index,
  input  logic [2:0]            chip_capture_index,
  output logic                  chip_request,
  output logic [4:0]            chip_request_index,
  input  logic [LANES-1:0][7:0] chip_word,

  // Amplitude reads
  input  logic                  amplitude_read,
  input  logic [1:0]            amplitude_lane,
  input  logic [2:0]            amplitude_element,
  input  logic [4:0]            next_term_index,
  output logic                  amplitude_request,
  output logic [5:0]            amplitude_address,
  input  logic [63:0]           amplitude_data,

  // Partition sum
  input  logic                  output_load,
  input  logic [2:0]            output_element,
  output logic                  rb_valid,
  output logic [2:0]            rb_element,
  output logic [15:0]           rb_i,
  output logic [15:0]           rb_q
);

  localparam int OFFSET_BITS = 10;
  localparam int TERM_I_BITS = 13;
  localparam int SUM_BITS    = (LANES <= 3) ? 15 : 16;

  logic [LANES-1:0]                   active;
  logic [LANES-1:0]                   use_current;
  logic [LANES-1:0]                   use_previous;
  logic [LANES-1:0]                   set_current;
  logic [LANES-1:0]                   set_previous;
  logic [LANES-1:0][4:0]              chip_current;
  logic [LANES-1:0][4:0]              chip_previous;
  logic [LANES-1:0][1:0][7:0]         chips;
  logic [1:0]                         chip_read_lane;
  logic [1:0]                         chip_capture_lane;
  logic [1:0]                         amplitude_lane_limited;
  logic [1:0]                         term_lane_limited;
  logic [7:0]                         chip_current_value;
  logic [7:0]                         chip_previous_value;
  logic [8:0]                         next_sample;
  logic [2:0]                         chip_valid;
  logic [1:0]                         amplitude_valid;
  logic                               term_valid;
  logic                               term_first;
  logic [2:0]                         term_element;
  logic [4:0]                         term_index;
  logic [1:0]                         term_lane;
  logic [2:0]                         term_element_index;
  logic signed [13:0]                 full_term_i;
  logic signed [TERM_I_BITS-1:0]      term_i;
  logic signed [13:0]                 term_q;
  logic [15:0]                        current_set;
  logic [15:0]                        previous_set;
  logic signed [7:0]                  a0_i;
  logic signed [7:0]                  a0_q;
  logic signed [7:0]                  a1_i;
  logic signed [7:0]                  a1_q;
  logic signed [3:0]                  c0_i;
  logic signed [3:0]                  c0_q;
  logic signed [3:0]                  c1_i;
  logic signed [3:0]                  c1_q;
  logic signed [11:0]                 a0_c0_ii;
  logic signed [11:0]                 a0_c0_qq;
  logic signed [11:0]                 a0_c0_iq;
  logic signed [11:0]                 a0_c0_qi;
  logic signed [11:0]                 a1_c1_ii;
  logic signed [11:0]                 a1_c1_qq;
  logic signed [11:0]                 a1_c1_iq;
  logic signed [11:0]                 a1_c1_qi;
  logic signed [12:0]                 current_i;
  logic signed [12:0]                 current_q;
  logic signed [12:0]                 previous_i;
  logic signed [12:0]                 previous_q;
  logic                               state_clk;
  logic                               plan_clk;
  logic                               chip_clk;
  logic                               term_clk;
  logic                               output_clk;
  logic [SUM_BITS-1:0]                held_i;
  logic [SUM_BITS-1:0]                held_q;
  logic [SUM_BITS-1:0]                next_i;
  logic [SUM_BITS-1:0]                next_q;
  logic signed [16:0]                 full_i;
  logic signed [16:0]                 full_q;
  logic [7:0][SUM_BITS-1:0]           sums_i;
  logic [7:0][SUM_BITS-1:0]           sums_q;
  logic [SUM_BITS-1:0]                output_i;
  logic [SUM_BITS-1:0]                output_q;

  // Gate the rebuild state and the product index on any of their loads
  // The state keeps the enable of each register under this gate. The index
  // is read only while amplitude_valid[1] is set, one edge after it loads.
  laurel_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (frame_start || check || plan || amplitude_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Gate the plan, chip, term and output registers, each on its own load
  laurel_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  laurel_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  laurel_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (amplitude_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  laurel_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Check for a symbol solve at delay tau_j + 1
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [OFFSET_BITS-1:0] solve_offset;
    logic signed [OFFSET_BITS-1:0] sample_offset;
    logic signed [OFFSET_BITS-1:0] sample_offset_before;
    logic                          use_current_next;
    logic                          use_previous_next;

    assign solve_offset = $signed({1'b0, pass1_delay}) - $signed({1'b0, best_delay[l]}) - 10'sd1 + $signed({9'd0, pair_minus[l]});

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        symbol_solve[l] <= 1'b0;
        symbol_set[l]   <= 1'b0;
      end else if (check) begin
        symbol_solve[l] <= active[l] && !solve_offset[9] && (solve_offset[4:0] == 5'd0) && (solve_offset[8:5] != 4'd0) && (solve_offset[8:5] <= {1'b0, symbols_less_one[l]});
        symbol_set[l]   <= solve_offset[5];
      end
    end

    // Start a rebuild at a near confirmation
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        active[l] <= 1'b0;
      end else if (frame_start) begin
        active[l] <= 1'b0;
      end else if (check && rebuild_start[l]) begin
        active[l] <= 1'b1;
      end
    end

    // Plan the next sample: symbols j and j1, chips k and k - 1
    assign sample_offset        = $signed({1'b0, next_sample}) - $signed({1'b0, best_delay[l]}) + $signed({9'd0, pair_minus[l]});
    assign sample_offset_before = sample_offset - 10'sd1;
    assign use_current_next     = active[l] && !sample_offset[9] && (sample_offset[8:5] <= {1'b0, symbols_less_one[l]});
    assign use_previous_next    = active[l] && !sample_offset_before[9] && (sample_offset_before[8:5] <= {1'b0, symbols_less_one[l]});

    // A restart leaves the samples before it as they are
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        use_current[l]  <= 1'b0;
        use_previous[l] <= 1'b0;
      end else if (frame_start || (check && rebuild_start[l])) begin
        use_current[l]  <= 1'b0;
        use_previous[l] <= 1'b0;
      end else if (plan) begin
        use_current[l]  <= use_current_next;
        use_previous[l] <= use_previous_next;
      end
    end

    always_ff @(posedge plan_clk) begin
      set_current[l]   <= sample_offset[5];
      set_previous[l]  <= sample_offset_before[5];
      chip_current[l]  <= sample_offset[4:0];
      chip_previous[l] <= sample_offset_before[4:0];
    end
  end

  assign next_sample = period - 9'(laurel_pkg::CANCEL_LAG - 1);

  // Read lane codes above the last lane as the last lane
  // The chip, amplitude and term windows cover only the lanes present, so
  // the values read for such a code are unused.
  assign chip_read_lane         = (3'(chip_read_index[2:1]) < 3'(LANES)) ? chip_read_index[2:1] : 2'(LANES - 1);
  assign chip_capture_lane      = (3'(chip_capture_index[2:1]) < 3'(LANES)) ? chip_capture_index[2:1] : 2'(LANES - 1);
  assign amplitude_lane_limited = (3'(amplitude_lane) < 3'(LANES)) ? amplitude_lane : 2'(LANES - 1);
  assign term_lane_limited      = (3'(term_lane) < 3'(LANES)) ? term_lane : 2'(LANES - 1);

  // Read c[k] and c[k - 1] of each lane
  assign chip_request       = chip_read && (chip_read_index[0] ? use_previous[chip_read_lane] : use_current[chip_read_lane]);
  assign chip_request_index = chip_read_index[0] ? chip_previous[chip_read_lane] : chip_current[chip_read_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= '0;
    end else begin
      chip_valid <= {chip_valid[1:0], chip_request};
    end
  end

  always_ff @(posedge chip_clk) begin
    chips[chip_capture_lane][chip_capture_index[0]] <= chip_word[chip_capture_lane];
  end

  // Read both amplitude sets of the pass-2 entry
  assign amplitude_request = amplitude_read && (use_current[amplitude_lane_limited] || use_previous[amplitude_lane_limited]);
  assign amplitude_address = {1'b1, amplitude_lane, amplitude_element};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_valid <= '0;
    end else begin
      amplitude_valid <= {amplitude_valid[0], amplitude_read};
    end
  end

  // Register the index of the products, which selects wide operands
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_index <= '0;
    end else begin
      term_index <= next_term_index;
    end
  end

  assign term_lane          = term_index[4:3];
  assign term_element_index = term_index[2:0];

  // Multiply amplitudes by chips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_valid <= amplitude_valid[1] && ((term_lane == 2'd0) || use_current[term_lane_limited] || use_previous[term_lane_limited]);
      term_first <= amplitude_valid[1] && (term_lane == 2'd0);
    end
  end

  assign current_set  = set_current[term_lane_limited] ? amplitude_data[63:48] : amplitude_data[31:16];
  assign previous_set = set_previous[term_lane_limited] ? amplitude_data[47:32] : amplitude_data[15:0];
  assign a0_i         = current_set[15:8];
  assign a0_q         = current_set[7:0];
  assign a1_i         = previous_set[15:8];
  assign a1_q         = previous_set[7:0];
  assign chip_current_value  = chips[term_lane_limited][0];
  assign chip_previous_value = chips[term_lane_limited][1];
  assign c0_i                = chip_current_value[7:4];
  assign c0_q                = chip_current_value[3:0];
  assign c1_i                = chip_previous_value[7:4];
  assign c1_q                = chip_previous_value[3:0];

  assign a0_c0_ii = a0_i * c0_i;
  assign a0_c0_qq = a0_q * c0_q;
  assign a0_c0_iq = a0_i * c0_q;
  assign a0_c0_qi = a0_q * c0_i;
  assign a1_c1_ii = a1_i * c1_i;
  assign a1_c1_qq = a1_q * c1_q;
  assign a1_c1_iq = a1_i * c1_q;
  assign a1_c1_qi = a1_q * c1_i;

  // Drop the symbols outside the burst
  assign current_i  = use_current[term_lane_limited] ? {a0_c0_ii[11], a0_c0_ii} - {a0_c0_qq[11], a0_c0_qq} : 13'sd0;
  assign current_q  = use_current[term_lane_limited] ? {a0_c0_iq[11], a0_c0_iq} + {a0_c0_qi[11], a0_c0_qi} : 13'sd0;
  assign previous_i = use_previous[term_lane_limited] ? {a1_c1_ii[11], a1_c1_ii} - {a1_c1_qq[11], a1_c1_qq} : 13'sd0;
  assign previous_q = use_previous[term_lane_limited] ? {a1_c1_iq[11], a1_c1_iq} + {a1_c1_qi[11], a1_c1_qi} : 13'sd0;

  // Keep I in 13 bits, since each part lies in -2,040 to 2,040
  assign full_term_i = {current_i[12], current_i} + {previous_i[12], previous_i};

  always_ff @(posedge term_clk) begin
    term_element <= term_element_index;
    term_i       <= full_term_i[TERM_I_BITS-1:0];
    term_q       <= {current_q[12], current_q} + {previous_q[12], previous_q};
  end

  term_i_fits: assert property (@(posedge clk) disable iff (!rst_n) !amplitude_valid[1] || (full_term_i == 14'($signed(full_term_i[TERM_I_BITS-1:0]))));

  // Add the lanes of each element through one adder
  assign held_i = sums_i[term_element];
  assign held_q = sums_q[term_element];
  assign next_i = (term_first ? '0 : held_i) + SUM_BITS'(term_i);
  assign next_q = (term_first ? '0 : held_q) + SUM_BITS'(term_q);

  // Check the sums against their width
  // A term is at most 4,080 (I) and 4,096 (Q) in magnitude, so the sum of
  // three lanes fits 15 bits and that of four 16.
  assign full_i = (term_first ? 17'sd0 : 17'($signed(held_i))) + 17'(term_i);
  assign full_q = (term_first ? 17'sd0 : 17'($signed(held_q))) + 17'(term_q);

  sum_fits: assert property (@(posedge clk) disable iff (!rst_n) !term_valid || ((full_i == 17'($signed(next_i))) && (full_q == 17'($signed(next_q)))));

  for (genvar e = 0; e < 8; e++) begin : g_element
    logic        sum_clk;
    logic [SUM_BITS-1:0] sum_i;
    logic [SUM_BITS-1:0] sum_q;

    laurel_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (term_valid && (term_element == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_i <= next_i;
      sum_q <= next_q;
    end

    assign sums_i[e] = sum_i;
    assign sums_q[e] = sum_q;
  end

  // Present element e in its cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= output_load;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_element <= '0;
      output_i   <= '0;
      output_q   <= '0;
    end else begin
      rb_element <= output_element;
      output_i   <= sums_i[output_element];
      output_q   <= sums_q[output_element];
    end
  end

  assign rb_i = 16'($signed(output_i));
  assign rb_q = 16'($signed(output_q));

endmodule
