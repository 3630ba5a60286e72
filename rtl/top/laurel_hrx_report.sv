// Report formatter

module laurel_hrx_report #(
  parameter int USERS = 12
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [9:0]       cycle,
  input  logic [8:0]       period,
  input  logic             readout_on,
  input  logic [15:0]      frame,
  input  logic [15:0]      received,
  input  logic [15:0]      flagged,
  input  logic [15:0]      dropped,
  input  logic [15:0]      packets_dropped,
  input  logic             found,
  input  logic [9:0]       status_flags,
  input  logic [17:0]      range_value,
  input  logic [23:0]      magnitude,
  input  logic [6:0][15:0] phases,
  output logic             report_valid,
  output logic             report_last,
  output logic [31:0]      report_data,
  output logic             status0_cut,
  output logic             status1_cut
);

  // Each word is registered one cycle ahead of the cycle it is due in.
  localparam logic [9:0] HeaderCycle = 10'd569;
  localparam logic [9:0] UserFirst = 10'd579;
  localparam logic [9:0] UserLast = 10'd584;
  localparam logic [9:0] StatusCycle = 10'd589;
  localparam logic [9:0] LastCycle = 10'd590;
  localparam logic [8:0] FirstUserPeriod = 9'd16;
  localparam logic [8:0] LastUserPeriod = FirstUserPeriod + 9'(USERS - 1);
  localparam int WordsPerUser = 6;

  logic [3:0]  user;
  logic [2:0]  user_word;
  logic        header_now;
  logic        user_now;
  logic        status_now;
  logic        last_now;
  logic        word_now;
  logic        last_word;
  logic [15:0] reported_frame;
  logic [31:0] user_data;
  logic [31:0] word;
  logic        data_clk;

  assign user = period[3:0];
  assign user_word = 3'(cycle - UserFirst);
  assign reported_frame = frame - 16'd1;

  assign header_now = readout_on && period == FirstUserPeriod && cycle == HeaderCycle;
  assign user_now = readout_on && cycle >= UserFirst && cycle <= UserLast;
  assign status_now = readout_on && period == LastUserPeriod && cycle == StatusCycle;
  assign last_now = readout_on && period == LastUserPeriod && cycle == LastCycle;
  assign word_now = header_now || user_now || status_now || last_now;

  // Cut the counts where their status word captures them
  assign status0_cut = status_now;
  assign status1_cut = last_now;

  // Assemble the user block
  // Every field of a user that was not found reads zero except its number.
  always_comb begin
    user_data = '0;
    case (user_word)
      3'd0: user_data = found ? {status_flags, user, range_value} : {10'd0, user, 18'd0};
      3'd1: user_data = found ? {8'd0, magnitude} : 32'd0;
      3'd2: user_data = found ? {phases[1], phases[0]} : 32'd0;
      3'd3: user_data = found ? {phases[3], phases[2]} : 32'd0;
      3'd4: user_data = found ? {phases[5], phases[4]} : 32'd0;
      3'd5: user_data = found ? {16'd0, phases[6]} : 32'd0;
      default: user_data = '0;
    endcase
  end

  // Pick the word of the cycle
  // The word is zero between report words, so that the gated data register
  // does not see the user word select move in every cycle.
  always_comb begin
    word = '0;
    if (header_now) begin
      word = {reported_frame, 8'(USERS), 8'(WordsPerUser)};
    end else if (user_now) begin
      word = user_data;
    end else if (status_now) begin
      word = {received, flagged};
    end else if (last_now) begin
      word = {dropped, packets_dropped};
    end
  end

  // Drive the report port from flip-flops
  // Only report_valid takes the core reset, so that a reset between edges
  // cannot change a word that the host may still capture. report_last is the
  // registered flag masked with report_valid, so that it is low from the
  // reset on, also before the first edge after power-up.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= word_now;
    end
  end

  always_ff @(posedge clk) begin
    last_word <= last_now;
  end

  assign report_last = report_valid && last_word;

  laurel_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_now),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    report_data <= word;
  end

endmodule
