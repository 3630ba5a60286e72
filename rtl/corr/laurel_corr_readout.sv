// Readout of the reported pass

module laurel_corr_readout #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   interface_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Registered request
  input  logic                   request,
  input  logic [1:0]             lane,
  input  logic [3:0]             select,

  // Tracker results
  input  logic [LANES-1:0]       near,
  input  logic [LANES-1:0]       has_best1,
  input  logic [LANES-1:0][8:0]  best_delay1,
  input  logic [LANES-1:0][23:0] best_sum1,
  input  logic [LANES-1:0][23:0] best_sum_before1,
  input  logic [LANES-1:0][23:0] best_sum_after1,
  input  logic [LANES-1:0]       has_best2,
  input  logic [LANES-1:0][8:0]  best_delay2,
  input  logic [LANES-1:0][23:0] best_sum2,
  input  logic [LANES-1:0][23:0] best_sum_before2,
  input  logic [LANES-1:0][23:0] best_sum_after2,
  input  logic [LANES-1:0][6:0]  bits,

  // Entry read
  output logic                   memory_request,
  output logic [5:0]             memory_address,
  input  logic [31:0]            memory_data,

  output logic                   pk_rvalid,
  output logic [31:0]            pk_rdata
);

  localparam logic [3:0] STATUS      = 4'd8;
  localparam logic [3:0] SUM_BEFORE  = 4'd9;
  localparam logic [3:0] SUM_AT_BEST = 4'd10;
  localparam logic [3:0] SUM_AFTER   = 4'd11;

  logic [1:0]  lane_limited;
  logic [1:0]  first_lane_limited;
  logic        first_valid;
  logic        first_memory;
  logic [1:0]  first_lane;
  logic [3:0]  first_select;
  logic        second_valid;
  logic        second_memory;
  logic        word_clk;
  logic        data_clk;
  logic [31:0] word;
  logic        lane_near;
  logic        found;
  logic [8:0]  delay;
  logic [23:0] sum_before;
  logic [23:0] sum_at_best;
  logic [23:0] sum_after;

  // Read a lane code above the last lane as the last lane
  assign lane_limited       = (3'(lane) < 3'(LANES)) ? lane : 2'(LANES - 1);
  assign first_lane_limited = (3'(first_lane) < 3'(LANES)) ? first_lane : 2'(LANES - 1);

  // Read the entry of the reported pass
  assign memory_request = request && !select[3];
  assign memory_address = {!near[lane_limited], lane_limited, select[2:0]};

  // Wait for the macro, four cycles from the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      second_valid  <= 1'b0;
    end else begin
      first_valid   <= request;
      second_valid  <= first_valid;
    end
  end

  // Hold the request on the interface clock, which opens for every request
  always_ff @(posedge interface_clk) begin
    if (request) begin
      first_memory <= !select[3];
      first_lane   <= lane;
      first_select <= select;
    end
  end

  // Form register words
  assign lane_near   = near[first_lane_limited];
  assign found       = lane_near ? has_best1[first_lane_limited] : has_best2[first_lane_limited];
  assign delay       = lane_near ? best_delay1[first_lane_limited] : best_delay2[first_lane_limited];
  assign sum_before  = lane_near ? best_sum_before1[first_lane_limited] : best_sum_before2[first_lane_limited];
  assign sum_at_best = lane_near ? best_sum1[first_lane_limited] : best_sum2[first_lane_limited];
  assign sum_after   = lane_near ? best_sum_after1[first_lane_limited] : best_sum_after2[first_lane_limited];

  laurel_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    second_memory <= first_memory;
    case (first_select)
      STATUS:      word <= {found, found && !lane_near, lane_near, bits[first_lane_limited], 13'd0, delay};
      SUM_BEFORE:  word <= {8'd0, sum_before};
      SUM_AT_BEST: word <= {8'd0, sum_at_best};
      SUM_AFTER:   word <= {8'd0, sum_after};
      default:     word <= '0;
    endcase
  end

  // Drive the response from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_rvalid <= 1'b0;
    end else begin
      pk_rvalid <= second_valid;
    end
  end

  laurel_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_rdata <= '0;
    end else begin
      pk_rdata <= second_memory ? memory_data : word;
    end
  end

endmodule
