// Correlation partition inputs and schedule

module laurel_corr_schedule
  import laurel_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        interface_clk,

  // Partition ports
  input  logic [23:0] bc_sample,
  input  logic [9:0]  bc_cycle,
  input  logic [8:0]  bc_period,
  input  logic        bc_pass1_on,
  input  logic        bc_pass2_on,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        cfg_ref_valid,
  input  logic [1:0]  cfg_ref_lane,
  input  logic [7:0]  cfg_ref_addr,
  input  logic [7:0]  cfg_ref_data,
  input  logic        pk_req,
  input  logic [1:0]  pk_lane,
  input  logic [3:0]  pk_sel,

  // Registered inputs
  output logic [23:0] sample,
  output logic [9:0]  cycle,
  output logic [8:0]  period,
  output logic        config_valid,
  output logic [5:0]  config_address,
  output logic [15:0] config_data,
  output logic        reference_valid,
  output logic [1:0]  reference_lane,
  output logic [7:0]  reference_address,
  output logic [7:0]  reference_data,
  output logic        peak_request,
  output logic [1:0]  peak_lane,
  output logic [3:0]  peak_select,

  // Lane pipeline
  output logic        lane_enable,
  output logic        accumulate_first,
  output logic        element_done,
  output logic [2:0]  element_done_index,
  output logic        element_done_pass2,
  output logic        magnitude_done,
  output logic [2:0]  magnitude_index,
  output logic        sum_load,
  output logic        sum_first,

  // Trackers
  output logic [1:0]  compare,
  output logic [1:0]  update,
  output logic [1:0]  action,
  output logic [8:0]  pass1_delay,
  output logic [8:0]  pass2_delay,

  // Peak memory map
  output logic        slot_load,
  output logic        slot_pass2,
  output logic [1:0]  slot_lane,
  output logic [2:0]  slot_element,
  output logic        amplitude_read,
  output logic [1:0]  amplitude_lane,
  output logic [2:0]  amplitude_element,
  output logic        solve_read,
  output logic [1:0]  solve_lane,
  output logic [2:0]  solve_element,
  output logic [4:0]  next_term_index,

  // Rebuild and reference memory map
  output logic        rebuild_output,
  output logic [2:0]  rebuild_output_element,
  output logic        rebuild_plan,
  output logic        chip_read,
  output logic [2:0]  chip_read_index,
  output logic [2:0]  chip_capture_index,
  output logic        pass_read,
  output logic [4:0]  pass_read_chip,
  output logic        frame_start
);

  // Cycles of the partition map, counted on the registered bc_cycle
  localparam int LAST_CYCLE          = CYCLES_PER_PERIOD - 1;
  localparam int PASS1_COMPARE       = PASS2_FIRST_CYCLE + 5;
  localparam int PASS2_COMPARE       = SLOT_FIRST_CYCLE + 5;
  localparam int SYMBOL_READ_FIRST   = PASS1_COMPARE + 2;
  localparam int SYMBOL_READ_LEAD    = 4;
  localparam int PASS1_SLOT_FIRST    = SYMBOL_READ_FIRST + SYMBOL_READ_LEAD;
  localparam int PASS2_SLOT_FIRST    = PASS2_COMPARE + 3;
  localparam int PASS1_SLOT_PITCH    = 4;
  localparam int PASS2_SLOT_PITCH    = 2;
  localparam int PASS1_SLOT_SPAN     = 4 * ELEMENTS * PASS1_SLOT_PITCH;
  localparam int PASS2_SLOT_SPAN     = 4 * ELEMENTS * PASS2_SLOT_PITCH;
  localparam int SOLVE_WRITE_LAG     = 6;
  localparam int AMPLITUDE_FIRST     = PASS1_SLOT_FIRST + PASS1_SLOT_SPAN - PASS1_SLOT_PITCH + SOLVE_WRITE_LAG + 1;
  localparam int AMPLITUDE_SPAN      = ELEMENTS * LANES;
  localparam int OUTPUT_FIRST        = 518;
  localparam int PLAN_CYCLE          = 566;
  localparam int CHIP_FIRST          = 569;
  localparam int CHIP_SPAN           = 2 * LANES;
  localparam int FRAME_START_CYCLE   = 596;
  localparam int FRAME_START_PERIOD  = PASS1_LAG - 1;
  localparam int READ_AHEAD          = 4;

  // Cycles from a read request to the use of its data at the pins
  localparam int TERM_LAG            = 2;
  localparam int CHIP_CAPTURE_LAG    = 3;

  logic       pass1_on;
  logic       pass2_on;
  logic       lane_load;
  logic [9:0] next_cycle;
  logic [9:0] ahead_cycle;
  logic       ahead_wraps;
  logic       ahead_pass_on;
  logic [9:0] pass1_slot_offset;
  logic [9:0] pass2_slot_offset;
  logic [9:0] amplitude_offset;
  logic [9:0] symbol_offset;
  logic [9:0] output_offset;
  logic [9:0] chip_offset;
  logic       pass1_slot_hit;
  logic       pass2_slot_hit;
  logic       symbol_read_hit;
  logic       product_valid;
  logic       product_first;
  logic       product_done;
  logic [2:0] product_element;
  logic       product_pass2;
  logic       accumulate_valid;
  logic       accumulate_done;
  logic [2:0] accumulate_element;
  logic       accumulate_pass2;
  logic [2:0] sum_element;
  logic [4:0] slot_step;
  logic [4:0] next_slot_step;
  logic       slot_clk;
  logic [4:0] amplitude_index;
  logic [4:0] solve_step;
  logic       product_load;
  logic       tag_clk;
  logic       sample_clk;

  // Register every input at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle           <= '0;
      period          <= '0;
      pass1_on        <= 1'b0;
      pass2_on        <= 1'b0;
      config_valid    <= 1'b0;
      reference_valid <= 1'b0;
      peak_request    <= 1'b0;
    end else begin
      cycle           <= bc_cycle;
      period          <= bc_period;
      pass1_on        <= bc_pass1_on;
      pass2_on        <= bc_pass2_on;
      config_valid    <= cfg_valid;
      reference_valid <= cfg_ref_valid;
      peak_request    <= pk_req;
    end
  end

  // Take the sample only for the lane loads of the coming cycle
  // The enable decodes the pins exactly as lane_load decodes their
  // registered copies one cycle later.
  laurel_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (!bc_cycle[9] && (bc_cycle[8] ? bc_pass2_on : bc_pass1_on)),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= bc_sample;
  end

  // Take the interface fields on the gated clock
  // Every reader uses a field only under its registered valid, and the gate
  // opens at the edge that registers that valid.
  always_ff @(posedge interface_clk) begin
    config_address    <= cfg_addr;
    config_data       <= cfg_data;
    reference_lane    <= cfg_ref_lane;
    reference_address <= cfg_ref_addr;
    reference_data    <= cfg_ref_data;
    peak_lane         <= pk_lane;
    peak_select       <= pk_sel;
  end

  // Stage 1 of the lanes
  assign lane_load   = !cycle[9] && (cycle[8] ? pass2_on : pass1_on);
  assign lane_enable = lane_load || product_valid || accumulate_valid;

  // Tag the lane pipeline, stages 2 to 6
  assign product_load = lane_load && (cycle[4:0] == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= 1'b0;
      product_first    <= 1'b0;
      product_done     <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_done  <= 1'b0;
      element_done     <= 1'b0;
      magnitude_done   <= 1'b0;
      sum_load         <= 1'b0;
    end else begin
      product_valid    <= lane_load;
      product_first    <= lane_load && (cycle[4:0] == 5'd0);
      product_done     <= product_load;
      accumulate_valid <= product_valid;
      accumulate_first <= product_first;
      accumulate_done  <= product_done;
      element_done     <= accumulate_done;
      magnitude_done   <= element_done;
      sum_load         <= magnitude_done;
    end
  end

  // Move the element tags only with the end of an element
  // Each tag is read only in the cycle after the strobe that travels with
  // it, and the gate opens at every edge that registers such a strobe.
  laurel_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (product_load || product_done || accumulate_done || element_done || magnitude_done),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_element    <= '0;
      product_pass2      <= 1'b0;
      accumulate_element <= '0;
      accumulate_pass2   <= 1'b0;
      element_done_index <= '0;
      element_done_pass2 <= 1'b0;
      magnitude_index    <= '0;
      sum_element        <= '0;
    end else begin
      product_element    <= cycle[7:5];
      product_pass2      <= cycle[8];
      accumulate_element <= product_element;
      accumulate_pass2   <= product_pass2;
      element_done_index <= accumulate_element;
      element_done_pass2 <= accumulate_pass2;
      magnitude_index    <= element_done_index;
      sum_element        <= magnitude_index;
    end
  end

  assign sum_first = (sum_element == 3'd0);

  // Delays searched in this period
  assign pass1_delay = period - 9'(PASS1_LAG);
  assign pass2_delay = period - 9'(PASS2_LAG);

  // Decode the coming cycle into registered strobes
  // Slots run element-major, so that element e of every lane leaves the
  // current bank before pass 2 overwrites it at cycle 290 + 32e. Each code of
  // the two-bit lane field keeps its slot, and the slots of codes above the
  // last lane are skipped. A pass-1 slot serves a solve, which takes the
  // solver for four cycles and writes six cycles after the slot, so the
  // amplitude reads wait for the last write of lane code 3. The symbol read
  // of a slot leaves four cycles ahead, in the cycle of the slot before.
  assign next_cycle        = (cycle == 10'(LAST_CYCLE)) ? 10'd0 : cycle + 10'd1;
  assign ahead_wraps       = (cycle >= 10'(CYCLES_PER_PERIOD - READ_AHEAD));
  assign ahead_cycle       = ahead_wraps ? cycle - 10'(CYCLES_PER_PERIOD - READ_AHEAD) : cycle + 10'(READ_AHEAD);
  assign pass1_slot_offset = next_cycle - 10'(PASS1_SLOT_FIRST);
  assign pass2_slot_offset = next_cycle - 10'(PASS2_SLOT_FIRST);
  assign amplitude_offset  = next_cycle - 10'(AMPLITUDE_FIRST);
  assign symbol_offset     = next_cycle - 10'(SYMBOL_READ_FIRST);
  assign output_offset     = next_cycle - 10'(OUTPUT_FIRST);
  assign chip_offset       = next_cycle - 10'(CHIP_FIRST);
  assign pass1_slot_hit    = pass1_on && (pass1_slot_offset < 10'(PASS1_SLOT_SPAN)) && (pass1_slot_offset[1:0] == 2'd0) && (3'(pass1_slot_offset[3:2]) < 3'(LANES));
  assign pass2_slot_hit    = pass2_on && (pass2_slot_offset < 10'(PASS2_SLOT_SPAN)) && !pass2_slot_offset[0] && (3'(pass2_slot_offset[2:1]) < 3'(LANES));
  assign symbol_read_hit   = pass1_on && (symbol_offset < 10'(PASS1_SLOT_SPAN)) && (symbol_offset[1:0] == 2'd0) && (3'(symbol_offset[3:2]) < 3'(LANES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare        <= '0;
      update         <= '0;
      action         <= '0;
      slot_load      <= 1'b0;
      slot_pass2     <= 1'b0;
      amplitude_read <= 1'b0;
      solve_read     <= 1'b0;
      rebuild_output <= 1'b0;
      rebuild_plan   <= 1'b0;
      chip_read      <= 1'b0;
      pass_read      <= 1'b0;
      frame_start    <= 1'b0;
    end else begin
      compare[0]     <= pass1_on && (next_cycle == 10'(PASS1_COMPARE));
      compare[1]     <= pass2_on && (next_cycle == 10'(PASS2_COMPARE));
      update         <= compare;
      action         <= update;
      slot_load      <= pass1_slot_hit || pass2_slot_hit;
      slot_pass2     <= pass2_slot_hit;
      amplitude_read <= (amplitude_offset < 10'(AMPLITUDE_SPAN));
      solve_read     <= symbol_read_hit;
      rebuild_output <= (output_offset < 10'd8);
      rebuild_plan   <= (next_cycle == 10'(PLAN_CYCLE));
      chip_read      <= (chip_offset < 10'(CHIP_SPAN));
      pass_read      <= (ahead_cycle < 10'(SLOT_FIRST_CYCLE)) && ahead_pass_on;
      frame_start    <= (next_cycle == 10'(FRAME_START_CYCLE)) && (period == 9'(FRAME_START_PERIOD));
    end
  end

  // Skip the chip reads of a pass that is off
  // The pass flags change only with bc_cycle = 0, so the flags of this
  // period hold for the lane cycle that a read serves. The reads that serve
  // the next period's first taps cannot know its flags and always go.
  assign ahead_pass_on = ahead_wraps || (ahead_cycle[8] ? pass2_on : pass1_on);

  // Index the rebuild products of the coming cycle
  assign next_term_index = next_cycle[4:0] - 5'(AMPLITUDE_FIRST + TERM_LAG);

  // Register the slot index with the slot strobe
  // The index selects the bank read and the coefficient multiplexers, so it
  // is held between slots. It decodes bc_cycle, the pin copy of the next
  // cycle value, in steps of four in pass 1 and two in pass 2.
  assign next_slot_step = pass2_slot_hit ? bc_cycle[5:1] - 5'(PASS2_SLOT_FIRST / 2) : bc_cycle[6:2] - 5'(PASS1_SLOT_FIRST / 4);

  laurel_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (pass1_slot_hit || pass2_slot_hit),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_step <= '0;
    end else begin
      slot_step <= next_slot_step;
    end
  end

  // Index the other windows from the present cycle
  assign slot_lane              = slot_step[1:0];
  assign slot_element           = slot_step[4:2];
  assign amplitude_index        = cycle[4:0] - 5'(AMPLITUDE_FIRST);
  assign amplitude_lane         = amplitude_index[4:3];
  assign amplitude_element      = amplitude_index[2:0];
  assign solve_step             = cycle[6:2] - 5'(SYMBOL_READ_FIRST / 4);
  assign solve_lane             = solve_step[1:0];
  assign solve_element          = solve_step[4:2];
  assign rebuild_output_element = cycle[2:0] - 3'(OUTPUT_FIRST);
  assign chip_read_index        = cycle[2:0] - 3'(CHIP_FIRST);
  assign chip_capture_index     = cycle[2:0] - 3'(CHIP_FIRST + CHIP_CAPTURE_LAG);
  assign pass_read_chip         = (cycle >= 10'(CYCLES_PER_PERIOD - READ_AHEAD + 1)) ? cycle[4:0] - 5'(CYCLES_PER_PERIOD - READ_AHEAD + 1) : cycle[4:0] + 5'(READ_AHEAD - 1);

endmodule
