// Partition schedule, peak memory and solver with free enables

module peak_schedule_harness (
  input logic       clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic       interface_clk,
  input logic       pass1_next,
  input logic       pass2_next,
  input logic [8:0] bc_period,
  input logic       pk_req,
  input logic [1:0] pk_lane,
  input logic [3:0] pk_sel,
  input logic [2:0] candidate1_next,
  input logic [2:0] confirm1_next,
  input logic [2:0] start_next,
  input logic [2:0] pair_minus_next,
  input logic [2:0] candidate2_next,
  input logic [2:0] solve1_next,
  input logic [2:0] solve1_set_next,
  input logic       amplitude_wanted,
  input logic       readout_wanted
);

  logic        test_mode;
  logic        edge_in_reset;
  logic        reset_n;
  logic [9:0]  bc_cycle;
  logic        bc_pass1_on;
  logic        bc_pass2_on;

  logic [9:0]  cycle;
  logic        peak_request;
  logic [1:0]  peak_lane;
  logic [3:0]  peak_select;
  logic        element_done;
  logic [2:0]  element_done_index;
  logic        element_done_pass2;
  logic [1:0]  update;
  logic [1:0]  action;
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

  logic [2:0]  candidate1;
  logic [2:0]  confirm1;
  logic [2:0]  start;
  logic [2:0]  pair_minus;
  logic [2:0]  candidate2;
  logic [2:0]  solve1;
  logic [2:0]  solve1_set;
  logic        amplitude_request;
  logic        readout_request;

  logic        operand_load;
  logic [1:0]  operand_lane;
  logic [2:0]  operand_element;
  logic        operand_set;
  logic [31:0] operand_first;
  logic [31:0] operand_second;
  logic        swap_parts;
  logic        swap_words;
  logic        solver_write;
  logic [5:0]  solver_address;
  logic        solver_set;
  logic [31:0] solver_data;

  logic [7:0]  overwritten;
  logic        read_now;
  logic        read_before;
  logic [5:0]  read_before_address;
  logic        read_before_symbol;
  logic [5:0]  captured_address;
  logic        captured_symbol;
  logic [2:0]  captured_age;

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

  // Send readout requests only in their window
  // The top sends pk_sel 0 to 11 with bc_cycle 430 to 441 (interface
  // specification), in any number of periods here.
  always_comb begin
    if (pk_req) begin
      assume ((bc_cycle >= 10'd430) && (bc_cycle <= 10'd441));
    end
  end

  laurel_corr_schedule #(
    .LANES (3)
  ) u_schedule (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .interface_clk          (interface_clk),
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
    .pk_req                 (pk_req),
    .pk_lane                (pk_lane),
    .pk_sel                 (pk_sel),
    .sample                 (),
    .cycle                  (cycle),
    .period                 (),
    .config_valid           (),
    .config_address         (),
    .config_data            (),
    .reference_valid        (),
    .reference_lane         (),
    .reference_address      (),
    .reference_data         (),
    .peak_request           (peak_request),
    .peak_lane              (peak_lane),
    .peak_select            (peak_select),
    .lane_enable            (),
    .accumulate_first       (),
    .element_done           (element_done),
    .element_done_index     (element_done_index),
    .element_done_pass2     (element_done_pass2),
    .magnitude_done         (),
    .magnitude_index        (),
    .sum_load               (),
    .sum_first              (),
    .compare                (),
    .update                 (update),
    .action                 (action),
    .pass1_delay            (),
    .pass2_delay            (),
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

  // Load free tracker actions at each update, as the trackers do
  // The tap pair loads at every pass-1 update here, where the tracker loads
  // it only at a confirmation, which covers the tracker's cases.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      candidate1 <= '0;
      confirm1   <= '0;
      start      <= '0;
      pair_minus <= '0;
    end else if (update[0]) begin
      candidate1 <= candidate1_next;
      confirm1   <= confirm1_next;
      start      <= start_next;
      pair_minus <= pair_minus_next;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      candidate2 <= '0;
    end else if (update[1]) begin
      candidate2 <= candidate2_next;
    end
  end

  // Load free symbol solves at the rebuild check, as the rebuild does
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      solve1     <= '0;
      solve1_set <= '0;
    end else if (action[0]) begin
      solve1     <= solve1_next;
      solve1_set <= solve1_set_next;
    end
  end

  // Request rebuild and readout reads in any cycle of their windows
  assign amplitude_request = amplitude_read && amplitude_wanted;
  assign readout_request   = peak_request && readout_wanted;

  laurel_corr_peak_memory #(
    .LANES (3)
  ) u_peak (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .cycle             (cycle),
    .slot_load         (slot_load),
    .slot_pass2        (slot_pass2),
    .slot_lane         (slot_lane),
    .slot_element      (slot_element),
    .candidate1        (candidate1),
    .confirm1          (confirm1),
    .solve1            (solve1),
    .solve1_set        (solve1_set),
    .candidate2        (candidate2),
    .bank_previous     ('0),
    .bank_current      ('0),
    .solve_read        (solve_read),
    .solve_lane        (solve_lane),
    .solve_element     (solve_element),
    .solve0            (start),
    .pair_minus        (pair_minus),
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
    .amplitude_address ({1'b1, amplitude_lane, amplitude_element}),
    .readout_request   (readout_request),
    .readout_address   ({1'b0, peak_lane, peak_select[2:0]}),
    .read_data         ()
  );

  laurel_corr_solver #(
    .LANES (3)
  ) u_solver (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .operand_load    (operand_load),
    .operand_lane    (operand_lane),
    .operand_element (operand_element),
    .operand_set     (operand_set),
    .operand_first   (operand_first),
    .operand_second  (operand_second),
    .gain            ('0),
    .cross_i         ('0),
    .cross_q         ('0),
    .swap_parts      (swap_parts),
    .swap_words      (swap_words),
    .write           (solver_write),
    .write_address   (solver_address),
    .write_set       (solver_set),
    .write_data      (solver_data)
  );

  // Give every access its own cycle at the single port
  always_comb begin
    if (reset_n) begin
      port_once: assert ((3'(u_peak.entry_valid) + 3'(solver_write) + 3'(amplitude_request) + 3'(u_peak.symbol_request) + 3'(readout_request)) <= 3'd1);
    end
  end

  // Note each element of the current bank that pass 2 has loaded
  // Pass 1 loads it again at its own element end.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overwritten <= '0;
    end else if (element_done) begin
      overwritten[element_done_index] <= element_done_pass2;
    end
  end

  // Read a pass-1 element from the banks only before pass 2 loads it
  always_comb begin
    if (reset_n && slot_load && !slot_pass2) begin
      bank_before_pass2: assert (!overwritten[slot_element] && !(element_done && element_done_pass2 && (element_done_index == slot_element)));
    end
  end

  // Follow the source of the capture register, which loads the cycle after
  // a read
  assign read_now = u_peak.macro_enable && !u_peak.macro_write;

  always_ff @(posedge clk) begin
    read_before         <= read_now;
    read_before_address <= u_peak.macro_address;
    read_before_symbol  <= u_peak.symbol_request;
    if (read_before) begin
      captured_address <= read_before_address;
      captured_symbol  <= read_before_symbol;
      captured_age     <= '0;
    end else if (captured_age != 3'd7) begin
      captured_age <= captured_age + 3'd1;
    end
  end

  // Find the symbol read of this slot's entry in the capture register
  // The read left at most four cycles before, and no read came after it.
  always_comb begin
    if (reset_n && u_peak.slot_memory) begin
      capture_held: assert (captured_symbol && (captured_address == {1'b0, slot_lane, slot_element}) && (captured_age <= 3'd2));
    end
  end

endmodule
