// Correlation lane

module laurel_corr_lane (
  input  logic        front_clk,
  input  logic        magnitude_clk,
  input  logic        rst_n,
  input  logic        accumulate_first,
  input  logic        element_done,
  input  logic [23:0] sample,
  input  logic [7:0]  chip,
  output logic [31:0] stored,
  output logic [20:0] magnitude
);

  localparam int PRODUCT_Q_BITS     = 16;
  localparam int ACCUMULATOR_Q_BITS = 21;
  localparam int ABSOLUTE_Q_BITS    = 20;

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [3:0]  chip_i;
  logic signed [3:0]  chip_q;
  logic signed [15:0] term_ii;
  logic signed [15:0] term_qq;
  logic signed [15:0] term_qi;
  logic signed [15:0] term_iq;
  logic signed [16:0] product_i;
  logic signed [16:0] difference_q;
  logic signed [PRODUCT_Q_BITS-1:0] product_q;
  logic signed [21:0] accumulator_i;
  logic signed [21:0] total_q;
  logic signed [ACCUMULATOR_Q_BITS-1:0] accumulator_q;
  logic signed [21:0] done_i;
  logic signed [ACCUMULATOR_Q_BITS-1:0] done_q;
  logic [20:0]        negated_i;
  logic [ABSOLUTE_Q_BITS-1:0] negated_q;
  logic [20:0]        absolute_i;
  logic [ABSOLUTE_Q_BITS-1:0] absolute_q;
  logic [20:0]        larger;
  logic [20:0]        smaller;

  // Load lane register
  always_ff @(posedge front_clk) begin
    sample_i <= sample[23:12];
    sample_q <= sample[11:0];
    chip_i   <= chip[7:4];
    chip_q   <= chip[3:0];
  end

  // Multiply by the conjugate chip
  assign term_ii = sample_i * chip_i;
  assign term_qq = sample_q * chip_q;
  assign term_qi = sample_q * chip_i;
  assign term_iq = sample_i * chip_q;

  // Keep Q in 16 bits, since xQ cI - xI cQ lies in -32,760 to 32,760
  // The lane registers have no reset, so the assertion skips the unknown
  // values that a four-state simulation holds before the first tap.
  assign difference_q = {term_qi[15], term_qi} - {term_iq[15], term_iq};

  always_ff @(posedge front_clk) begin
    product_i <= {term_ii[15], term_ii} + {term_qq[15], term_qq};
    product_q <= difference_q[PRODUCT_Q_BITS-1:0];
  end

  product_q_fits: assert property (@(posedge front_clk) $isunknown(difference_q) || (difference_q == 17'($signed(difference_q[PRODUCT_Q_BITS-1:0]))));

  // Accumulate the 32 taps of an element
  always_ff @(posedge front_clk) begin
    accumulator_i <= accumulate_first ? {{5{product_i[16]}}, product_i} : accumulator_i + {{5{product_i[16]}}, product_i};
    accumulator_q <= total_q[ACCUMULATOR_Q_BITS-1:0];
  end

  // Keep Q in 21 bits, since 32 taps lie within 32 x 32,760
  // The bound holds only from the element's first tap, and a lane that
  // starts from an arbitrary state sums garbage until then, so no
  // assertion checks it here. The enumeration of the value ranges does.
  assign total_q = (accumulate_first ? 22'sd0 : 22'(accumulator_q)) + 22'(product_q);

  assign stored = {accumulator_i[21:6], 16'($signed(accumulator_q[ACCUMULATOR_Q_BITS-1:6]))};

  // Take magnitudes of the element value, which never exceed 2^20
  // The value is held at zero between element ends, so that the negation
  // and the gated absolute registers stay still while the accumulators run.
  assign done_i    = element_done ? accumulator_i : 22'sd0;
  assign done_q    = element_done ? accumulator_q : '0;
  assign negated_i = -done_i[20:0];
  assign negated_q = -done_q[ABSOLUTE_Q_BITS-1:0];

  always_ff @(posedge magnitude_clk) begin
    absolute_i <= done_i[21] ? negated_i : done_i[20:0];
    absolute_q <= done_q[ACCUMULATOR_Q_BITS-1] ? negated_q : done_q[ABSOLUTE_Q_BITS-1:0];
  end

  absolute_q_fits: assert property (@(posedge magnitude_clk) disable iff (!rst_n) !element_done || ((done_q > -(2 ** ABSOLUTE_Q_BITS)) && (done_q < 2 ** ABSOLUTE_Q_BITS)));

  assign larger  = (absolute_i >= 21'(absolute_q)) ? absolute_i : 21'(absolute_q);
  assign smaller = (absolute_i >= 21'(absolute_q)) ? 21'(absolute_q) : absolute_i;

  always_ff @(posedge magnitude_clk) begin
    magnitude <= larger + (smaller >> 1);
  end

endmodule
