// Pass-1 tracker beside a mutant copy

module tracker_harness (
  input logic        clk,
  input logic        core_rst_n,
  input logic        pass1_next,
  input logic        pass2_next,
  input logic        frame_start,
  input logic [8:0]  delay,
  input logic [23:0] sum,
  input logic [8:0]  limit,
  input logic [15:0] detect_threshold,
  input logic [15:0] cancel_threshold,
  input logic        user_enable,
  input logic        near_enable,
  input logic        near_skip
);

  logic        test_mode;
  logic        edge_in_reset;
  logic        reset_n;
  logic [9:0]  bc_cycle;
  logic        bc_pass1_on;
  logic        bc_pass2_on;
  logic [1:0]  compare;
  logic [1:0]  update;
  logic        slot_load;
  logic        slot_pass2;
  logic        decision_clk;

  logic        has_best_original;
  logic [8:0]  best_delay_original;
  logic [23:0] best_sum_original;
  logic [23:0] best_sum_before_original;
  logic [23:0] best_sum_after_original;
  logic        pair_minus_original;
  logic        pending_original;
  logic        near_original;
  logic        candidate_write_original;
  logic        confirm_write_original;
  logic        rebuild_start_original;
  logic        history_write_original;

  logic        has_best_mutant;
  logic [8:0]  best_delay_mutant;
  logic [23:0] best_sum_mutant;
  logic [23:0] best_sum_before_mutant;
  logic [23:0] best_sum_after_mutant;
  logic        pair_minus_mutant;
  logic        pending_mutant;
  logic        near_mutant;
  logic        candidate_write_mutant;
  logic        confirm_write_mutant;
  logic        rebuild_start_mutant;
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

  // Count the broadcast cycle
  // It has no reset, so that the partition can leave reset at any point of
  // the period.
  always_ff @(posedge clk) begin
    if (bc_cycle == 10'd599) begin
      bc_cycle <= '0;
    end else begin
      bc_cycle <= bc_cycle + 10'd1;
    end
  end

  // Change the pass flags only as bc_cycle wraps, as the broadcast does
  always_ff @(posedge clk) begin
    if (bc_cycle == 10'd599) begin
      bc_pass1_on <= pass1_next;
      bc_pass2_on <= pass2_next;
    end
  end

  // Take compare, update and the slots from the partition schedule
  laurel_corr_schedule #(
    .LANES (3)
  ) u_schedule (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (1'b0),
    .interface_clk          (1'b0),
    .bc_sample              ('0),
    .bc_cycle               (bc_cycle),
    .bc_period              ('0),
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
    .pass2_delay            (),
    .slot_load              (slot_load),
    .slot_pass2             (slot_pass2),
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
    .PASS2 (1'b0)
  ) u_original (
    .clk              (clk),
    .decision_clk     (decision_clk),
    .rst_n            (reset_n),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .compare          (compare[0]),
    .update           (update[0]),
    .delay            (delay),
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
    .pair_minus       (pair_minus_original),
    .pending          (pending_original),
    .near             (near_original),
    .candidate_write  (candidate_write_original),
    .confirm_write    (confirm_write_original),
    .rebuild_start    (rebuild_start_original),
    .history_write    (history_write_original)
  );

  laurel_corr_tracker #(
    .PASS2 (1'b0)
  ) u_mutant (
    .clk              (clk),
    .decision_clk     (decision_clk),
    .rst_n            (reset_n),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .compare          (compare[0]),
    .update           (update[0]),
    .delay            (delay),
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
    .pair_minus       (pair_minus_mutant),
    .pending          (pending_mutant),
    .near             (near_mutant),
    .candidate_write  (candidate_write_mutant),
    .confirm_write    (confirm_write_mutant),
    .rebuild_start    (rebuild_start_mutant),
    .history_write    (history_write_mutant)
  );

  // Compare every other output in every cycle
  always_comb begin
    assert (has_best_original == has_best_mutant);
    assert (best_delay_original == best_delay_mutant);
    assert (best_sum_original == best_sum_mutant);
    assert (best_sum_before_original == best_sum_before_mutant);
    assert (best_sum_after_original == best_sum_after_mutant);
    assert (pair_minus_original == pair_minus_mutant);
    assert (pending_original == pending_mutant);
    assert (near_original == near_mutant);
    assert (confirm_write_original == confirm_write_mutant);
    assert (rebuild_start_original == rebuild_start_mutant);
    assert (history_write_original == history_write_mutant);
  end

  // Compare candidate_write in the pass-1 slots, where the peak memory reads it
  // Every slot is checked, so the proof holds for the tracker of any lane.
`ifdef EVERY_CYCLE
  localparam bit EveryCycle = 1'b1;
`else
  localparam bit EveryCycle = 1'b0;
`endif

  always_comb begin
    if (EveryCycle || (slot_load && !slot_pass2)) begin
      assert (candidate_write_original == candidate_write_mutant);
    end
  end

endmodule
