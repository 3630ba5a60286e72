// Laurel-HRX correlation partition

module laurel_corr #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // Broadcast
  input  logic [23:0] bc_sample,
  input  logic [9:0]  bc_cycle,
  input  logic [8:0]  bc_period,
  input  logic        bc_pass1_on,
  input  logic        bc_pass2_on,

  // Configuration
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        cfg_ref_valid,
  input  logic [1:0]  cfg_ref_lane,
  input  logic [7:0]  cfg_ref_addr,
  input  logic [7:0]  cfg_ref_data,

  // Rebuild sum
  output logic        rb_valid,
  output logic [2:0]  rb_element,
  output logic [15:0] rb_i,
  output logic [15:0] rb_q,

  // Readout
  input  logic        pk_req,
  input  logic [1:0]  pk_lane,
  input  logic [3:0]  pk_sel,
  output logic        pk_rvalid,
  output logic [31:0] pk_rdata
);

  // Registered inputs and schedule
  logic [23:0] sample;
  logic [9:0]  cycle;
  logic [8:0]  period;
  logic        config_valid;
  logic [5:0]  config_address;
  logic [15:0] config_data;
  logic        reference_valid;
  logic [1:0]  reference_lane;
  logic [7:0]  reference_address;
  logic [7:0]  reference_data;
  logic        peak_request;
  logic [1:0]  peak_lane;
  logic [3:0]  peak_select;
  logic        lane_enable;
  logic        accumulate_first;
  logic        element_done;
  logic [2:0]  element_done_index;
  logic        element_done_pass2;
  logic        magnitude_done;
  logic [2:0]  magnitude_index;
  logic        sum_load;
  logic        sum_first;
  logic [1:0]  compare;
  logic [1:0]  update;
  logic [1:0]  action;
  logic [8:0]  pass1_delay;
  logic [8:0]  pass2_delay;
  logic        slot_load;
  logic        slot_pass2;
  logic [1:0]  slot_lane;
  logic [2:0]  slot_element;
  logic        amplitude_read;
  logic [1:0]  amplitude_lane;
  logic [2:0]  amplitude_element;
  logic        solve_read;
  logic [1:0]  solve_lane;
  logic [2:0]  solve_element;
  logic [4:0]  next_term_index;
  logic        rebuild_output;
  logic [2:0]  rebuild_output_element;
  logic        rebuild_plan;
  logic        chip_read;
  logic [2:0]  chip_read_index;
  logic [2:0]  chip_capture_index;
  logic        pass_read;
  logic [4:0]  pass_read_chip;
  logic        frame_start;

  // Settings of the frame
  logic [2:0]             page;
  logic [LANES-1:0][15:0] detect_threshold;
  logic [LANES-1:0][15:0] cancel_threshold;
  logic [LANES-1:0][4:0]  control;
  logic [LANES-1:0][15:0] gain;
  logic [LANES-1:0][15:0] cross_i;
  logic [LANES-1:0][15:0] cross_q;
  logic [LANES-1:0][2:0]  symbols_less_one;

  // Lanes and banks
  logic [LANES-1:0][7:0]       chip_word;
  logic [LANES-1:0][31:0]      stored;
  logic [LANES-1:0][20:0]      magnitude;
  logic [LANES-1:0][23:0]      sum;
  logic [LANES-1:0][7:0][29:0] current;
  logic [31:0]                 bank_previous;
  logic [31:0]                 bank_current;
  logic                        front_clk;
  logic                        magnitude_clk;
  logic                        sum_clk;
  logic                        interface_clk;
  logic                        decision_clk;

  // Trackers
  logic [LANES-1:0]       has_best1;
  logic [LANES-1:0][8:0]  best_delay1;
  logic [LANES-1:0][23:0] best_sum1;
  logic [LANES-1:0][23:0] best_sum_before1;
  logic [LANES-1:0][23:0] best_sum_after1;
  logic [LANES-1:0]       pair_minus1;
  logic [LANES-1:0]       pending1;
  logic [LANES-1:0]       near;
  logic [LANES-1:0]       candidate_write1;
  logic [LANES-1:0]       confirm_write1;
  logic [LANES-1:0]       rebuild_start;
  logic [LANES-1:0]       history_write1;
  logic [LANES-1:0]       has_best2;
  logic [LANES-1:0][8:0]  best_delay2;
  logic [LANES-1:0][23:0] best_sum2;
  logic [LANES-1:0][23:0] best_sum_before2;
  logic [LANES-1:0][23:0] best_sum_after2;
  logic [LANES-1:0]       pending2;
  logic [LANES-1:0]       candidate_write2;
  logic [LANES-1:0]       history_write2;

  // Solves, rebuild and readout
  logic [LANES-1:0] solve1;
  logic [LANES-1:0] solve1_set;
  logic             operand_load;
  logic [1:0]       operand_lane;
  logic [2:0]       operand_element;
  logic             operand_set;
  logic [31:0]      operand_first;
  logic [31:0]      operand_second;
  logic             swap_parts;
  logic             swap_words;
  logic             solver_write;
  logic [5:0]       solver_address;
  logic             solver_set;
  logic [31:0]      solver_data;
  logic             chip_request;
  logic [4:0]       chip_request_index;
  logic             amplitude_request;
  logic [5:0]       amplitude_address;
  logic             readout_request;
  logic [5:0]       readout_address;
  logic [63:0]      peak_data;
  logic [LANES-1:0][6:0] bits;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Gate the interface fields, the chip write data and the readout request
  // The valids at the pins open the gate for the edge that registers them,
  // and the registered valids for the edge that loads the next stage.
  laurel_clock_gate u_interface_gate (
    .clk         (core_clk),
    .enable      (cfg_valid || cfg_ref_valid || pk_req || reference_valid || peak_request),
    .test_enable (scan_en),
    .gated_clk   (interface_clk)
  );

  laurel_corr_schedule #(
    .LANES (LANES)
  ) u_schedule (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .interface_clk          (interface_clk),
    .bc_sample              (bc_sample),
    .bc_cycle               (bc_cycle),
    .bc_period              (bc_period),
    .bc_pass1_on            (bc_pass1_on),
    .bc_pass2_on            (bc_pass2_on),
    .cfg_valid              (cfg_valid),
    .cfg_addr               (cfg_addr),
    .cfg_data               (cfg_data),
    .cfg_ref_valid          (cfg_ref_valid),
    .cfg_ref_lane           (cfg_ref_lane),
    .cfg_ref_addr           (cfg_ref_addr),
    .cfg_ref_data           (cfg_ref_data),
    .pk_req                 (pk_req),
    .pk_lane                (pk_lane),
    .pk_sel                 (pk_sel),
    .sample                 (sample),
    .cycle                  (cycle),
    .period                 (period),
    .config_valid           (config_valid),
    .config_address         (config_address),
    .config_data            (config_data),
    .reference_valid        (reference_valid),
    .reference_lane         (reference_lane),
    .reference_address      (reference_address),
    .reference_data         (reference_data),
    .peak_request           (peak_request),
    .peak_lane              (peak_lane),
    .peak_select            (peak_select),
    .lane_enable            (lane_enable),
    .accumulate_first       (accumulate_first),
    .element_done           (element_done),
    .element_done_index     (element_done_index),
    .element_done_pass2     (element_done_pass2),
    .magnitude_done         (magnitude_done),
    .magnitude_index        (magnitude_index),
    .sum_load               (sum_load),
    .sum_first              (sum_first),
    .compare                (compare),
    .update                 (update),
    .action                 (action),
    .pass1_delay            (pass1_delay),
    .pass2_delay            (pass2_delay),
    .slot_load              (slot_load),
    .slot_pass2             (slot_pass2),
    .slot_lane              (slot_lane),
    .slot_element           (slot_element),
    .amplitude_read         (amplitude_read),
    .amplitude_lane         (amplitude_lane),
    .amplitude_element      (amplitude_element),
    .solve_read             (solve_read),
    .solve_lane             (solve_lane),
    .solve_element          (solve_element),
    .next_term_index        (next_term_index),
    .rebuild_output         (rebuild_output),
    .rebuild_output_element (rebuild_output_element),
    .rebuild_plan           (rebuild_plan),
    .chip_read              (chip_read),
    .chip_read_index        (chip_read_index),
    .chip_capture_index     (chip_capture_index),
    .pass_read              (pass_read),
    .pass_read_chip         (pass_read_chip),
    .frame_start            (frame_start)
  );

  laurel_corr_config #(
    .LANES (LANES)
  ) u_config (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write            (config_valid),
    .address          (config_address),
    .data             (config_data),
    .frame_start      (frame_start),
    .page             (page),
    .detect_threshold (detect_threshold),
    .cancel_threshold (cancel_threshold),
    .control          (control),
    .gain             (gain),
    .cross_i          (cross_i),
    .cross_q          (cross_q)
  );

  laurel_corr_reference_memory #(
    .LANES (LANES)
  ) u_reference (
    .clk                (core_clk),
    .interface_clk      (interface_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .page               (page),
    .pass_read          (pass_read),
    .pass_read_chip     (pass_read_chip),
    .chip_request       (chip_request),
    .chip_request_index (chip_request_index),
    .write              (reference_valid),
    .write_lane         (reference_lane),
    .write_address      (reference_address),
    .write_data         (reference_data),
    .chip_word          (chip_word)
  );

  // Gate the lanes and sums of all users together
  laurel_clock_gate u_front_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  laurel_clock_gate u_magnitude_gate (
    .clk         (core_clk),
    .enable      (element_done || magnitude_done),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  laurel_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Gate the compare and action registers of all trackers together
  // Each register keeps its own enable under the gate.
  laurel_clock_gate u_decision_gate (
    .clk         (core_clk),
    .enable      ((compare != '0) || (update != '0)),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [8:0] limit;

    // Search a reply of S symbols up to 447 - 32 (S - 1)
    assign symbols_less_one[l] = control[l][2:0];
    assign limit               = 9'(laurel_pkg::LAST_DELAY) - {1'b0, symbols_less_one[l], 5'd0};

    laurel_corr_lane u_lane (
      .front_clk        (front_clk),
      .magnitude_clk    (magnitude_clk),
      .rst_n            (core_rst_n),
      .accumulate_first (accumulate_first),
      .element_done     (element_done),
      .sample           (sample),
      .chip             (chip_word[l]),
      .stored           (stored[l]),
      .magnitude        (magnitude[l])
    );

    laurel_corr_magnitude_sum u_sum (
      .clk       (sum_clk),
      .sum_first (sum_first),
      .magnitude (magnitude[l]),
      .sum       (sum[l])
    );

    laurel_corr_tracker #(
      .PASS2 (1'b0)
    ) u_tracker1 (
      .clk              (core_clk),
      .decision_clk     (decision_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .frame_start      (frame_start),
      .compare          (compare[0]),
      .update           (update[0]),
      .delay            (pass1_delay),
      .sum              (sum[l]),
      .limit            (limit),
      .detect_threshold (detect_threshold[l]),
      .cancel_threshold (cancel_threshold[l]),
      .user_enable      (control[l][3]),
      .near_enable      (control[l][4]),
      .near_skip        (1'b0),
      .has_best         (has_best1[l]),
      .best_delay       (best_delay1[l]),
      .best_sum         (best_sum1[l]),
      .best_sum_before  (best_sum_before1[l]),
      .best_sum_after   (best_sum_after1[l]),
      .pair_minus       (pair_minus1[l]),
      .pending          (pending1[l]),
      .near             (near[l]),
      .candidate_write  (candidate_write1[l]),
      .confirm_write    (confirm_write1[l]),
      .rebuild_start    (rebuild_start[l]),
      .history_write    (history_write1[l])
    );

    laurel_corr_tracker #(
      .PASS2 (1'b1)
    ) u_tracker2 (
      .clk              (core_clk),
      .decision_clk     (decision_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .frame_start      (frame_start),
      .compare          (compare[1]),
      .update           (update[1]),
      .delay            (pass2_delay),
      .sum              (sum[l]),
      .limit            (limit),
      .detect_threshold (detect_threshold[l]),
      .cancel_threshold (cancel_threshold[l]),
      .user_enable      (control[l][3]),
      .near_enable      (control[l][4]),
      .near_skip        (near[l]),
      .has_best         (has_best2[l]),
      .best_delay       (best_delay2[l]),
      .best_sum         (best_sum2[l]),
      .best_sum_before  (best_sum_before2[l]),
      .best_sum_after   (best_sum_after2[l]),
      .pair_minus       (),
      .pending          (pending2[l]),
      .near             (),
      .candidate_write  (candidate_write2[l]),
      .confirm_write    (),
      .rebuild_start    (),
      .history_write    (history_write2[l])
    );
  end

  laurel_corr_banks #(
    .LANES (LANES)
  ) u_banks (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .stored             (stored),
    .element_done       (element_done),
    .element_done_index (element_done_index),
    .copy               (slot_load && !slot_pass2 && (slot_lane == 2'(LANES - 1))),
    .copy_element       (slot_element),
    .frame_start        (frame_start),
    .read_lane          (slot_lane),
    .read_element       (slot_element),
    .current            (current),
    .read_previous      (bank_previous),
    .read_current       (bank_current)
  );

  laurel_corr_peak_memory #(
    .LANES (LANES)
  ) u_peak (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cycle             (cycle),
    .slot_load         (slot_load),
    .slot_pass2        (slot_pass2),
    .slot_lane         (slot_lane),
    .slot_element      (slot_element),
    .candidate1        (candidate_write1),
    .confirm1          (confirm_write1),
    .solve1            (solve1),
    .solve1_set        (solve1_set),
    .candidate2        (candidate_write2),
    .bank_previous     (bank_previous),
    .bank_current      (bank_current),
    .solve_read        (solve_read),
    .solve_lane        (solve_lane),
    .solve_element     (solve_element),
    .solve0            (rebuild_start),
    .pair_minus        (pair_minus1),
    .operand_load      (operand_load),
    .operand_lane      (operand_lane),
    .operand_element   (operand_element),
    .operand_set       (operand_set),
    .operand_first     (operand_first),
    .operand_second    (operand_second),
    .swap_parts        (swap_parts),
    .swap_words        (swap_words),
    .solver_write      (solver_write),
    .solver_address    (solver_address),
    .solver_set        (solver_set),
    .solver_data       (solver_data),
    .amplitude_request (amplitude_request),
    .amplitude_address (amplitude_address),
    .readout_request   (readout_request),
    .readout_address   (readout_address),
    .read_data         (peak_data)
  );

  laurel_corr_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .operand_load    (operand_load),
    .operand_lane    (operand_lane),
    .operand_element (operand_element),
    .operand_set     (operand_set),
    .operand_first   (operand_first),
    .operand_second  (operand_second),
    .gain            (gain),
    .cross_i         (cross_i),
    .cross_q         (cross_q),
    .swap_parts      (swap_parts),
    .swap_words      (swap_words),
    .write           (solver_write),
    .write_address   (solver_address),
    .write_set       (solver_set),
    .write_data      (solver_data)
  );

  laurel_corr_rebuild #(
    .LANES (LANES)
  ) u_rebuild (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .period             (period),
    .pass1_delay        (pass1_delay),
    .check              (action[0]),
    .rebuild_start      (rebuild_start),
    .best_delay         (best_delay1),
    .pair_minus         (pair_minus1),
    .symbols_less_one   (symbols_less_one),
    .symbol_solve       (solve1),
    .symbol_set         (solve1_set),
    .plan               (rebuild_plan),
    .chip_read          (chip_read),
    .chip_read_index    (chip_read_index),
    .chip_capture_index (chip_capture_index),
    .chip_request       (chip_request),
    .chip_request_index (chip_request_index),
    .chip_word          (chip_word),
    .amplitude_read     (amplitude_read),
    .amplitude_lane     (amplitude_lane),
    .amplitude_element  (amplitude_element),
    .next_term_index    (next_term_index),
    .amplitude_request  (amplitude_request),
    .amplitude_address  (amplitude_address),
    .amplitude_data     (peak_data),
    .output_load        (rebuild_output),
    .output_element     (rebuild_output_element),
    .rb_valid           (rb_valid),
    .rb_element         (rb_element),
    .rb_i               (rb_i),
    .rb_q               (rb_q)
  );

  laurel_corr_despreader #(
    .LANES (LANES)
  ) u_despreader (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .current            (current),
    .action             (action),
    .history_write1     (history_write1),
    .history_write2     (history_write2),
    .element_done       (element_done),
    .element_done_index (element_done_index),
    .element_done_pass2 (element_done_pass2),
    .magnitude_done     (magnitude_done),
    .magnitude_index    (magnitude_index),
    .pass1_delay        (pass1_delay),
    .pass2_delay        (pass2_delay),
    .has_best1          (has_best1),
    .pending1           (pending1),
    .best_delay1        (best_delay1),
    .has_best2          (has_best2),
    .pending2           (pending2),
    .best_delay2        (best_delay2),
    .near               (near),
    .symbols_less_one   (symbols_less_one),
    .bits               (bits)
  );

  laurel_corr_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk              (core_clk),
    .interface_clk    (interface_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (peak_request),
    .lane             (peak_lane),
    .select           (peak_select),
    .near             (near),
    .has_best1        (has_best1),
    .best_delay1      (best_delay1),
    .best_sum1        (best_sum1),
    .best_sum_before1 (best_sum_before1),
    .best_sum_after1  (best_sum_after1),
    .has_best2        (has_best2),
    .best_delay2      (best_delay2),
    .best_sum2        (best_sum2),
    .best_sum_before2 (best_sum_before2),
    .best_sum_after2  (best_sum_after2),
    .bits             (bits),
    .memory_request   (readout_request),
    .memory_address   (readout_address),
    .memory_data      (peak_data[31:0]),
    .pk_rvalid        (pk_rvalid),
    .pk_rdata         (pk_rdata)
  );

endmodule
