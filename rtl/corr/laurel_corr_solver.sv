// Amplitude solver

module laurel_corr_solver #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Operands, turned in place for the four cycles after the load
  input  logic                   operand_load,
  input  logic [1:0]             operand_lane,
  input  logic [2:0]             operand_element,
  input  logic                   operand_set,
  input  logic [31:0]            operand_first,
  input  logic [31:0]            operand_second,
  input  logic [LANES-1:0][15:0] gain,
  input  logic [LANES-1:0][15:0] cross_i,
  input  logic [LANES-1:0][15:0] cross_q,
  output logic                   swap_parts,
  output logic                   swap_words,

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
  logic [5:0]         stage_valid;
  logic [4:0]         load_entry;
  logic               load_set;
  logic [4:0]         write_entry;
  logic signed [15:0] own;
  logic signed [15:0] other;
  logic signed [15:0] other_cross;
  logic signed [31:0] gain_product;
  logic signed [31:0] cross_i_product;
  logic signed [31:0] cross_q_product;
  logic [1:0]         product_step;
  logic signed [33:0] total;
  logic [7:0]         amplitude;

  // Step the solve: load, products of a0I, a0Q, a1Q and a1I, last sum, write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], operand_load};
    end
  end

  // Turn the operands: halves, then words, then halves
  // The register then holds y0 and y1, their halves swapped, y1 and y0 with
  // halves swapped, and y1 and y0, one arrangement for each product cycle.
  assign swap_parts = stage_valid[0] || stage_valid[2];
  assign swap_words = stage_valid[1];

  // Gate the entry tags and the result while a solve is in flight
  // The tags and the write data keep their own enables, because the gate
  // opens for every stage of a solve, and the next solve loads while the
  // last one still sums.
  laurel_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (operand_load || (stage_valid[4:0] != '0)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (operand_load) begin
      load_entry <= {operand_lane, operand_element};
      load_set   <= operand_set;
    end
    if (stage_valid[3]) begin
      write_entry <= load_entry;
      write_set   <= load_set;
    end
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

  // Form three products a cycle from fixed fields of the operand register
  assign own         = operand_first[31:16];
  assign other       = operand_second[31:16];
  assign other_cross = operand_second[15:0];

  laurel_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[3:0] != '0),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    gain_product    <= gain_value * own;
    cross_i_product <= cross_i_value * other;
    cross_q_product <= cross_q_value * other_cross;
    product_step    <= {stage_valid[2] || stage_valid[3], stage_valid[1] || stage_valid[3]};
  end

  // Sum, round and saturate
  // The HQ term is subtracted for a0Q and a1I, the second and fourth steps.
  assign total     = 34'(gain_product) + 34'(cross_i_product) + (product_step[0] ? -34'(cross_q_product) : 34'(cross_q_product)) + 34'sd32768;
  assign amplitude = saturate(18'(total >>> 16));

  always_ff @(posedge stage_clk) begin
    if (stage_valid[4:1] != '0) begin
      case (product_step)
        2'd0:    write_data[31:24] <= amplitude;
        2'd1:    write_data[23:16] <= amplitude;
        2'd2:    write_data[7:0]   <= amplitude;
        default: write_data[15:8]  <= amplitude;
      endcase
    end
  end

  assign write         = stage_valid[5];
  assign write_address = {1'b1, write_entry};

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
