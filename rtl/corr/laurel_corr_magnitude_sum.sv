// Combined magnitude of a lane

module laurel_corr_magnitude_sum (
  input  logic        clk,
  input  logic        sum_first,
  input  logic [20:0] magnitude,
  output logic [23:0] sum
);

  // Add one element a step, starting at element 0
  always_ff @(posedge clk) begin
    sum <= sum_first ? {3'b000, magnitude} : sum + {3'b000, magnitude};
  end

endmodule
