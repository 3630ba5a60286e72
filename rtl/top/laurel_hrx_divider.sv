// Interpolation divider

module laurel_hrx_divider (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        start,
  input  logic        prepare,
  input  logic        step,
  input  logic [23:0] preceding,
  input  logic [23:0] peak,
  input  logic [23:0] following,
  output logic [8:0]  fraction
);

  // The start cycle forms n and q, the prepare cycle takes their magnitudes
  // and eight restoring steps follow, to keep each cycle to one carry chain.

  logic               divider_clk;
  logic signed [24:0] numerator;
  logic signed [26:0] denominator;

  logic [26:0] remainder;
  logic [26:0] divisor;
  logic [7:0]  quotient;
  logic        negative;
  logic        zero;

  logic [27:0] doubled;
  logic [26:0] difference;
  logic        fits;
  logic [8:0]  magnitude;

  // Form n = M(t-1) - M(t+1) and q = 2 (M(t-1) - 2 M(t) + M(t+1))
  assign numerator = {1'b0, preceding} - {1'b0, following};
  assign denominator = {2'b00, preceding, 1'b0} - {1'b0, peak, 2'b00} + {2'b00, following, 1'b0};

  // Restoring step
  assign doubled = {remainder, 1'b0};
  assign fits = (doubled >= {1'b0, divisor});
  assign difference = doubled[26:0] - divisor;

  laurel_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || prepare || step),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (start) begin
      remainder <= {{2{numerator[24]}}, numerator};
      divisor <= denominator;
      quotient <= '0;
      negative <= numerator[24] ^ denominator[26];
      zero <= (denominator == '0);
    end else if (prepare) begin
      remainder <= remainder[26] ? -remainder : remainder;
      divisor <= divisor[26] ? -divisor : divisor;
    end else begin
      remainder <= fits ? difference : doubled[26:0];
      quotient <= {quotient[6:0], fits};
    end
  end

  // Clamp to half a sample and apply the sign
  // The first quotient bit has weight 128, so when it is set the offset is
  // clamped and the later bits are not used.
  assign magnitude = quotient[7] ? 9'd128 : {2'b00, quotient[6:0]};

  always_comb begin
    if (zero) begin
      fraction = '0;
    end else if (negative) begin
      fraction = -magnitude;
    end else begin
      fraction = magnitude;
    end
  end

endmodule
