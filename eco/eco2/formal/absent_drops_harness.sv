// Dropped packet count of ECO 2 against the base decoder

module absent_drops_harness (
  input logic        clk,
  input logic        reset_n,
  input logic        take_valid,
  input logic [31:0] take_word,
  input logic        stream_closed,
  input logic        queue_full,
  input logic        status1_cut
);

  localparam logic [2:0] RegisterPacket = 3'd1;

  logic        past_valid = 1'b0;

  logic        base_push;
  logic [26:0] base_entry;
  logic [3:0]  base_valid;
  logic [5:0]  base_addr;
  logic [15:0] base_data;
  logic [15:0] base_dropped;

  logic        eco_push;
  logic [26:0] eco_entry;
  logic [3:0]  eco_valid;
  logic [5:0]  eco_addr;
  logic [15:0] eco_data;
  logic [15:0] eco_dropped;

  logic        header;
  logic        payload;
  logic [11:0] write_address;
  logic        absent_write;
  logic        absent_reference;
  logic        absent_now;
  logic [1:0]  expected_drops;

  base_config_decoder u_base (
    .clk             (clk),
    .reset_n         (reset_n),
    .take_valid      (take_valid),
    .take_word       (take_word),
    .stream_closed   (stream_closed),
    .status1_cut     (status1_cut),
    .queue_full      (queue_full),
    .queue_push      (base_push),
    .queue_entry     (base_entry),
    .cfg_valid       (base_valid),
    .cfg_addr        (base_addr),
    .cfg_data        (base_data),
    .packets_dropped (base_dropped)
  );

  laurel_hrx_config_decoder u_eco (
    .clk             (clk),
    .free_clk        (clk),
    .reset_n         (reset_n),
    .take_valid      (take_valid),
    .take_word       (take_word),
    .stream_closed   (stream_closed),
    .status1_cut     (status1_cut),
    .queue_full      (queue_full),
    .queue_push      (eco_push),
    .queue_entry     (eco_entry),
    .cfg_valid       (eco_valid),
    .cfg_addr        (eco_addr),
    .cfg_data        (eco_data),
    .packets_dropped (eco_dropped)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid) begin
      start_in_reset: assume (!reset_n);
    end
  end

  // Keep the address of the last register header
  assign header = take_valid && take_word[31] && take_word[30];
  assign payload = take_valid && take_word[31] && !take_word[30];

  always_ff @(posedge clk) begin
    if (header && take_word[29:28] == 2'd0) begin
      write_address <= take_word[11:0];
    end
  end

  // Find the words that complete a packet for users 12 to 15
  // A register write is complete when the base decoder takes its payload word
  // in an open register packet, and a reference write is dropped at its header.
  assign absent_write = payload && u_base.state == RegisterPacket
      && write_address >= 12'h1c0 && write_address <= 12'h1ff;
  assign absent_reference = header && take_word[29:28] == 2'd1 && take_word[3:0] >= 4'd12;
  assign absent_now = absent_write || absent_reference;
  assign expected_drops = u_base.drops_now - {1'b0, absent_now};

  // Check the count against the base's drops less those packets
  count_rules u_dropped (
    .clk     (clk),
    .reset_n (reset_n),
    .cut     (status1_cut),
    .step    (expected_drops),
    .count   (eco_dropped)
  );

  always_comb begin
    if (absent_now) begin
      absent_counted_in_base: assert (u_base.drops_now != 2'd0);
    end
  end

  // Compare every other output with the base
  // The write address and data are compared whenever a write is valid, the
  // only cycles in which a partition loads them, because neither copy
  // resets them.
  always_comb begin
    push_equal: assert (eco_push == base_push);
    entry_equal: assert (eco_entry == base_entry);
    valid_equal: assert (eco_valid == base_valid);
    if (base_valid != '0) begin
      write_equal: assert (eco_addr == base_addr && eco_data == base_data);
    end
  end

  // Hold the two copies' state together, which helps induction
  always_comb begin
    state_equal: assert (u_eco.state == u_base.state);
    address_equal: assert (u_eco.address_page == u_base.address_page
        && u_eco.address_user == u_base.address_user && u_eco.address_target == u_base.address_target
        && u_eco.address_field == u_base.address_field);
    reference_equal: assert (u_eco.reference_page == u_base.reference_page
        && u_eco.reference_user == u_base.reference_user
        && u_eco.reference_index == u_base.reference_index);
    pending_equal: assert (u_eco.hold_pending == u_base.hold_pending);
    if (u_base.hold_pending != '0) begin
      hold_equal: assert (u_eco.hold_select == u_base.hold_select && u_eco.hold_addr == u_base.hold_addr
          && u_eco.hold_data == u_base.hold_data);
    end
    if (u_base.state == RegisterPacket) begin
      register_class: assert (u_base.address_page == (write_address == 12'h000)
          && u_base.address_user == (write_address[11:8] == 4'h1 && write_address[7:4] < 4'd12
                                     && write_address[3:0] < 4'd6));
      absent_class: assert (u_eco.address_absent == (write_address >= 12'h1c0 && write_address <= 12'h1ff));
    end
  end

endmodule
