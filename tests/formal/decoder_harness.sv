// Gated configuration decoder beside a mutant copy

module decoder_harness (
  input logic        clk,
  input logic        core_rst_n,
  input logic [31:0] stream_word,
  input logic        stream_toggle,
  input logic        stream_in_reset,
  input logic        status1_cut,
  input logic        queue_full
);

  logic        test_mode;
  logic        edge_in_reset;
  logic        reset_n;

  logic        ready_original;
  logic        take_valid_original;
  logic        recent_original;
  logic [31:0] take_word_original;
  logic        closed_original;
  logic        decoder_clk_original;
  logic        push_original;
  logic [26:0] entry_original;
  logic [3:0]  valid_original;
  logic [5:0]  address_original;
  logic [15:0] data_original;
  logic [15:0] dropped_original;

  logic        ready_mutant;
  logic        take_valid_mutant;
  logic        recent_mutant;
  logic [31:0] take_word_mutant;
  logic        closed_mutant;
  logic        decoder_clk_mutant;
  logic        push_mutant;
  logic [26:0] entry_mutant;
  logic [3:0]  valid_mutant;
  logic [5:0]  address_mutant;
  logic [15:0] data_mutant;
  logic [15:0] dropped_mutant;

  port_rules #(
    .HOLD_RESET (1'b0)
  ) u_rules (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .edge_in_reset (edge_in_reset)
  );

  laurel_reset_sync u_reset (
    .clk          (clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (reset_n)
  );

  // Take the words, gate and decode them as laurel_hrx does
  laurel_hrx_word_take u_take_original (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .stream_word     (stream_word),
    .stream_toggle   (stream_toggle),
    .stream_in_reset (stream_in_reset),
    .core_ready      (ready_original),
    .take_valid      (take_valid_original),
    .config_recent   (recent_original),
    .take_word       (take_word_original),
    .stream_closed   (closed_original)
  );

  laurel_clock_gate u_gate_original (
    .clk         (clk),
    .enable      ((take_valid_original && take_word_original[31]) || recent_original
                  || closed_original || status1_cut),
    .test_enable (1'b0),
    .gated_clk   (decoder_clk_original)
  );

  laurel_hrx_config_decoder #(
    .LANES (3)
  ) u_original (
    .clk             (decoder_clk_original),
    .reset_n         (reset_n),
    .take_valid      (take_valid_original),
    .take_word       (take_word_original),
    .stream_closed   (closed_original),
    .status1_cut     (status1_cut),
    .queue_full      (queue_full),
    .queue_push      (push_original),
    .queue_entry     (entry_original),
    .cfg_valid       (valid_original),
    .cfg_addr        (address_original),
    .cfg_data        (data_original),
    .packets_dropped (dropped_original)
  );

  laurel_hrx_word_take u_take_mutant (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .stream_word     (stream_word),
    .stream_toggle   (stream_toggle),
    .stream_in_reset (stream_in_reset),
    .core_ready      (ready_mutant),
    .take_valid      (take_valid_mutant),
    .config_recent   (recent_mutant),
    .take_word       (take_word_mutant),
    .stream_closed   (closed_mutant)
  );

  laurel_clock_gate u_gate_mutant (
    .clk         (clk),
    .enable      ((take_valid_mutant && take_word_mutant[31]) || recent_mutant
                  || closed_mutant || status1_cut),
    .test_enable (1'b0),
    .gated_clk   (decoder_clk_mutant)
  );

  laurel_hrx_config_decoder #(
    .LANES (3)
  ) u_mutant (
    .clk             (decoder_clk_mutant),
    .reset_n         (reset_n),
    .take_valid      (take_valid_mutant),
    .take_word       (take_word_mutant),
    .stream_closed   (closed_mutant),
    .status1_cut     (status1_cut),
    .queue_full      (queue_full),
    .queue_push      (push_mutant),
    .queue_entry     (entry_mutant),
    .cfg_valid       (valid_mutant),
    .cfg_addr        (address_mutant),
    .cfg_data        (data_mutant),
    .packets_dropped (dropped_mutant)
  );

  // Compare the outputs
  // The queue and the report read the decoder in every cycle, and
  // config_recent has no other reader than the gate.
  always_comb begin
    assert (ready_original == ready_mutant);
    assert (take_valid_original == take_valid_mutant);
    assert (take_word_original == take_word_mutant);
    assert (closed_original == closed_mutant);
    assert (push_original == push_mutant);
    assert (entry_original == entry_mutant);
    assert (valid_original == valid_mutant);
    assert (address_original == address_mutant);
    assert (data_original == data_mutant);
    assert (dropped_original == dropped_mutant);
  end

endmodule
