// Rules of one status count

module count_rules (
  input logic        clk,
  input logic        reset_n,
  input logic        cut,
  input logic [1:0]  step,
  input logic [15:0] count
);

  // Only past_valid has a start value. The counts start anywhere, so that a
  // full count is one step away instead of 65,536 outcomes after reset.
  logic        past_valid = 1'b0;
  logic        past_reset_n;
  logic        past_cut;
  logic [1:0]  past_step;
  logic [16:0] past_sum;

  // Keep the inputs of the cycle before
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset_n <= reset_n;
    past_cut <= cut;
    past_step <= step;
    past_sum <= {1'b0, count} + {15'd0, step};
  end

  // Check the count against the cycle before
  always_comb begin
    if (!reset_n) begin
      reset_zero: assert (count == '0);
    end else if (past_valid && past_reset_n) begin
      if (past_cut) begin
        cut_restart: assert (count == {14'd0, past_step});
      end else if (past_sum[16]) begin
        full_hold: assert (count == 16'hffff);
      end else begin
        count_step: assert (count == past_sum[15:0]);
      end
    end
  end

endmodule
