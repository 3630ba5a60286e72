// Rebuilt sum of the partitions

module laurel_hrx_rebuild_sum (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       rb_valid,
  input  logic [3:0][2:0]  rb_element,
  input  logic [3:0][15:0] rb_i,
  input  logic [3:0][15:0] rb_q,
  output logic             pair_valid,
  output logic [2:0]       pair_element,
  output logic [17:0]      total_i,
  output logic [17:0]      total_q
);

  logic        agree;
  logic        pair_clk;
  logic        total_clk;
  logic [16:0] west_i;
  logic [16:0] west_q;
  logic [16:0] east_i;
  logic [16:0] east_q;

  // Accept a sum only when every partition presents the same element
  assign agree = (&rb_valid) && rb_element[1] == rb_element[0] && rb_element[2] == rb_element[0] && rb_element[3] == rb_element[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= agree;
    end
  end

  // Add the partitions in pairs
  laurel_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (agree),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Keep the element with its sums
  // The buffer control reads the element only while pair_valid is set.
  always_ff @(posedge pair_clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_element <= '0;
    end else begin
      pair_element <= rb_element[0];
    end
  end

  always_ff @(posedge pair_clk) begin
    west_i <= {rb_i[0][15], rb_i[0]} + {rb_i[1][15], rb_i[1]};
    west_q <= {rb_q[0][15], rb_q[0]} + {rb_q[1][15], rb_q[1]};
    east_i <= {rb_i[2][15], rb_i[2]} + {rb_i[3][15], rb_i[3]};
    east_q <= {rb_q[2][15], rb_q[2]} + {rb_q[3][15], rb_q[3]};
  end

  // Add the pairs
  laurel_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= {west_i[16], west_i} + {east_i[16], east_i};
    total_q <= {west_q[16], west_q} + {east_q[16], east_q};
  end

endmodule
