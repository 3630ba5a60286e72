// Stream input registers

module laurel_hrx_stream_input (
  input  logic        stream_clk,
  input  logic        stream_reset_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  output logic [31:0] word,
  output logic        toggle,
  output logic        in_reset
);

  logic word_clk;

  // Sample the data port on every valid edge
  // The core reads this register only in the cycle after the toggle flips,
  // and the toggle flips only at a valid edge, so it needs no reset and no
  // load at other edges.
  laurel_clock_gate u_word_gate (
    .clk         (stream_clk),
    .enable      (stream_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= stream_data;
  end

  // Flip the toggle for each accepted word
  // The toggle has no asynchronous reset, so it changes only at stream edges
  // and the core never reads a reset as a new word. The stream reset holds
  // it, and the in-reset bit alone tells the core that words are lost.
  always_ff @(posedge stream_clk) begin
    if (!core_ready) begin
      toggle <= 1'b0;
    end else if (stream_valid && stream_reset_n) begin
      toggle <= ~toggle;
    end
  end

  // Flag the reset to the core
  always_ff @(posedge stream_clk or negedge stream_reset_n) begin
    if (!stream_reset_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

endmodule
