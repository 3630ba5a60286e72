// Element phase product

module laurel_hrx_phase_product (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [2:0]  step,
  input  logic [31:0] element,
  input  logic [31:0] reference,
  output logic        real_negative,
  output logic [23:0] real_part,
  output logic [23:0] imaginary_part
);

  // z = y(k) conj(y(0)) takes eight multiplies with a 16 x 9 multiplier:
  // real a c + b d in steps 0 to 3, imaginary b c - a d in steps 4 to 7,
  // where y(k) = a + jb and y(0) = c + jd, each c and d in two bytes. The
  // product is registered, so each term is accumulated one cycle after its
  // multiply.

  logic               product_clk;
  logic               accumulate_clk;
  logic               use_imaginary;
  logic               use_high;
  logic signed [15:0] multiplicand;
  logic [15:0]        source;
  logic signed [8:0]  multiplier;
  logic signed [24:0] product;

  logic               term_valid;
  logic [2:0]         term_step;
  logic signed [24:0] term_product;
  logic               restart;
  logic               subtract;
  logic signed [32:0] term;
  logic signed [32:0] accumulator;
  logic signed [32:0] sum;

  assign use_imaginary = step[2] ^ step[1];
  assign use_high = step[0];

  // Multiply
  assign multiplicand = use_imaginary ? element[15:0] : element[31:16];
  assign source = step[1] ? reference[15:0] : reference[31:16];
  assign multiplier = use_high ? {source[15], source[15:8]} : {1'b0, source[7:0]};
  assign product = multiplicand * multiplier;

  laurel_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    term_product <= product;
    term_step <= step;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= active;
    end
  end

  // Accumulate
  assign restart = (term_step[1:0] == 2'd0);
  assign subtract = term_step[2] && term_step[1];
  assign term = term_step[0] ? {term_product, 8'd0} : {{8{term_product[24]}}, term_product};
  assign sum = (restart ? 33'sd0 : accumulator) + (subtract ? -term : term);

  laurel_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // Keep the real part
  // zI >>> 8 needs 25 bits only when every operand is -32768, so the CORDIC
  // gets 24 bits and the true sign for its first decision.
  always_ff @(posedge accumulate_clk) begin
    accumulator <= sum;
    if (term_step == 3'd4) begin
      real_negative <= accumulator[32];
      real_part <= accumulator[31:8];
    end
  end

  assign imaginary_part = accumulator[31:8];

endmodule
