// Dropped packet count of the configuration decoder

module packets_dropped_harness (
  input logic        clk,
  input logic        reset_n,
  input logic        take_valid,
  input logic [31:0] take_word,
  input logic        stream_closed,
  input logic        queue_full,
  input logic        status1_cut
);

  logic        queue_push;
  logic [26:0] queue_entry;
  logic [3:0]  cfg_valid;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [15:0] packets_dropped;

  laurel_hrx_config_decoder u_decoder (
    .clk             (clk),
    .reset_n         (reset_n),
    .take_valid      (take_valid),
    .take_word       (take_word),
    .stream_closed   (stream_closed),
    .status1_cut     (status1_cut),
    .queue_full      (queue_full),
    .queue_push      (queue_push),
    .queue_entry     (queue_entry),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .packets_dropped (packets_dropped)
  );

  // Check the count with the drops of its cycle
  count_rules u_dropped (
    .clk     (clk),
    .reset_n (reset_n),
    .cut     (status1_cut),
    .step    (u_decoder.drops_now),
    .count   (packets_dropped)
  );

endmodule
