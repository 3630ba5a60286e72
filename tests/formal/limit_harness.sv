// Pass-2 tracker beside a mutant copy, on the frame's pass map

module limit_harness (
  input logic        clk,
  input logic        core_rst_n,
  input logic        frame_start,
  input logic [23:0] sum,
  input logic [15:0] detect_threshold,
  input logic [15:0] cancel_threshold,
  input logic        user_enable,
  input logic        near_enable,
  input logic        near_skip
);

  import laurel_pkg::*;

  logic [2:0]  symbols_less_one;
  logic        has_previous;
  logic        test_mode;
  logic        edge_in_reset;
  logic        reset_n;
  logic [9:0]  bc_cycle;
  logic [8:0]  bc_period;
  logic [8:0]  next_period;
  logic        bc_pass1_on;
  logic        bc_pass2_on;
  logic [8:0]  limit;
  logic [8:0]  pass2_delay;
  logic [1:0]  compare;
  logic [1:0]  update;
  logic        decision_clk;

  logic        has_best_original;
  logic [8:0]  best_delay_original;
  logic [23:0] best_sum_original;
  logic [23:0] best_sum_before_original;
  logic [23:0] best_sum_after_original;
  logic        pending_original;
  logic        candidate_write_original;
  logic        history_write_original;

  logic        has_best_mutant;
  logic [8:0]  best_delay_mutant;
  logic [23:0] best_sum_mutant;
  logic [23:0] best_sum_before_mutant;
  logic [23:0] best_sum_after_mutant;
  logic        pending_mutant;
  logic        candidate_write_mutant;
  logic        history_write_mutant;

  port_rules #(
    .HOLD_RESET (1'b0)
  ) u_rules (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .edge_in_reset (edge_in_reset)
  );

  laurel_reset_sync u_reset (
    .clk          (clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (reset_n)
  );

  // Count the broadcast cycle and period
  // Neither has a reset, so that the partition can leave reset at any point
  // of the frame.
  assign next_period = bc_period + 9'd1;

  always_ff @(posedge clk) begin
    if (bc_cycle == 10'd599) begin
      bc_cycle  <= '0;
      bc_period <= next_period;
    end else begin
      bc_cycle  <= bc_cycle + 10'd1;
    end
  end

  // Decode the pass flags of the next period as the top schedule does
  always_ff @(posedge clk) begin
    if (bc_cycle == 10'd599) begin
      bc_pass1_on <= (next_period >= 9'(PASS1_LAG)) && (next_period <= 9'(LAST_DELAY + PASS1_LAG));
      bc_pass2_on <= (next_period >= 9'(PASS2_LAG)) || (has_previous && (next_period < 9'(PASS2_LAG + LAST_DELAY + 1 - PERIODS_PER_FRAME)));
    end
  end

  // Hold the settings of the frame from the start of the run
  always_ff @(posedge clk) begin
    symbols_less_one <= symbols_less_one;
    has_previous     <= has_previous;
  end

  // Search a reply up to the partition's limit
  assign limit = 9'(LAST_DELAY) - {1'b0, symbols_less_one, 5'd0};

  // Take compare, update and the delay from the partition schedule
  laurel_corr_schedule #(
    .LANES (3)
  ) u_schedule (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (1'b0),
    .interface_clk          (1'b0),
    .bc_sample              ('0),
    .bc_cycle               (bc_cycle),
    .bc_period              (bc_period),
    .bc_pass1_on            (bc_pass1_on),
    .bc_pass2_on            (bc_pass2_on),
    .cfg_valid              (1'b0),
    .cfg_addr               ('0),
    .cfg_data               ('0),
    .cfg_ref_valid          (1'b0),
    .cfg_ref_lane           ('0),
    .cfg_ref_addr           ('0),
    .cfg_ref_data           ('0),
    .pk_req                 (1'b0),
    .pk_lane                ('0),
    .pk_sel                 ('0),
    .sample                 (),
    .cycle                  (),
    .period                 (),
    .config_valid           (),
    .config_address         (),
    .config_data            (),
    .reference_valid        (),
    .reference_lane         (),
    .reference_address      (),
    .reference_data         (),
    .peak_request           (),
    .peak_lane              (),
    .peak_select            (),
    .lane_enable            (),
    .accumulate_first       (),
    .element_done           (),
    .element_done_index     (),
    .element_done_pass2     (),
    .magnitude_done         (),
    .magnitude_index        (),
    .sum_load               (),
    .sum_first              (),
    .compare                (compare),
    .update                 (update),
    .action                 (),
    .pass1_delay            (),
    .pass2_delay            (pass2_delay),
    .slot_load              (),
    .slot_pass2             (),
    .slot_lane              (),
    .slot_element           (),
    .amplitude_read         (),
    .amplitude_lane         (),
    .amplitude_element      (),
    .solve_read             (),
    .solve_lane             (),
    .solve_element          (),
    .next_term_index        (),
    .rebuild_output         (),
    .rebuild_output_element (),
    .rebuild_plan           (),
    .chip_read              (),
    .chip_read_index        (),
    .chip_capture_index     (),
    .pass_read              (),
    .pass_read_chip         (),
    .frame_start            ()
  );

  // Gate the decisions as laurel_corr does
  laurel_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      ((compare != '0) || (update != '0)),
    .test_enable (1'b0),
    .gated_clk   (decision_clk)
  );

  laurel_corr_tracker #(
    .PASS2 (1'b1)
  ) u_original (
    .clk              (clk),
    .decision_clk     (decision_clk),
    .rst_n            (reset_n),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .compare          (compare[1]),
    .update           (update[1]),
    .delay            (pass2_delay),
    .sum              (sum),
    .limit            (limit),
    .detect_threshold (detect_threshold),
    .cancel_threshold (cancel_threshold),
    .user_enable      (user_enable),
    .near_enable      (near_enable),
    .near_skip        (near_skip),
    .has_best         (has_best_original),
    .best_delay       (best_delay_original),
    .best_sum         (best_sum_original),
    .best_sum_before  (best_sum_before_original),
    .best_sum_after   (best_sum_after_original),
    .pair_minus       (),
    .pending          (pending_original),
    .near             (),
    .candidate_write  (candidate_write_original),
    .confirm_write    (),
    .rebuild_start    (),
    .history_write    (history_write_original)
  );

  laurel_corr_tracker #(
    .PASS2 (1'b1)
  ) u_mutant (
    .clk              (clk),
    .decision_clk     (decision_clk),
    .rst_n            (reset_n),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .compare          (compare[1]),
    .update           (update[1]),
    .delay            (pass2_delay),
    .sum              (sum),
    .limit            (limit),
    .detect_threshold (detect_threshold),
    .cancel_threshold (cancel_threshold),
    .user_enable      (user_enable),
    .near_enable      (near_enable),
    .near_skip        (near_skip),
    .has_best         (has_best_mutant),
    .best_delay       (best_delay_mutant),
    .best_sum         (best_sum_mutant),
    .best_sum_before  (best_sum_before_mutant),
    .best_sum_after   (best_sum_after_mutant),
    .pair_minus       (),
    .pending          (pending_mutant),
    .near             (),
    .candidate_write  (candidate_write_mutant),
    .confirm_write    (),
    .rebuild_start    (),
    .history_write    (history_write_mutant)
  );

  // Compare every output that leaves the tracker in every cycle
  always_comb begin
    assert (has_best_original == has_best_mutant);
    assert (best_delay_original == best_delay_mutant);
    assert (best_sum_original == best_sum_mutant);
    assert (best_sum_before_original == best_sum_before_mutant);
    assert (best_sum_after_original == best_sum_after_mutant);
    assert (pending_original == pending_mutant);
    assert (candidate_write_original == candidate_write_mutant);
    assert (history_write_original == history_write_mutant);
  end

endmodule
