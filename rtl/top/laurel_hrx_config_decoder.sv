// Configuration packet decoder

module laurel_hrx_config_decoder #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        take_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] take_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        stream_closed,
  input  logic        status1_cut,
  input  logic        queue_full,
  output logic        queue_push,
  output logic [26:0] queue_entry,
  output logic [3:0]  cfg_valid,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic [15:0] packets_dropped
);

  // A write taken in cycle t is at the partition pins together with
  // bc_cycle t, four core cycles later, and the partition loads its live
  // register one edge after its input register. The take register and the
  // holding register use two of the four cycles.
  localparam int BroadcastLag = 4;
  localparam int HoldCycles = BroadcastLag - 2;
  localparam int Partitions = 4;
  localparam int Users = Partitions * LANES;
  localparam bit UpperUsersAbsent = (Users < 16);

  typedef enum logic [2:0] {
    Idle,
    RegisterPacket,
    ReferencePacket,
    Reserved,
    Discard
  } state_t;

  state_t state;
  state_t state_next;

  logic        header;
  logic        payload;
  logic [1:0]  kind;
  logic        packet_open;

  logic        address_page;
  logic        address_user;
  logic [3:0]  address_target;
  logic [2:0]  address_field;
  logic [2:0]  reference_page;
  logic [3:0]  reference_user;
  logic [3:0]  reference_index;

  logic [11:0] header_address;
  logic        header_page;
  logic        header_user;
  logic        header_reference;
  logic        header_reserved;
  logic        header_absent;
  logic        header_absent_reference;
  logic        address_absent;
  logic        reference_absent;
  logic        reference_full;
  logic        write_now;
  logic        push_now;
  logic [1:0]  drops_now;
  logic [16:0] drops_sum;

  logic [3:0]  hold_select;
  logic [5:0]  hold_addr;
  logic [15:0] hold_data;
  logic [HoldCycles-1:0] hold_pending;

  assign header = take_valid && take_word[31] && take_word[30];
  assign payload = take_valid && take_word[31] && !take_word[30];
  assign kind = take_word[29:28];
  assign packet_open = (state == RegisterPacket) || (state == ReferencePacket);

  // Decode a register address
  assign header_address = take_word[11:0];
  assign header_page = (header_address == 12'h000);
  assign header_user = (header_address[11:8] == 4'h1) && (5'(header_address[7:4]) < 5'(Users)) && (header_address[3:0] < 4'd6);

  // Mark the headers for users 12 to 15 of the 12-user part
  // The 12-user part shares the host software of the 16-user part, which
  // writes those users too, so their complete packets are not counted.
  assign header_absent = UpperUsersAbsent && (kind == 2'd0) && (header_address[11:6] == 6'b000111);
  assign header_absent_reference = UpperUsersAbsent && (kind == 2'd1) && (take_word[3:2] == 2'b11);

  // Treat a reference header for no other user as a reserved kind
  assign header_reference = (kind == 2'd1) && ((5'(take_word[3:0]) < 5'(Users)) || header_absent_reference);
  assign header_reserved = (kind != 2'd0) && !header_reference;

  // Keep a reference packet for users 12 to 15 of the 12-user part out of the queue
  // Its 16 payload words are counted as those of any other packet, but none
  // is queued, so it neither fills the queue nor drops on a full one.
  assign reference_absent = UpperUsersAbsent && (reference_user[3:2] == 2'b11);
  assign reference_full = queue_full && !reference_absent;

  // Classify the word
  assign write_now = payload && state == RegisterPacket && (address_page || address_user);
  assign push_now = payload && state == ReferencePacket && !queue_full && !reference_absent;

  always_comb begin
    drops_now = 2'd0;
    if (stream_closed && packet_open) begin
      drops_now = 2'd1;
    end
    if (header) begin
      drops_now = {1'b0, packet_open} + {1'b0, header_reserved};
    end
    if (payload) begin
      case (state)
        Idle: drops_now = 2'd1;
        RegisterPacket: drops_now = {1'b0, !(address_page || address_user || address_absent)};
        ReferencePacket: drops_now = {1'b0, reference_full};
        default: drops_now = 2'd0;
      endcase
    end
  end

  // Step the packet state
  always_comb begin
    state_next = state;
    if (stream_closed) begin
      state_next = Idle;
    end else if (header) begin
      if (kind == 2'd0) begin
        state_next = RegisterPacket;
      end else if (header_reference) begin
        state_next = ReferencePacket;
      end else begin
        state_next = Reserved;
      end
    end else if (payload) begin
      case (state)
        RegisterPacket: state_next = Idle;
        ReferencePacket: begin
          if (reference_index == 4'd15) begin
            state_next = Idle;
          end else if (reference_full) begin
            state_next = Discard;
          end
        end
        Discard: begin
          if (reference_index == 4'd15) begin
            state_next = Idle;
          end
        end
        default: state_next = state;
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= Idle;
      address_page <= 1'b0;
      address_user <= 1'b0;
      address_target <= '0;
      address_field <= '0;
      reference_page <= '0;
      reference_user <= '0;
      reference_index <= '0;
    end else begin
      state <= state_next;
      if (header) begin
        address_page <= header_page;
        address_user <= header_user;
        address_target <= header_address[7:4];
        address_field <= header_address[2:0];
        reference_page <= take_word[10:8];
        reference_user <= take_word[3:0];
        reference_index <= '0;
      end else if (payload && (state == ReferencePacket || state == Discard)) begin
        reference_index <= reference_index + 4'd1;
      end
    end
  end

  // Keep the class of the last header
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_absent <= 1'b0;
    end else if (header) begin
      address_absent <= header_absent;
    end
  end

  // Queue the chips of a reference word
  assign queue_push = push_now;
  assign queue_entry = {reference_page, reference_user, reference_index, take_word[15:0]};

  // Count dropped packets of each report interval
  // The cut restarts the count with the drops of its own cycle, and a full
  // count holds at 65,535.
  assign drops_sum = {1'b0, packets_dropped} + {15'd0, drops_now};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      packets_dropped <= '0;
    end else if (status1_cut) begin
      packets_dropped <= {14'd0, drops_now};
    end else if (drops_sum[16]) begin
      packets_dropped <= '1;
    end else begin
      packets_dropped <= drops_sum[15:0];
    end
  end

  // Hold a register write until its slot
  // Register writes are at least six cycles apart, because each needs a
  // header and a payload word, so one holding register is enough.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_pending <= '0;
    end else begin
      hold_pending <= {hold_pending[HoldCycles-2:0], write_now};
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      hold_data <= take_word[15:0];
      if (address_page) begin
        hold_select <= 4'b1111;
        hold_addr <= 6'b100000;
      end else begin
        hold_select <= 4'b0001 << (address_target / 4'(LANES));
        hold_addr <= {1'b0, 2'(address_target % 4'(LANES)), address_field};
      end
    end
  end

  // Drive the partition write ports
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_valid <= '0;
    end else if (hold_pending[HoldCycles-1]) begin
      cfg_valid <= hold_select;
    end else begin
      cfg_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_pending[HoldCycles-1]) begin
      cfg_addr <= hold_addr;
      cfg_data <= hold_data;
    end
  end

endmodule
