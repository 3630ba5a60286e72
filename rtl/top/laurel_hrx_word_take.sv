// Core-side word take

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
  logic       toggle_change;
  logic       toggle_moved;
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

  // Follow the toggle and sample the in-reset bit
  // The in-reset bit is the only stream signal that changes between stream
  // edges. stream_closed is its one sample and masks the take, so a word at a
  // stream reset is either taken before the close or lost with it.
  assign toggle_change = stream_toggle != toggle_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      toggle_seen <= 1'b0;
      toggle_moved <= 1'b0;
      stream_closed <= 1'b0;
    end else begin
      toggle_seen <= stream_toggle;
      toggle_moved <= toggle_change;
      stream_closed <= stream_in_reset;
    end
  end

  assign take_valid = toggle_moved && !stream_closed;

  // Remember the configuration words of the last three cycles
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_history <= '0;
    end else begin
      config_history <= {config_history[1:0], take_valid && take_word[31]};
    end
  end

  assign config_recent = |config_history;

  // Hold the word of each toggle change
  // A word that the reset loses is loaded too, and take_valid stays low for it.
  laurel_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (toggle_change),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    take_word <= stream_word;
  end

endmodule
