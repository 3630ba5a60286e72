// Vectoring CORDIC

module laurel_hrx_cordic (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        start,
  input  logic        iterate,
  input  logic        x_negative,
  input  logic [23:0] x_start,
  input  logic [23:0] y_start,
  output logic [15:0] angle
);

  logic               cordic_clk;
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic [3:0]         iteration;
  logic [15:0]        step_angle;

  // Arctangent of 2^-i in units of 2 pi / 65536
  always_comb begin
    case (iteration)
      4'd0: step_angle = 16'd8192;
      4'd1: step_angle = 16'd4836;
      4'd2: step_angle = 16'd2555;
      4'd3: step_angle = 16'd1297;
      4'd4: step_angle = 16'd651;
      4'd5: step_angle = 16'd326;
      4'd6: step_angle = 16'd163;
      4'd7: step_angle = 16'd81;
      4'd8: step_angle = 16'd41;
      4'd9: step_angle = 16'd20;
      4'd10: step_angle = 16'd10;
      4'd11: step_angle = 16'd5;
      4'd12: step_angle = 16'd3;
      4'd13: step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  laurel_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || iterate),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  // Rotate towards the positive real axis
  // The registers wrap at 24 bits and the angle at 16 bits.
  always_ff @(posedge cordic_clk) begin
    if (start) begin
      iteration <= '0;
      if (x_negative) begin
        x <= -x_start;
        y <= -y_start;
        angle <= 16'd32768;
      end else begin
        x <= x_start;
        y <= y_start;
        angle <= 16'd0;
      end
    end else if (!y[23]) begin
      iteration <= iteration + 4'd1;
      x <= x + y_shifted;
      y <= y - x_shifted;
      angle <= angle + step_angle;
    end else begin
      iteration <= iteration + 4'd1;
      x <= x - y_shifted;
      y <= y + x_shifted;
      angle <= angle - step_angle;
    end
  end

endmodule
