// Core-side word take of release 1.5

module laurel_hrx_word_take (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [31:0] stream_word,
  input  logic        stream_toggle,
  input  logic        stream_in_reset,
  output logic        core_ready,
  output logic        take_valid,
  output logic        config_recent,
  output logic [31:0] take_word,
  output logic        stream_closed
);

  logic       toggle_seen;
  logic       take;
  logic [2:0] config_history;
  logic       word_clk;

  // Open the stream side one edge after reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Take a word when the toggle has moved
  assign take = !stream_in_reset && (stream_toggle != toggle_seen);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      toggle_seen <= 1'b0;
      take_valid <= 1'b0;
      stream_closed <= 1'b0;
    end else begin
      toggle_seen <= stream_toggle;
      take_valid <= take;
      stream_closed <= stream_in_reset;
    end
  end

  // Remember the configuration words of the last three cycles
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_history <= '0;
    end else begin
      config_history <= {config_history[1:0], take_valid && take_word[31]};
    end
  end

  assign config_recent = |config_history;

  // Hold the taken word
  laurel_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    take_word <= stream_word;
  end

endmodule
