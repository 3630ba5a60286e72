// Stream input registers

module laurel_hrx_stream_input (
  input  logic        stream_clk,
  input  logic        stream_reset_n,
  input  logic        core_ready,
  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  output logic [31:0] word,
  output logic        toggle,
  output logic        in_reset
);

  // Sample the data port on every edge
  // The core reads this register only in the cycle after the toggle changes,
  // so it needs no reset and no enable.
  always_ff @(posedge stream_clk) begin
    word <= stream_data;
  end

  // Flip the toggle for each accepted word
  // The synchronized reset clears the toggle and sets the in-reset bit at
  // once, so a word sampled at the edge before the reset falls is lost.
  always_ff @(posedge stream_clk or negedge stream_reset_n) begin
    if (!stream_reset_n) begin
      toggle <= 1'b0;
    end else if (!core_ready) begin
      toggle <= 1'b0;
    end else if (stream_valid) begin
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
