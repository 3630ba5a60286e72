// Candidate banks

module laurel_corr_banks #(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LANES-1:0][31:0]        stored,
  input  logic                          element_done,
  input  logic [2:0]                    element_done_index,
  input  logic                          copy,
  input  logic [2:0]                    copy_element,
  input  logic                          frame_start,
  input  logic [1:0]                    read_lane,
  input  logic [2:0]                    read_element,
  output logic [LANES-1:0][7:0][29:0]   current,
  output logic [31:0]                   read_previous,
  output logic [31:0]                   read_current
);

  logic [LANES-1:0][7:0][29:0] previous;
  logic [LANES-1:0][29:0]      loaded;
  logic [1:0]                  read_lane_limited;
  logic [29:0]                 previous_word;
  logic [29:0]                 current_word;

  // Hold the bank inputs at zero between element ends
  // The lane accumulators change in every cycle, and a flop whose clock is
  // gated off still toggles its master latch with D, so D is kept still.
  // Bit 15 of I and Q is dropped, because the value ranges of the stored
  // values let it be formed again from bits 14 to 0 on every read.
  for (genvar l = 0; l < LANES; l++) begin : g_load
    assign loaded[l] = element_done ? {stored[l][30:16], stored[l][14:0]} : '0;

    // Check the dropped bits at each element end
    // The check is off in reset, because a start from an arbitrary state
    // can show element_done high at the first edge, before any reset edge.
    stored_kept: assert property (@(posedge clk) disable iff (!rst_n) !element_done || ((stored[l][15] == stored[l][14]) && (stored[l][31] == (stored[l][30] && (stored[l][29:16] != 14'd0)))));
  end

  for (genvar e = 0; e < 8; e++) begin : g_element
    logic current_clk;
    logic previous_clk;

    // Hold the value of every lane for the delay in progress
    laurel_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (element_done && (element_done_index == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    // Keep the previous delay of pass 1, cleared for delay 0
    laurel_clock_gate u_previous_gate (
      .clk         (clk),
      .enable      ((copy && (copy_element == 3'(e))) || frame_start),
      .test_enable (scan_en),
      .gated_clk   (previous_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [29:0] current_value;
      logic [29:0] previous_value;

      always_ff @(posedge current_clk) begin
        current_value <= loaded[l];
      end

      always_ff @(posedge previous_clk) begin
        previous_value <= frame_start ? 30'd0 : current_value;
      end

      assign current[l][e]  = current_value;
      assign previous[l][e] = previous_value;
    end
  end

  // Select the entry of a slot
  // Lane codes above the last lane read the last lane, because a slot of
  // such a code loads nothing.
  assign read_lane_limited = (3'(read_lane) < 3'(LANES)) ? read_lane : 2'(LANES - 1);
  assign previous_word     = previous[read_lane_limited][read_element];
  assign current_word      = current[read_lane_limited][read_element];

  // Form bit 15 of I and Q again
  // I lies in -16,376 to 16,384, so bit 15 is set only for a negative value
  // with bits 13 to 0 not all clear.
  assign read_previous     = {previous_word[29] && (previous_word[28:15] != 14'd0), previous_word[29:15], previous_word[14], previous_word[14:0]};
  assign read_current      = {current_word[29] && (current_word[28:15] != 14'd0), current_word[29:15], current_word[14], current_word[14:0]};

endmodule
