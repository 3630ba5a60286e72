// Peak memory controller

module laurel_corr_peak_memory #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [9:0]       cycle,

  // Entry and solve slots after each pass update
  input  logic             slot_load,
  input  logic             slot_pass2,
  input  logic [1:0]       slot_lane,
  input  logic [2:0]       slot_element,
  input  logic [LANES-1:0] candidate1,
  input  logic [LANES-1:0] confirm1,
  input  logic [LANES-1:0] solve1,
  input  logic [LANES-1:0] solve1_set,
  input  logic [LANES-1:0] candidate2,
  input  logic [31:0]      bank_previous,
  input  logic [31:0]      bank_current,

  // Symbol 0 solves in the pass-1 slots
  input  logic             solve_read,
  input  logic [1:0]       solve_lane,
  input  logic [2:0]       solve_element,
  input  logic [LANES-1:0] solve0,
  input  logic [LANES-1:0] pair_minus,

  // Solver operands and results
  output logic             operand_load,
  output logic [1:0]       operand_lane,
  output logic [2:0]       operand_element,
  output logic             operand_set,
  output logic [31:0]      operand_first,
  output logic [31:0]      operand_second,
  input  logic             swap_parts,
  input  logic             swap_words,
  input  logic             solver_write,
  input  logic [5:0]       solver_address,
  input  logic             solver_set,
  input  logic [31:0]      solver_data,

  // Rebuild and readout reads
  input  logic             amplitude_request,
  input  logic [5:0]       amplitude_address,
  input  logic             readout_request,
  input  logic [5:0]       readout_address,

  output logic [63:0]      read_data
);

  localparam int PASS2_BANK_LOAD   = laurel_pkg::PASS2_FIRST_CYCLE + laurel_pkg::CHIPS + 2;
  localparam int SYMBOL_READ_LEAD  = 4;

  logic [1:0]  slot_lane_limited;
  logic [1:0]  solve_lane_limited;
  logic        slot_action;
  logic        slot_entry;
  logic        slot_solve;
  logic        slot_symbol;
  logic        slot_memory;
  logic        slot_clk;
  logic        entry_valid;
  logic [5:0]  entry_address;
  logic        entry_full;
  logic        entry_high;
  logic        entry_clk;
  logic        symbol_request;
  logic        readout_grant;
  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_mask;
  logic [63:0] macro_data;
  logic        read_done;
  logic        capture_clk;

  // Read lane codes above the last lane as the last lane
  // The schedule never places a slot or a symbol read on such a code, so
  // the flags read there are unused.
  assign slot_lane_limited  = (3'(slot_lane) < 3'(LANES)) ? slot_lane : 2'(LANES - 1);
  assign solve_lane_limited = (3'(solve_lane) < 3'(LANES)) ? solve_lane : 2'(LANES - 1);

  // Find the actions of the lane in this slot
  // A pass-1 slot solves symbol 0 at a rebuild start and symbol j >= 1 at a
  // symbol delay, which never fall in the same period of a lane.
  assign slot_action = slot_load && (slot_pass2 ? candidate2[slot_lane_limited] : (candidate1[slot_lane_limited] || confirm1[slot_lane_limited] || solve1[slot_lane_limited] || solve0[slot_lane_limited]));
  assign slot_entry  = slot_load && (slot_pass2 ? candidate2[slot_lane_limited] : ((candidate1[slot_lane_limited] || confirm1[slot_lane_limited]) && !solve1[slot_lane_limited]));
  assign slot_solve  = slot_load && !slot_pass2 && (solve1[slot_lane_limited] || solve0[slot_lane_limited]);
  assign slot_symbol = slot_load && !slot_pass2 && solve0[slot_lane_limited];

  // Read s(y(t - 1)) for a start at a confirmation with the pair -1
  // At every other start the two banks hold the pair. The read leaves four
  // cycles ahead of the slot, and the capture register holds it until then.
  assign symbol_request = solve_read && solve0[solve_lane_limited] && pair_minus[solve_lane_limited] && !candidate1[solve_lane_limited];
  assign slot_memory    = slot_symbol && pair_minus[slot_lane_limited] && !candidate1[slot_lane_limited];

  // Load the slot register, and turn it for the solver
  laurel_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_action || swap_parts || swap_words),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (swap_parts) begin
      operand_first  <= {operand_first[15:0], operand_first[31:16]};
      operand_second <= {operand_second[15:0], operand_second[31:16]};
    end else if (swap_words) begin
      operand_first  <= operand_second;
      operand_second <= operand_first;
    end else if (slot_memory) begin
      operand_first  <= read_data[63:32];
      operand_second <= bank_previous;
    end else begin
      operand_first  <= bank_previous;
      operand_second <= bank_current;
    end
  end

  assign operand_load    = slot_solve;
  assign operand_lane    = slot_lane;
  assign operand_element = slot_element;
  assign operand_set     = slot_symbol ? 1'b0 : solve1_set[slot_lane_limited];

  // Write entries one cycle after their slot
  // Solver writes leave six cycles after theirs and symbol reads four
  // cycles before, so the three kinds fall on different cycles modulo 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= slot_entry;
    end
  end

  laurel_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_address <= {slot_pass2, slot_lane, slot_element};
    entry_full    <= !slot_pass2 && candidate1[slot_lane_limited];
    entry_high    <= !slot_pass2 && !candidate1[slot_lane_limited];
  end

  // Share the single port
  // The macro inputs are not registered, because a readout must leave four
  // cycles after its request.
  assign readout_grant = readout_request && !(entry_valid || solver_write || amplitude_request || symbol_request);
  assign macro_enable  = entry_valid || solver_write || amplitude_request || symbol_request || readout_grant;
  assign macro_write   = entry_valid || solver_write;

  always_comb begin
    macro_address    = '0;
    macro_write_data = {solver_data, solver_data};
    macro_mask       = solver_set ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (entry_valid) begin
      macro_address    = entry_address;
      macro_write_data = {entry_high ? operand_second : operand_first, operand_second};
      macro_mask       = {{32{entry_full || entry_high}}, {32{!entry_high}}};
    end else if (solver_write) begin
      macro_address = solver_address;
    end else if (amplitude_request) begin
      macro_address = amplitude_address;
    end else if (symbol_request) begin
      macro_address = {1'b0, solve_lane, solve_element};
    end else if (readout_grant) begin
      macro_address = readout_address;
    end
  end

  laurel_sram_64x64 u_ram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .write_mask (macro_mask),
    .read_data  (macro_data)
  );

  // Capture read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_enable && !macro_write;
    end
  end

  laurel_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  // The fixed map gives every access its own cycle
  one_access: assert property (@(posedge clk) disable iff (!rst_n) (3'(entry_valid) + 3'(solver_write) + 3'(amplitude_request) + 3'(symbol_request) + 3'(readout_request)) <= 3'd1);

  // Read element e of the banks before pass 2 loads it in cycle 290 + 32e
  bank_in_time: assert property (@(posedge clk) disable iff (!rst_n) !(slot_load && !slot_pass2) || (11'(cycle) < 11'(PASS2_BANK_LOAD) + {3'd0, slot_element, 5'd0}));

  // Find the symbol read in the capture register at its slot
  // A read in the second or third cycle before the slot would replace it
  // first. A write leaves the capture register alone.
  symbol_held: assert property (@(posedge clk) disable iff (!rst_n) !slot_memory || ($past(symbol_request, SYMBOL_READ_LEAD) && ($past({solve_lane, solve_element}, SYMBOL_READ_LEAD) == {slot_lane, slot_element}) && !$past(read_done, 1) && !$past(read_done, 2)));

  // Hold the slot register while the solver turns it
  slot_held: assert property (@(posedge clk) disable iff (!rst_n) !(slot_action && (swap_parts || swap_words)));

  // Give a lane one action a period, and no symbol solve at a start
  lone_solve: assert property (@(posedge clk) disable iff (!rst_n) !(slot_load && !slot_pass2 && solve1[slot_lane_limited] && (candidate1[slot_lane_limited] || confirm1[slot_lane_limited] || solve0[slot_lane_limited])));

endmodule
