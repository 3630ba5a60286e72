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

  typedef enum logic [2:0] {
    Closed,
    Write,
    Reference,
    Skip,
    Overflow
  } packet_t;

  // Decoder states, as its own type encodes them
  localparam logic [2:0] DecoderIdle = 3'd0;
  localparam logic [2:0] DecoderRegister = 3'd1;
  localparam logic [2:0] DecoderReference = 3'd2;
  localparam logic [2:0] DecoderReserved = 3'd3;
  localparam logic [2:0] DecoderDiscard = 3'd4;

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

  // Take no word in a cycle that closes the stream
  // The word take raises take_valid only while the stream side is out of
  // reset and stream_closed only while it is in reset, never both at once.
  always_comb begin
    one_event: assume (!(take_valid && stream_closed));
  end

  // Packet rules of the interface, kept apart from the decoder
  packet_t     packet;
  logic [31:0] last_header;
  logic [4:0]  reference_words;

  logic        header;
  logic        payload;
  logic [1:0]  kind;
  logic        absent_write_header;
  logic        absent_reference_header;
  logic [11:0] address;
  logic        address_defined;
  logic        address_absent;
  logic        reference_absent;
  logic        packet_open;
  logic [1:0]  drops;
  logic        absent_word;

  assign header = take_valid && take_word[31] && take_word[30];
  assign payload = take_valid && take_word[31] && !take_word[30];
  assign kind = take_word[29:28];
  assign absent_write_header = kind == 2'd0 && take_word[11:0] >= 12'h1c0 && take_word[11:0] <= 12'h1ff;
  assign absent_reference_header = kind == 2'd1 && take_word[3:0] >= 4'd12;

  // Classify the address and kind of the last header
  assign address = last_header[11:0];
  assign address_defined = address == 12'h000
      || (address[11:8] == 4'h1 && address[7:4] < 4'd12 && address[3:0] < 4'd6);
  assign address_absent = last_header[29:28] == 2'd0 && address >= 12'h1c0 && address <= 12'h1ff;
  assign reference_absent = last_header[29:28] == 2'd1 && last_header[3:0] >= 4'd12;
  assign packet_open = packet == Write || packet == Reference;

  // Count the drops of the cycle and mark a word of a packet for users 12 to 15
  always_comb begin
    drops = 2'd0;
    absent_word = 1'b0;
    if (stream_closed) begin
      drops = {1'b0, packet_open};
    end else if (header) begin
      drops = {1'b0, packet_open} + {1'b0, kind[1]};
      absent_word = absent_write_header || absent_reference_header;
    end else if (payload) begin
      case (packet)
        Closed: drops = 2'd1;
        Write: begin
          drops = {1'b0, !address_defined && !address_absent};
          absent_word = address_absent;
        end
        Reference: begin
          drops = {1'b0, queue_full && !reference_absent};
          absent_word = reference_absent;
        end
        default: drops = 2'd0;
      endcase
    end
  end

  // Step the packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet <= Closed;
      last_header <= '0;
      reference_words <= '0;
    end else if (stream_closed) begin
      packet <= Closed;
    end else if (header) begin
      last_header <= take_word;
      reference_words <= '0;
      if (kind == 2'd0) begin
        packet <= Write;
      end else if (kind == 2'd1) begin
        packet <= Reference;
      end else begin
        packet <= Skip;
      end
    end else if (payload) begin
      case (packet)
        Write: packet <= Closed;
        Reference: begin
          reference_words <= reference_words + 5'd1;
          if (reference_words + 5'd1 == 5'd16) begin
            packet <= Closed;
          end else if (queue_full && !reference_absent) begin
            packet <= Overflow;
          end
        end
        Overflow: begin
          reference_words <= reference_words + 5'd1;
          if (reference_words + 5'd1 == 5'd16) begin
            packet <= Closed;
          end
        end
        default: packet <= packet;
      endcase
    end
  end

  // Tie the decoder's state to the packet
  // The first cycle takes these as given, so that the proof starts from any
  // packet state that the decoder can hold and from any count. Every later
  // cycle must prove them, which also carries the induction.
  logic past_valid = 1'b0;
  logic state_match;
  logic register_match;
  logic class_match;
  logic user_match;
  logic words_match;

  always_comb begin
    case (packet)
      Closed: state_match = u_decoder.state == DecoderIdle;
      Write: state_match = u_decoder.state == DecoderRegister;
      Reference: state_match = u_decoder.state == DecoderReference;
      Skip: state_match = u_decoder.state == DecoderReserved;
      Overflow: state_match = u_decoder.state == DecoderDiscard;
      default: state_match = 1'b0;
    endcase
  end

  assign register_match = packet != Write || (u_decoder.address_page == (address == 12'h000)
      && u_decoder.address_user == (address_defined && address != 12'h000));
  assign class_match = u_decoder.address_absent == address_absent;
  assign user_match = packet != Reference || u_decoder.reference_absent == reference_absent;
  assign words_match = (packet != Reference && packet != Overflow)
      || (reference_words < 5'd16 && u_decoder.reference_index == reference_words[3:0]);

  always_comb begin
    if (reset_n && past_valid) begin
      packet_state: assert (state_match);
      register_class: assert (register_match);
      absent_class: assert (class_match);
      reference_class: assert (user_match);
      reference_count: assert (words_match);
    end else if (reset_n) begin
      start_state: assume (state_match && register_match && class_match && user_match && words_match);
    end
  end

  // Keep the cycle before
  logic        past_reset_n;
  logic        past_cut;
  logic [1:0]  past_drops;
  logic        past_absent;
  logic [16:0] past_sum;
  logic [15:0] expected;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset_n <= reset_n;
    past_cut <= status1_cut;
    past_drops <= drops;
    past_absent <= absent_word;
    past_sum <= {1'b0, packets_dropped} + {15'd0, drops};
  end

  // Expect the count from the drops of the rules
  // A cut restarts the count with the drops of its own cycle, and a full
  // count holds at 65,535.
  always_comb begin
    if (past_cut) begin
      expected = {14'd0, past_drops};
    end else if (past_sum[16]) begin
      expected = 16'hffff;
    end else begin
      expected = past_sum[15:0];
    end
  end

  // Check the count against the rules
  // A word of a packet for users 12 to 15 adds nothing, so in its cycle the
  // count moves only by the drops of another packet closed there. A header or
  // stream reset that cuts such a packet short is a drop like any other.
  always_comb begin
    if (reset_n && past_valid && past_reset_n) begin
      if (past_absent) begin
        absent_uncounted: assert (packets_dropped == expected);
      end
      if (past_drops != 2'd0) begin
        drop_counted: assert (packets_dropped == expected);
      end
      if (!past_absent && past_drops == 2'd0) begin
        count_held: assert (packets_dropped == expected);
      end
    end
  end

  // Reach each case that the clauses judge
  always_comb begin
    if (reset_n) begin
      write_completed_full: cover (payload && packet == Write && address_absent && packets_dropped == 16'hffff);
      reference_word_full: cover (payload && packet == Reference && reference_absent && packets_dropped == 16'hffff);
      reference_word_queue_full: cover (payload && packet == Reference && reference_absent && queue_full);
      write_cut_by_header: cover (header && packet == Write && address_absent);
      write_cut_by_reset: cover (stream_closed && packet == Write && address_absent);
      reference_cut_by_header: cover (header && packet == Reference && reference_absent);
      reference_cut_by_reset: cover (stream_closed && packet == Reference && reference_absent);
      word_after_reference: cover (payload && packet == Closed && reference_absent && reference_words == 5'd16);
      absent_header_closing: cover (absent_reference_header && header && packet_open);
      two_drops_full: cover (drops == 2'd2 && packets_dropped == 16'hfffe);
      absent_in_cut: cover (absent_word && status1_cut);
    end
  end

endmodule
