// Amplitude solver

module laurel_corr_solver #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Operands, held for the two cycles after the load
  input  logic                   operand_load,
  input  logic [1:0]             operand_lane,
  input  logic [2:0]             operand_element,
  input  logic                   operand_set,
  input  logic [31:0]            operand_first,
  input  logic [31:0]            operand_second,
  input  logic [LANES-1:0][15:0] gain,
  input  logic [LANES-1:0][15:0] cross_i,
  input  logic [LANES-1:0][15:0] cross_q,

  // Amplitude set write
  output logic                   write,
  output logic [5:0]             write_address,
  output logic                   write_set,
  output logic [31:0]            write_data
);

  logic [1:0]         operand_lane_limited;
  logic               coefficient_clk;
  logic               product_clk;
  logic               stage_clk;
  logic signed [15:0] gain_value;
  logic signed [15:0] cross_i_value;
  logic signed [15:0] cross_q_value;
  logic [3:0]         stage_valid;
  logic [4:0]         stage_entry [4];
  logic [3:0]         stage_set;
  logic               swap;
  logic signed [15:0] own_i;
  logic signed [15:0] own_q;
  logic signed [15:0] other_i;
  logic signed [15:0] other_q;
  logic signed [31:0] gain_own_i;
  logic signed [31:0] gain_own_q;
  logic signed [31:0] cross_i_other_i;
  logic signed [31:0] cross_i_other_q;
  logic signed [31:0] cross_q_other_q;
  logic signed [31:0] cross_q_other_i;
  logic               product_swap;
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;
  logic [7:0]         amplitude_i;
  logic [7:0]         amplitude_q;

  // Step the solve: load, products of a0, products of a1, a1 sums, write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], operand_load};
    end
  end

  // Gate the entry tags and the result while a solve is in flight
  // The write data keeps its own enable, because the gate also opens for
  // the load and the first product stage of a solve.
  laurel_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (operand_load || (stage_valid[2:0] != '0)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_entry[0] <= {operand_lane, operand_element};
    stage_entry[1] <= stage_entry[0];
    stage_entry[2] <= stage_entry[1];
    stage_entry[3] <= stage_entry[2];
    stage_set      <= {stage_set[2:0], operand_set};
  end

  // Hold the coefficients of the lane
  // Lane codes above the last lane read the last lane, because no operand
  // is loaded for such a code.
  assign operand_lane_limited = (3'(operand_lane) < 3'(LANES)) ? operand_lane : 2'(LANES - 1);

  laurel_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    gain_value    <= gain[operand_lane_limited];
    cross_i_value <= cross_i[operand_lane_limited];
    cross_q_value <= cross_q[operand_lane_limited];
  end

  // Form six products a cycle, a0 first and a1 with the operands swapped
  assign swap    = stage_valid[1];
  assign own_i   = swap ? operand_second[31:16] : operand_first[31:16];
  assign own_q   = swap ? operand_second[15:0] : operand_first[15:0];
  assign other_i = swap ? operand_first[31:16] : operand_second[31:16];
  assign other_q = swap ? operand_first[15:0] : operand_second[15:0];

  laurel_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[0] || stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    gain_own_i      <= gain_value * own_i;
    gain_own_q      <= gain_value * own_q;
    cross_i_other_i <= cross_i_value * other_i;
    cross_i_other_q <= cross_i_value * other_q;
    cross_q_other_q <= cross_q_value * other_q;
    cross_q_other_i <= cross_q_value * other_i;
    product_swap    <= swap;
  end

  // Sum, round and saturate
  assign total_i = 34'(gain_own_i) + 34'(cross_i_other_i) + (product_swap ? -34'(cross_q_other_q) : 34'(cross_q_other_q)) + 34'sd32768;
  assign total_q = 34'(gain_own_q) + 34'(cross_i_other_q) + (product_swap ? 34'(cross_q_other_i) : -34'(cross_q_other_i)) + 34'sd32768;

  assign amplitude_i = saturate(18'(total_i >>> 16));
  assign amplitude_q = saturate(18'(total_q >>> 16));

  always_ff @(posedge stage_clk) begin
    if (stage_valid[1] || stage_valid[2]) begin
      if (product_swap) begin
        write_data[15:0] <= {amplitude_i, amplitude_q};
      end else begin
        write_data[31:16] <= {amplitude_i, amplitude_q};
      end
    end
  end

  assign write         = stage_valid[3];
  assign write_address = {1'b1, stage_entry[3]};
  assign write_set     = stage_set[3];

  function automatic logic [7:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd127) begin
      return 8'h7f;
    end else if (value < -18'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule
