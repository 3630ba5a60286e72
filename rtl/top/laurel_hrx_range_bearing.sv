// Range and bearing unit

module laurel_hrx_range_bearing #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [9:0]       cycle,
  input  logic [3:0]       user,
  input  logic             readout_on,
  output logic [3:0]       pk_req,
  output logic [1:0]       pk_lane,
  output logic [3:0]       pk_sel,
  input  logic [3:0]       pk_rvalid,
  input  logic [3:0][31:0] pk_rdata,
  output logic             found,
  output logic [9:0]       status_flags,
  output logic [17:0]      range_value,
  output logic [23:0]      magnitude,
  output logic [6:0][15:0] phases
);

  // The partition pins see bc_cycle four less than the core cycle, so the
  // requests of bc cycles 430 to 441 are registered in core cycles 433 to
  // 444. Each answer is at the pins four cycles after its request and in
  // the response register one cycle later. The requests ask for s(y(e, t))
  // of elements 0 to 7, the status word, then M(t - 1), M(t) and M(t + 1).
  localparam logic [9:0] RequestFirst = 10'd433;
  localparam logic [9:0] RequestLast = 10'd444;
  localparam logic [9:0] AnswerFirst = 10'd438;
  localparam logic [9:0] AnswerLast = 10'd449;
  localparam logic [9:0] ReferenceCycle = 10'd439;
  localparam logic [9:0] ShiftFirst = 10'd440;
  localparam logic [9:0] ShiftLast = 10'd446;
  localparam logic [9:0] StatusCycle = 10'd447;
  localparam logic [9:0] PrecedingCycle = 10'd448;
  localparam logic [9:0] PeakCycle = 10'd449;
  localparam logic [9:0] DivideCycle = 10'd450;
  localparam logic [9:0] PrepareCycle = 10'd451;
  localparam logic [9:0] DivideLast = 10'd459;

  // Each phase owns a 16-cycle slot from cycle 447: eight multiply steps,
  // their accumulation one cycle behind, then the hand-over to the CORDIC in
  // step 9, whose 14 iterations run into the next slot. The last phase is
  // stored in cycle 567.
  localparam logic [9:0] PhaseStart = 10'd446;
  localparam logic [6:0] PhaseLast = 7'd120;
  localparam logic [9:0] PhaseEnd = PhaseStart + 10'(PhaseLast) + 10'd1;

  logic [1:0]  partition;
  logic [1:0]  lane;
  logic        request;
  logic        answer;
  logic [31:0] answer_data;
  logic        response_clk;
  logic [31:0] response;

  logic        reference_clk;
  logic [31:0] reference;
  logic        shift;
  logic        chain_clk;
  logic [6:0][31:0] chain;

  logic        status_clk;
  logic        preceding_clk;
  logic        magnitude_clk;
  logic [8:0]  best_t;
  logic [23:0] preceding;
  logic [8:0]  fraction;

  logic        window_clk;
  logic        phase_window;
  logic [6:0]  phase_count;
  logic [2:0]  slot;
  logic [3:0]  step;
  logic        multiply;
  logic        hand_over;
  logic        iterate;
  logic        store;
  logic        real_negative;
  logic [23:0] real_part;
  logic [23:0] imaginary_part;
  logic [15:0] angle;

  assign partition = 2'(user / 4'(LANES));
  assign lane = 2'(user % 4'(LANES));

  // Request the peak words
  assign request = readout_on && cycle >= RequestFirst && cycle <= RequestLast;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pk_req <= '0;
      pk_lane <= '0;
      pk_sel <= '0;
    end else begin
      pk_req <= request ? (4'b0001 << partition) : 4'b0000;
      pk_lane <= lane;
      pk_sel <= 4'(cycle - RequestFirst);
    end
  end

  // Register each answer
  assign answer = readout_on && cycle >= AnswerFirst && cycle <= AnswerLast && pk_rvalid[partition];
  assign answer_data = pk_rdata[partition];

  laurel_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= answer_data;
  end

  // Keep element 0 and queue elements 1 to 7
  laurel_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (readout_on && cycle == ReferenceCycle),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference <= response;
  end

  assign shift = readout_on && ((cycle >= ShiftFirst && cycle <= ShiftLast) || hand_over);

  laurel_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain <= {response, chain[6:1]};
  end

  // Keep the status word and the magnitudes
  laurel_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (readout_on && cycle == StatusCycle),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_flags <= '0;
      best_t <= '0;
    end else begin
      status_flags <= response[31:22];
      best_t <= response[8:0];
    end
  end

  assign found = status_flags[9];

  laurel_clock_gate u_preceding_gate (
    .clk         (clk),
    .enable      (readout_on && cycle == PrecedingCycle),
    .test_enable (scan_en),
    .gated_clk   (preceding_clk)
  );

  always_ff @(posedge preceding_clk) begin
    preceding <= response[23:0];
  end

  laurel_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (readout_on && cycle == PeakCycle),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= response[23:0];
  end

  // Interpolate the delay
  laurel_hrx_divider u_divider (
    .clk       (clk),
    .scan_en   (scan_en),
    .start     (readout_on && cycle == DivideCycle),
    .prepare   (readout_on && cycle == PrepareCycle),
    .step      (readout_on && cycle > PrepareCycle && cycle <= DivideLast),
    .preceding (preceding),
    .peak      (magnitude),
    .following (response[23:0]),
    .fraction  (fraction)
  );

  assign range_value = {1'b0, best_t, 8'd0} + {{9{fraction[8]}}, fraction};

  // Step through the phase slots
  // A local counter drives the multiplier and CORDIC controls, so they do
  // not hang on the cycle counter's compare. Its gate spans the window from
  // the start to the edge that closes it, 122 cycles.
  laurel_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (readout_on && cycle >= PhaseStart && cycle <= PhaseEnd),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge reset_n) begin
    if (!reset_n) begin
      phase_window <= 1'b0;
      phase_count <= '0;
    end else if (readout_on && cycle == PhaseStart) begin
      phase_window <= 1'b1;
      phase_count <= '0;
    end else if (phase_window) begin
      phase_window <= (phase_count != PhaseLast);
      phase_count <= phase_count + 7'd1;
    end
  end

  assign slot = phase_count[6:4];
  assign step = phase_count[3:0];
  assign multiply = phase_window && slot != 3'd7 && !step[3];
  assign hand_over = phase_window && slot != 3'd7 && step == 4'd9;
  assign iterate = phase_window && ((slot != 3'd7 && step >= 4'd10) || (slot != 3'd0 && step <= 4'd7));
  assign store = phase_window && slot != 3'd0 && step == 4'd8;

  laurel_hrx_phase_product u_product (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .active         (multiply),
    .step           (step[2:0]),
    .element        (chain[0]),
    .reference      (reference),
    .real_negative  (real_negative),
    .real_part      (real_part),
    .imaginary_part (imaginary_part)
  );

  laurel_hrx_cordic u_cordic (
    .clk        (clk),
    .scan_en    (scan_en),
    .start      (hand_over),
    .iterate    (iterate),
    .x_negative (real_negative),
    .x_start    (real_part),
    .y_start    (imaginary_part),
    .angle      (angle)
  );

  // Keep the phases for the report
  for (genvar index = 0; index < 7; index++) begin : g_phase
    logic        phase_clk;
    logic [15:0] phase;

    laurel_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (store && slot == 3'(index + 1)),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      phase <= angle;
    end

    assign phases[index] = phase;
  end

endmodule
