// Reset synchronizer wrapper

module laurel_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic [1:0] stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Bypass in test so scan controls the reset
  assign sync_reset_n = test_mode ? reset_n : stage[1];

endmodule
