// Peak tracker of one user in one pass

module laurel_corr_tracker #(
  parameter bit PASS2 = 1'b0
) (
  input  logic        clk,
  input  logic        decision_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        compare,
  input  logic        update,
  input  logic [8:0]  delay,
  input  logic [23:0] sum,
  input  logic [8:0]  limit,
  input  logic [15:0] detect_threshold,
  input  logic [15:0] cancel_threshold,
  input  logic        user_enable,
  input  logic        near_enable,
  input  logic        near_skip,

  // Tracker state
  output logic        has_best,
  output logic [8:0]  best_delay,
  output logic [23:0] best_sum,
  output logic [23:0] best_sum_before,
  output logic [23:0] best_sum_after,
  output logic        pair_minus,
  output logic        pending,
  output logic        near,

  // Actions of the last update
  output logic        candidate_write,
  output logic        confirm_write,
  output logic        rebuild_start,
  output logic        history_write
);

  localparam logic [8:0] LAST_DELAY_CODE = 9'(laurel_pkg::LAST_DELAY);

  logic        state_write;
  logic        best_write;
  logic        step_clk;
  logic        best_clk;
  logic        window_open;
  logic [8:0]  window_end;
  logic [23:0] sum_previous;
  logic [23:0] sum_before_previous;
  logic        above_detect;
  logic        above_previous;
  logic        above_best;
  logic        within_limit;
  logic        within_window;
  logic        last_delay;
  logic        skip;
  logic        eligible;
  logic        candidate;
  logic        confirm;
  logic        closing;

  // Compare the new sum with the state
  always_ff @(posedge decision_clk) begin
    if (compare) begin
      above_detect   <= (sum[23:8] >= detect_threshold);
      above_previous <= (sum > sum_previous);
      above_best     <= (sum > best_sum);
      within_limit   <= (delay <= limit);
      within_window  <= (delay <= window_end);
      last_delay     <= (delay == LAST_DELAY_CODE);
    end
  end

  // Decide the update
  assign skip          = !user_enable || near_skip;
  assign eligible      = within_limit && (!window_open || within_window);
  assign candidate     = eligible && above_detect && above_previous && (!has_best || above_best);
  assign confirm       = pending && !candidate;
  assign closing       = candidate && last_delay;
  assign state_write   = update && !skip;
  assign best_write    = state_write && (confirm || closing);

  // Gate the state that every update loads, and the best peak
  laurel_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (state_write || frame_start),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  laurel_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_write || frame_start),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  // Step the state at every update
  // A pending candidate is confirmed or replaced at the next update, so the
  // sum before the previous one is M(t - 1) of a pending candidate t.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open         <= 1'b0;
      window_end          <= '0;
      pending             <= 1'b0;
      sum_previous        <= '0;
      sum_before_previous <= '0;
      has_best            <= 1'b0;
    end else if (frame_start) begin
      window_open         <= 1'b0;
      window_end          <= '0;
      pending             <= 1'b0;
      sum_previous        <= '0;
      sum_before_previous <= '0;
      has_best            <= 1'b0;
    end else begin
      sum_previous        <= sum;
      sum_before_previous <= sum_previous;
      pending             <= candidate && !last_delay;
      window_open         <= window_open || candidate;
      has_best            <= has_best || confirm || closing;
      if (candidate && !window_open) begin
        window_end <= delay + 9'd31;
      end
    end
  end

  // Keep the best peak
  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_delay      <= '0;
      best_sum        <= '0;
      best_sum_before <= '0;
      best_sum_after  <= '0;
    end else if (frame_start) begin
      best_delay      <= '0;
      best_sum        <= '0;
      best_sum_before <= '0;
      best_sum_after  <= '0;
    end else if (closing) begin
      // Confirm a candidate at the last delay with nothing after it
      best_delay      <= delay;
      best_sum        <= sum;
      best_sum_before <= sum_previous;
      best_sum_after  <= '0;
    end else begin
      best_delay      <= delay - 9'd1;
      best_sum        <= sum_previous;
      best_sum_before <= sum_before_previous;
      best_sum_after  <= sum;
    end
  end

  // Pass 1 marks near users, pairs taps and drives the rebuild
  if (PASS2) begin : g_pass2
    assign near       = 1'b0;
    assign pair_minus = 1'b0;

    always_ff @(posedge decision_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_write <= 1'b0;
      end else if (update) begin
        candidate_write <= !skip && candidate;
      end
    end

    // Every pass-2 candidate of a user that is not near goes to the history
    assign history_write = candidate_write;
    assign confirm_write = 1'b0;
    assign rebuild_start = 1'b0;
  end else begin : g_pass1
    logic above_cancel;
    logic before_above;
    logic after_limit;
    logic confirm_minus;
    logic near_next;

    always_ff @(posedge decision_clk) begin
      if (compare) begin
        above_cancel <= (sum[23:8] >= cancel_threshold);
        before_above <= (sum_before_previous > sum);
        after_limit  <= (delay == limit + 9'd1);
      end
    end

    // Pair with t - 1 when M(t - 1) > M(t + 1) or t + 1 is past the limit
    assign confirm_minus = before_above || after_limit;

    assign near_next = near || (candidate && near_enable && above_cancel);

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        near <= 1'b0;
      end else if (frame_start) begin
        near <= 1'b0;
      end else begin
        near <= near_next;
      end
    end

    always_ff @(posedge best_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_minus <= 1'b0;
      end else if (frame_start) begin
        pair_minus <= 1'b0;
      end else begin
        pair_minus <= closing || confirm_minus;
      end
    end

    always_ff @(posedge decision_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_write <= 1'b0;
        confirm_write   <= 1'b0;
        rebuild_start   <= 1'b0;
        history_write   <= 1'b0;
      end else if (update) begin
        candidate_write <= !skip && candidate;
        confirm_write   <= !skip && confirm && !confirm_minus;
        rebuild_start   <= !skip && (confirm || closing) && near_next;
        history_write   <= !skip && candidate && near_next;
      end
    end
  end

endmodule
