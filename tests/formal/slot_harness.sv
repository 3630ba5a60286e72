// Partition schedule beside a mutant copy

module slot_harness (
  input logic        clk,
  input logic        core_rst_n,
  input logic        scan_en,
  input logic        interface_clk,
  input logic        pass1_next,
  input logic        pass2_next,
  input logic [23:0] bc_sample,
  input logic [8:0]  bc_period,
  input logic        cfg_valid,
  input logic [5:0]  cfg_addr,
  input logic [15:0] cfg_data,
  input logic        cfg_ref_valid,
  input logic [1:0]  cfg_ref_lane,
  input logic [7:0]  cfg_ref_addr,
  input logic [7:0]  cfg_ref_data,
  input logic        pk_req,
  input logic [1:0]  pk_lane,
  input logic [3:0]  pk_sel
);

  // Every output of the schedule in one word, except the slot index
  typedef struct packed {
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
  } schedule_out_t;

  logic          test_mode;
  logic          edge_in_reset;
  logic          reset_n;
  logic [9:0]    bc_cycle;
  logic          bc_pass1_on;
  logic          bc_pass2_on;

  schedule_out_t out_original;
  logic [1:0]    slot_lane_original;
  logic [2:0]    slot_element_original;

  schedule_out_t out_mutant;
  logic [1:0]    slot_lane_mutant;
  logic [2:0]    slot_element_mutant;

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

  laurel_corr_schedule #(
    .LANES (3)
  ) u_original (
    .clk                    (clk),
    .rst_n                  (reset_n),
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
    .sample                 (out_original.sample),
    .cycle                  (out_original.cycle),
    .period                 (out_original.period),
    .config_valid           (out_original.config_valid),
    .config_address         (out_original.config_address),
    .config_data            (out_original.config_data),
    .reference_valid        (out_original.reference_valid),
    .reference_lane         (out_original.reference_lane),
    .reference_address      (out_original.reference_address),
    .reference_data         (out_original.reference_data),
    .peak_request           (out_original.peak_request),
    .peak_lane              (out_original.peak_lane),
    .peak_select            (out_original.peak_select),
    .lane_enable            (out_original.lane_enable),
    .accumulate_first       (out_original.accumulate_first),
    .element_done           (out_original.element_done),
    .element_done_index     (out_original.element_done_index),
    .element_done_pass2     (out_original.element_done_pass2),
    .magnitude_done         (out_original.magnitude_done),
    .magnitude_index        (out_original.magnitude_index),
    .sum_load               (out_original.sum_load),
    .sum_first              (out_original.sum_first),
    .compare                (out_original.compare),
    .update                 (out_original.update),
    .action                 (out_original.action),
    .pass1_delay            (out_original.pass1_delay),
    .pass2_delay            (out_original.pass2_delay),
    .slot_load              (out_original.slot_load),
    .slot_pass2             (out_original.slot_pass2),
    .slot_lane              (slot_lane_original),
    .slot_element           (slot_element_original),
    .amplitude_read         (out_original.amplitude_read),
    .amplitude_lane         (out_original.amplitude_lane),
    .amplitude_element      (out_original.amplitude_element),
    .solve_read             (out_original.solve_read),
    .solve_lane             (out_original.solve_lane),
    .solve_element          (out_original.solve_element),
    .next_term_index        (out_original.next_term_index),
    .rebuild_output         (out_original.rebuild_output),
    .rebuild_output_element (out_original.rebuild_output_element),
    .rebuild_plan           (out_original.rebuild_plan),
    .chip_read              (out_original.chip_read),
    .chip_read_index        (out_original.chip_read_index),
    .chip_capture_index     (out_original.chip_capture_index),
    .pass_read              (out_original.pass_read),
    .pass_read_chip         (out_original.pass_read_chip),
    .frame_start            (out_original.frame_start)
  );

  laurel_corr_schedule #(
    .LANES (3)
  ) u_mutant (
    .clk                    (clk),
    .rst_n                  (reset_n),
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
    .sample                 (out_mutant.sample),
    .cycle                  (out_mutant.cycle),
    .period                 (out_mutant.period),
    .config_valid           (out_mutant.config_valid),
    .config_address         (out_mutant.config_address),
    .config_data            (out_mutant.config_data),
    .reference_valid        (out_mutant.reference_valid),
    .reference_lane         (out_mutant.reference_lane),
    .reference_address      (out_mutant.reference_address),
    .reference_data         (out_mutant.reference_data),
    .peak_request           (out_mutant.peak_request),
    .peak_lane              (out_mutant.peak_lane),
    .peak_select            (out_mutant.peak_select),
    .lane_enable            (out_mutant.lane_enable),
    .accumulate_first       (out_mutant.accumulate_first),
    .element_done           (out_mutant.element_done),
    .element_done_index     (out_mutant.element_done_index),
    .element_done_pass2     (out_mutant.element_done_pass2),
    .magnitude_done         (out_mutant.magnitude_done),
    .magnitude_index        (out_mutant.magnitude_index),
    .sum_load               (out_mutant.sum_load),
    .sum_first              (out_mutant.sum_first),
    .compare                (out_mutant.compare),
    .update                 (out_mutant.update),
    .action                 (out_mutant.action),
    .pass1_delay            (out_mutant.pass1_delay),
    .pass2_delay            (out_mutant.pass2_delay),
    .slot_load              (out_mutant.slot_load),
    .slot_pass2             (out_mutant.slot_pass2),
    .slot_lane              (slot_lane_mutant),
    .slot_element           (slot_element_mutant),
    .amplitude_read         (out_mutant.amplitude_read),
    .amplitude_lane         (out_mutant.amplitude_lane),
    .amplitude_element      (out_mutant.amplitude_element),
    .solve_read             (out_mutant.solve_read),
    .solve_lane             (out_mutant.solve_lane),
    .solve_element          (out_mutant.solve_element),
    .next_term_index        (out_mutant.next_term_index),
    .rebuild_output         (out_mutant.rebuild_output),
    .rebuild_output_element (out_mutant.rebuild_output_element),
    .rebuild_plan           (out_mutant.rebuild_plan),
    .chip_read              (out_mutant.chip_read),
    .chip_read_index        (out_mutant.chip_read_index),
    .chip_capture_index     (out_mutant.chip_capture_index),
    .pass_read              (out_mutant.pass_read),
    .pass_read_chip         (out_mutant.pass_read_chip),
    .frame_start            (out_mutant.frame_start)
  );

  // Compare every other output in every cycle
  always_comb begin
    assert (out_original == out_mutant);
  end

  // Compare the slot index in the slots
  // The banks, the peak memory and the solver read slot_lane and
  // slot_element only under slot_load, directly or through an operand_load
  // of a pass-1 solve slot, so this covers every read.
`ifdef EVERY_CYCLE
  localparam bit EveryCycle = 1'b1;
`else
  localparam bit EveryCycle = 1'b0;
`endif

  always_comb begin
    if (EveryCycle || out_original.slot_load) begin
      assert (slot_lane_original == slot_lane_mutant);
      assert (slot_element_original == slot_element_mutant);
    end
  end

endmodule
