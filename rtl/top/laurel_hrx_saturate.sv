// Saturating sample subtract

module laurel_hrx_saturate (
  input  logic [11:0] minuend,
  input  logic [17:0] subtrahend,
  output logic [11:0] difference
);

  logic signed [18:0] minuend_wide;
  logic signed [18:0] subtrahend_wide;
  logic signed [18:0] full;

  assign minuend_wide = {{7{minuend[11]}}, minuend};
  assign subtrahend_wide = {subtrahend[17], subtrahend};
  assign full = minuend_wide - subtrahend_wide;

  // Clamp to twelve bits
  always_comb begin
    if (full > 19'sd2047) begin
      difference = 12'h7FF;
    end else if (full < -19'sd2048) begin
      difference = 12'h800;
    end else begin
      difference = full[11:0];
    end
  end

endmodule
