// Period and frame schedule

module laurel_hrx_schedule #(
  parameter int USERS = 12
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        framing,
  output logic [9:0]  cycle,
  output logic [8:0]  period,
  output logic        framed,
  output logic [15:0] frame,
  output logic        pass1_on,
  output logic        pass2_on,
  output logic        cancel_on,
  output logic        readout_on
);

  import laurel_pkg::*;

  localparam logic [9:0] LastCycle = 10'(CYCLES_PER_PERIOD - 1);
  localparam logic [8:0] LastPeriod = 9'(PERIODS_PER_FRAME - 1);
  localparam logic [9:0] CloseCycle = 10'(SLOT_FIRST_CYCLE);

  logic period_end;
  logic period_clk;
  logic has_previous;

  assign period_end = (cycle == LastCycle);

  // Count cycles of a period
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle <= '0;
    end else if (period_end) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 10'd1;
    end
  end

  // Count periods and frames
  // Before the first mark the period counter runs freely and gives the
  // buffer address. The set that carries the first mark restarts it at 0.
  // The gate opens at every set close instead of at the mark, because the
  // mark's decode reads framed.
  laurel_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (cycle == CloseCycle || period_end),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk or negedge reset_n) begin
    if (!reset_n) begin
      period <= '0;
      framed <= 1'b0;
      has_previous <= 1'b0;
      frame <= '0;
    end else if (framing) begin
      period <= '0;
      framed <= 1'b1;
      frame <= '0;
    end else if (period_end) begin
      period <= period + 9'd1;
      if (framed && period == LastPeriod) begin
        frame <= frame + 16'd1;
        has_previous <= 1'b1;
      end
    end
  end

  // Decode the work of the period
  assign pass1_on = framed && period >= 9'(PASS1_LAG) && period <= 9'(LAST_DELAY + PASS1_LAG);
  assign pass2_on = framed && (period >= 9'(PASS2_LAG) || (has_previous && period < 9'(PASS2_LAG + LAST_DELAY + 1 - PERIODS_PER_FRAME)));
  assign cancel_on = framed && (period >= 9'(CANCEL_LAG) || (has_previous && period < 9'(PASS1_LAG)));
  assign readout_on = framed && has_previous && period >= 9'(READOUT_LAG - PERIODS_PER_FRAME) && period < 9'(READOUT_LAG - PERIODS_PER_FRAME + USERS);

endmodule
