// Combined magnitude of a lane

module laurel_corr_magnitude_sum (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        sum_load,
  input  logic        sum_first,
  input  logic [20:0] magnitude,
  output logic [23:0] sum
);

  logic sum_clk;

  laurel_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Add one element a step, starting at element 0
  always_ff @(posedge sum_clk) begin
    sum <= sum_first ? {3'b000, magnitude} : sum + {3'b000, magnitude};
  end

endmodule
