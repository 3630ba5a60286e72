// Telemetry despreader

module laurel_corr_despreader #(
  parameter int LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        frame_start,
  input  logic [LANES-1:0][7:0][29:0] current,

  // Candidate values after each tracker update
  input  logic [1:0]                  action,
  input  logic [LANES-1:0]            history_write1,
  input  logic [LANES-1:0]            history_write2,

  // Element values of the pass in progress
  input  logic                        element_done,
  input  logic [2:0]                  element_done_index,
  input  logic                        element_done_pass2,
  input  logic                        magnitude_done,
  input  logic [2:0]                  magnitude_index,
  input  logic [8:0]                  pass1_delay,
  input  logic [8:0]                  pass2_delay,

  // Tracker state before the update of the delay
  input  logic [LANES-1:0]            has_best1,
  input  logic [LANES-1:0]            pending1,
  input  logic [LANES-1:0][8:0]       best_delay1,
  input  logic [LANES-1:0]            has_best2,
  input  logic [LANES-1:0]            pending2,
  input  logic [LANES-1:0][8:0]       best_delay2,
  input  logic [LANES-1:0]            near,
  input  logic [LANES-1:0][2:0]       symbols_less_one,

  // Bits 7 to 1 of each user
  output logic [LANES-1:0][6:0]       bits
);

  localparam logic [2:0] LAST_STEP = 3'(2 * LANES - 1);
  localparam int PRODUCT_BITS = 30;
  localparam int TOTAL_BITS   = 33;

  logic [LANES-1:0][7:0][29:0] history;
  logic [LANES-1:0]            active;
  logic [LANES-1:0][2:0]       symbol;
  logic [8:0]                  delay;
  logic                        window;
  logic [2:0]                  step;
  logic [2:0]                  element;
  logic [1:0]                  step_lane;
  logic                        step_quadrature;
  logic [29:0]                 value_kept;
  logic [29:0]                 reference_kept;
  logic [31:0]                 value_word;
  logic [31:0]                 reference_word;
  logic                        operand_clk;
  logic                        operand_valid;
  logic                        operand_first;
  logic                        operand_last;
  logic [1:0]                  operand_lane;
  logic signed [15:0]          value;
  logic signed [15:0]          reference;
  logic                        product_valid;
  logic                        product_first;
  logic                        product_last;
  logic [1:0]                  product_lane;
  logic [1:0]                  product_lane_limited;
  logic signed [31:0]          full_product;
  logic signed [PRODUCT_BITS-1:0] product;
  logic [LANES-1:0][TOTAL_BITS-1:0] accumulator;
  logic [TOTAL_BITS-1:0]       held_total;
  logic [TOTAL_BITS-1:0]       next_total;
  logic signed [35:0]          full_total;
  logic                        decide;
  logic [1:0]                  decide_lane;
  logic                        choose;
  logic                        state_clk;

  // Choose the users to despread at this delay
  // Latch the choice when element 0 completes, because the pass-1 update falls
  // inside the window of element 7 and can mark a user near before pass 2.
  assign delay  = element_done_pass2 ? pass2_delay : pass1_delay;
  assign choose = element_done && (element_done_index == 3'd0);

  // Gate the choice, element, lane and bit registers on any of their loads
  // Each register keeps its own enable under the gate.
  laurel_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (choose || magnitude_done || product_valid || decide || frame_start),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_choose
    logic [8:0] offset;
    logic       tracked;
    logic       due;

    // A symbol starts at best_t + 32 j for j from 1 to S - 1
    assign offset  = delay - (element_done_pass2 ? best_delay2[l] : best_delay1[l]);
    assign tracked = element_done_pass2 ? (has_best2[l] && !pending2[l] && !near[l]) : (has_best1[l] && !pending1[l] && near[l]);
    assign due     = tracked && (offset[4:0] == 5'd0) && (offset[8:5] != 4'd0) && (offset[8:5] <= {1'b0, symbols_less_one[l]});

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        active[l] <= 1'b0;
      end else if (choose) begin
        active[l] <= due;
      end
    end

    always_ff @(posedge state_clk) begin
      if (choose) begin
        symbol[l] <= offset[7:5];
      end
    end
  end

  // Step through the lanes after each element, I then Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      step   <= '0;
    end else if (magnitude_done && (active != '0)) begin
      window <= 1'b1;
      step   <= '0;
    end else if (window) begin
      window <= (step != LAST_STEP);
      step   <= step + 3'd1;
    end
  end

  always_ff @(posedge state_clk) begin
    if (magnitude_done) begin
      element <= magnitude_index;
    end
  end

  // Read lane codes above the last lane as the last lane
  // The step counter reaches such a code only after the window closes, and
  // nothing read then is used.
  assign step_lane       = (3'(step[2:1]) < 3'(LANES)) ? step[2:1] : 2'(LANES - 1);
  assign step_quadrature = step[0];
  assign value_kept      = current[step_lane][element];
  assign reference_kept  = history[step_lane][element];

  // Form bit 15 of I and Q again, as the banks do
  assign value_word      = {value_kept[29] && (value_kept[28:15] != 14'd0), value_kept[29:15], value_kept[14], value_kept[14:0]};
  assign reference_word  = {reference_kept[29] && (reference_kept[28:15] != 14'd0), reference_kept[29:15], reference_kept[14], reference_kept[14:0]};

  // Register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      decide        <= 1'b0;
    end else begin
      operand_valid <= window && active[step_lane];
      product_valid <= operand_valid;
      decide        <= product_valid && product_last;
    end
  end

  laurel_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (window || operand_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_first <= (element == 3'd0) && !step_quadrature;
    operand_last  <= (element == 3'd7) && step_quadrature;
    operand_lane  <= step_lane;
    value         <= step_quadrature ? value_word[15:0] : value_word[31:16];
    reference     <= step_quadrature ? reference_word[15:0] : reference_word[31:16];
    product_first <= operand_first;
    product_last  <= operand_last;
    product_lane  <= operand_lane;
    product       <= full_product[PRODUCT_BITS-1:0];
  end

  // Multiply I by I or Q by Q
  // A product lies in -268,304,400 to 2^28, so it fits 30 bits.
  assign full_product = value * reference;

  product_fits: assert property (@(posedge clk) disable iff (!rst_n) !operand_valid || (full_product == 32'($signed(full_product[PRODUCT_BITS-1:0]))));

  // Accumulate the products of each lane through one adder
  assign product_lane_limited = (3'(product_lane) < 3'(LANES)) ? product_lane : 2'(LANES - 1);
  assign held_total           = accumulator[product_lane_limited];
  assign next_total           = (product_first ? '0 : held_total) + TOTAL_BITS'(product);

  // Check each total against 33 bits
  // Sixteen products lie in -4,292,870,272 to 4,293,918,848.
  assign full_total = (product_first ? 36'sd0 : 36'($signed(held_total))) + 36'(product);

  total_fits: assert property (@(posedge clk) disable iff (!rst_n) !product_valid || (full_total == 36'($signed(next_total))));

  for (genvar l = 0; l < LANES; l++) begin : g_accumulator
    logic        accumulator_clk;
    logic [TOTAL_BITS-1:0] total;

    laurel_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (product_valid && (product_lane == 2'(l))),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      total <= next_total;
    end

    assign accumulator[l] = total;
  end

  always_ff @(posedge state_clk) begin
    if (product_valid) begin
      decide_lane <= product_lane;
    end
  end

  // Set the bit after element 7 when the sum is negative
  // A bit is never cleared within a frame, so a bit that pass 2 decoded before
  // pass 1 marked the user near stays in the report.
  for (genvar l = 0; l < LANES; l++) begin : g_bits
    logic [6:0] lane_bits;

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_bits <= '0;
      end else if (frame_start) begin
        lane_bits <= '0;
      end else if (decide && (decide_lane == 2'(l)) && accumulator[l][TOTAL_BITS-1]) begin
        lane_bits[symbol[l] - 3'd1] <= 1'b1;
      end
    end

    assign bits[l] = lane_bits;
  end

  // Keep the values of the last symbol
  // The symbol's values are written after its element 7, when every element
  // of the current bank still holds them, so that a lane loads all its
  // elements together and takes one clock gate.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_write;
    logic symbol_write;
    logic history_clk;

    assign lane_write   = (action[0] && history_write1[l]) || (action[1] && history_write2[l]);
    assign symbol_write = window && (step == LAST_STEP) && (element == 3'd7) && active[l];

    laurel_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (lane_write || symbol_write),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    for (genvar e = 0; e < 8; e++) begin : g_element
      logic [29:0] history_value;

      always_ff @(posedge history_clk) begin
        history_value <= current[l][e];
      end

      assign history[l][e] = history_value;
    end
  end

endmodule
