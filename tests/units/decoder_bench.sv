// Configuration decoder bench

`timescale 1ns / 1ps

module decoder_bench;

  localparam int Full = 65535;
  localparam int PrintLimit = 10;
  localparam int RandomCycles = 200000;

  // Endings of a packet for users 12 to 15, as the tally counts them
  localparam int WriteComplete = 0;
  localparam int ReferenceComplete = 1;
  localparam int WriteCutByHeader = 2;
  localparam int WriteCutByReset = 3;
  localparam int ReferenceCutByHeader = 4;
  localparam int ReferenceCutByReset = 5;
  localparam int Endings = 6;
  localparam string EndingNames[Endings] = '{
    "write complete", "reference complete", "write cut by a header",
    "write cut by a stream reset", "reference cut by a header", "reference cut by a stream reset"
  };

  // Design under test
  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        take_valid = 1'b0;
  logic [31:0] take_word = '0;
  logic        stream_closed = 1'b0;
  logic        status1_cut = 1'b0;
  logic        queue_full = 1'b0;
  logic        queue_push;
  logic [26:0] queue_entry;
  logic [3:0]  cfg_valid;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [15:0] packets_dropped;

  laurel_hrx_config_decoder dut (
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

  // The same decoder in a 16-user build, checked only where the two differ
  logic        sixteen_push;
  logic [26:0] sixteen_entry;
  logic [3:0]  sixteen_cfg_valid;
  logic [5:0]  sixteen_cfg_addr;
  logic [15:0] sixteen_cfg_data;
  logic [15:0] sixteen_dropped;

  laurel_hrx_config_decoder #(
    .LANES (4)
  ) dut_sixteen (
    .clk             (clk),
    .reset_n         (reset_n),
    .take_valid      (take_valid),
    .take_word       (take_word),
    .stream_closed   (stream_closed),
    .status1_cut     (status1_cut),
    .queue_full      (queue_full),
    .queue_push      (sixteen_push),
    .queue_entry     (sixteen_entry),
    .cfg_valid       (sixteen_cfg_valid),
    .cfg_addr        (sixteen_cfg_addr),
    .cfg_data        (sixteen_cfg_data),
    .packets_dropped (sixteen_dropped)
  );

  always #5 clk = !clk;

  // Scoreboard state
  typedef enum int {Closed, Write, Reference, Skip, Overflow} packet_t;

  packet_t     packet = Closed;
  logic [11:0] address = '0;
  bit          reference_absent = 1'b0;
  int          words = 0;
  int          expected = 0;
  int          cycle = 0;
  string       phase = "reset";
  int          checks = 0;
  int          mismatches = 0;
  int          total_drops = 0;
  int          full_cycles = 0;
  int          ended[Endings];
  int          dropped_after[Endings];
  int          last_ending = -1;
  bit          closed_before = 1'b0;

  function automatic bit defined(logic [11:0] value);
    return value == 12'h000 || (value[11:8] == 4'h1 && value[7:4] < 4'd12 && value[3:0] < 4'd6);
  endfunction

  function automatic bit absent(logic [11:0] value);
    return value >= 12'h1c0 && value <= 12'h1ff;
  endfunction

  // Step the scoreboard with the inputs of the cycle
  always @(posedge clk) begin
    int drops;
    int ending;
    bit event_now;
    cycle++;
    drops = 0;
    ending = -1;
    event_now = (stream_closed && !closed_before) || (take_valid && take_word[31]);
    closed_before = stream_closed;
    if (!reset_n) begin
      packet = Closed;
      expected = 0;
      last_ending = -1;
    end else begin
      if (stream_closed) begin
        if (packet == Write || packet == Reference) drops = 1;
        if (packet == Write && absent(address)) ending = WriteCutByReset;
        if (packet == Reference && reference_absent) ending = ReferenceCutByReset;
        packet = Closed;
      end else if (take_valid && take_word[31] && take_word[30]) begin
        if (packet == Write || packet == Reference) drops = 1;
        if (packet == Write && absent(address)) ending = WriteCutByHeader;
        if (packet == Reference && reference_absent) ending = ReferenceCutByHeader;
        words = 0;
        case (take_word[29:28])
          2'd0: begin
            packet = Write;
            address = take_word[11:0];
          end
          2'd1: begin
            packet = Reference;
            reference_absent = take_word[3:0] >= 4'd12;
          end
          default: begin
            packet = Skip;
            drops++;
          end
        endcase
      end else if (take_valid && take_word[31]) begin
        case (packet)
          Closed: drops = 1;
          Write: begin
            if (absent(address)) ending = WriteComplete;
            else if (!defined(address)) drops = 1;
            packet = Closed;
          end
          Reference: begin
            words++;
            if (queue_full && !reference_absent) drops = 1;
            if (words == 16) begin
              packet = Closed;
              if (reference_absent) ending = ReferenceComplete;
            end else if (queue_full && !reference_absent) begin
              packet = Overflow;
            end
          end
          Overflow: begin
            words++;
            if (words == 16) packet = Closed;
          end
          default: ;
        endcase
      end

      // Tally the endings and the drop right after each
      if (event_now) begin
        if (last_ending >= 0 && drops > 0) dropped_after[last_ending]++;
        last_ending = ending;
        if (ending >= 0) ended[ending]++;
      end

      total_drops += drops;
      if (status1_cut) begin
        expected = drops;
      end else if (expected + drops > Full) begin
        expected = Full;
        full_cycles++;
      end else begin
        expected = expected + drops;
      end
    end
  end

  // Count the queue pushes of both builds while told to
  // The 16-user build must queue chip k of the packet on page 2 for user 13
  // as its push k.
  bit          watch_pushes = 1'b0;
  int          pushes = 0;
  int          sixteen_pushes = 0;

  always @(posedge clk) begin
    if (watch_pushes && queue_push) pushes++;
    if (watch_pushes && sixteen_push) begin
      if (sixteen_entry !== {3'd2, 4'd13, 4'(sixteen_pushes), 16'(sixteen_pushes)}) begin
        mismatches++;
        $display("CHECK cycle %0d (%s): 16-user queue push %0d has entry %h, expected page 2, user 13, index %0d",
                 cycle, phase, sixteen_pushes, sixteen_entry, sixteen_pushes);
      end
      sixteen_pushes++;
    end
  end

  // Check the count in every cycle
  always @(negedge clk) begin
    checks++;
    if (packets_dropped !== 16'(expected)) begin
      mismatches++;
      if (mismatches <= PrintLimit) begin
        $display("CHECK cycle %0d (%s): packets dropped %0d, expected %0d", cycle, phase, packets_dropped, expected);
      end
    end
  end

  // Drive one cycle
  task automatic drive(bit valid, logic [31:0] word, bit closed, bit cut, bit full = 1'b0);
    @(negedge clk);
    take_valid = valid;
    take_word = word;
    stream_closed = closed;
    status1_cut = cut;
    queue_full = full;
  endtask

  function automatic logic [31:0] header(int kind, int field);
    return {2'b11, 2'(kind), 16'd0, 12'(field)};
  endfunction

  function automatic logic [31:0] payload(int value);
    return {2'b10, 14'd0, 16'(value)};
  endfunction

  task automatic send(logic [31:0] word, bit cut = 1'b0, bit full = 1'b0);
    drive(1'b1, word, 1'b0, cut, full);
  endtask

  task automatic idle(int cycles = 1, bit cut = 1'b0);
    repeat (cycles) drive(1'b0, 32'h0, 1'b0, cut);
  endtask

  // Hold the stream side in reset, three cycles unless told
  task automatic stream_reset(int cycles = 3);
    repeat (cycles) drive(1'b0, 32'h0, 1'b1, 1'b0);
  endtask

  // Check the rise of the count against a figure of the packet rules, apart from the scoreboard
  task automatic expect_count(int wanted, string what);
    if (packets_dropped !== 16'(wanted)) begin
      mismatches++;
      $display("CHECK cycle %0d (%s): packets dropped %0d after %s, expected %0d", cycle, phase,
               packets_dropped, what, wanted);
    end
  endtask

  task automatic expect_sixteen_count(int wanted, string what);
    if (sixteen_dropped !== 16'(wanted)) begin
      mismatches++;
      $display("CHECK cycle %0d (%s): 16-user packets dropped %0d after %s, expected %0d", cycle, phase,
               sixteen_dropped, what, wanted);
    end
  endtask

  task automatic expect_pushes(int wanted, int sixteen_wanted, string what);
    if (pushes != wanted || sixteen_pushes != sixteen_wanted) begin
      mismatches++;
      $display("CHECK cycle %0d (%s): queue pushes %0d and 16-user queue pushes %0d after %s, expected %0d and %0d",
               cycle, phase, pushes, sixteen_pushes, what, wanted, sixteen_wanted);
    end
  endtask

  // Take one word and wait for the next stream edge
  task automatic stream_word(logic [31:0] word);
    send(word);
    idle(2);
  endtask

  task automatic write(int target, int value);
    send(header(0, target));
    send(payload(value));
  endtask

  task automatic reference(int page, int user, int count);
    send(header(1, (page << 8) | user));
    for (int word = 0; word < count; word++) send(payload(word));
  endtask

  task automatic start(string name);
    idle(2);
    phase = name;
    $display("cycle %0d: %s, count %0d", cycle, name, expected);
  endtask

  // Random stream
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] random_header();
    int unsigned draw = next_random();
    case (draw % 8)
      0: return header(0, 12'h1c0 + next_random() % 64);
      1: return header(0, 12'h100 + 16 * (next_random() % 12) + next_random() % 6);
      2: return header(0, next_random() % 4096);
      3: return header(0, 12'h000);
      4: return header(1, ((next_random() % 8) << 8) | (12 + next_random() % 4));
      5: return header(1, ((next_random() % 8) << 8) | next_random() % 12);
      default: return header(2 + next_random() % 2, next_random() % 4096);
    endcase
  endfunction

  task automatic random_stream(int cycles);
    for (int step = 0; step < cycles; step++) begin
      int unsigned draw = next_random() % 100;
      bit cut = next_random() % 200 == 0;
      bit full = next_random() % 8 == 0;
      if (draw < 25) drive(1'b0, next_random(), 1'b0, cut, full);
      else if (draw < 45) send(random_header(), cut, full);
      else if (draw < 95) send(payload(next_random()), cut, full);
      else if (draw < 97) drive(1'b0, next_random(), 1'b1, cut, full);
      else if (draw < 98) send({1'b0, 31'(next_random())}, cut, full);
      else if (next_random() % 50 == 0) begin
        reset_n = 1'b0;
        idle(2);
        reset_n = 1'b1;
      end else begin
        idle(1, cut);
      end
    end
  endtask

  initial begin
    int unsigned seed;
    int count_before;
    int sixteen_before;
    bit passed;
    if ($value$plusargs("seed=%d", seed) && seed != 0) random_state = seed;
    $display("decoder bench: seed %0d", random_state);
    idle(3);
    reset_n = 1'b1;

    // Packets for users 12 to 15, which only the 12-user build lacks
    start("users 12 to 15 of a 16-user build");
    count_before = packets_dropped;
    sixteen_before = sixteen_dropped;
    watch_pushes = 1'b1;
    stream_word(32'hd000020d);
    for (int word = 0; word < 16; word++) stream_word(32'h80000000 + word);
    stream_word(32'hc0000000);
    stream_word(32'h80000001);
    expect_pushes(0, 16, "a reference packet for user 13 and a page write");
    expect_sixteen_count(sixteen_before, "a reference packet for user 13 and a page write");
    stream_word(32'hc00001c6);
    expect_sixteen_count(sixteen_before, "the header of a write to 0x1C6");
    stream_word(32'h80001234);
    expect_sixteen_count(sixteen_before + 1, "the payload word of a write to 0x1C6");
    expect_count(count_before, "those packets in the 12-user build");
    expect_pushes(0, 16, "a write to 0x1C6");
    watch_pushes = 1'b0;

    // Complete packets for users 12 to 15, each with a drop right after
    start("complete packets");
    write(12'h1c0, 1);
    send(payload(2));
    write(12'h1ff, 3);
    send(header(2, 0));
    reference(0, 13, 16);
    send(header(3, 13));
    reference(5, 14, 17);
    send(header(2, 12'h1d0));
    write(12'h1d3, 4);
    idle(4);
    send(payload(5));

    // Incomplete ones cut by the next header, then a drop
    start("cut by a header");
    send(header(0, 12'h1d3));
    send(header(0, 12'h300));
    send(payload(6));
    send(header(0, 12'h1e0));
    reference(0, 3, 2);
    send(header(3, 0));
    reference(1, 12, 5);
    send(header(0, 12'h4ff));
    send(payload(7));
    reference(2, 15, 9);
    send(header(2, 12'h1f0));
    reference(3, 13, 15);
    send(header(0, 12'h100));
    send(payload(8));
    send(payload(9));

    // Incomplete ones cut by a stream reset, then a drop
    start("cut by a stream reset");
    send(header(0, 12'h1c8));
    stream_reset();
    send(payload(10));
    reference(4, 12, 3);
    stream_reset();
    send(payload(11));
    send(header(0, 12'h1fc));
    idle(5);
    stream_reset();
    idle(3);
    send(header(3, 1));

    // Headers for users 12 to 15 that close another packet
    start("closing headers");
    send(header(0, 12'h100));
    reference(0, 12, 16);
    reference(1, 2, 4);
    send(header(0, 12'h1f0));
    send(payload(12));
    send(payload(13));
    send(header(0, 12'h1c1));
    send(header(1, 15));
    send(header(0, 12'h1c2));
    send(header(0, 12'h1c3));
    send(payload(14));

    // Reference packets for users 12 to 15 cut short or overrun, one word every stream cycle
    start("cut short by a header");
    count_before = packets_dropped;
    stream_word(32'hd000020e);
    for (int word = 0; word < 3; word++) stream_word(payload(word));
    expect_count(count_before, "three payload words for user 14");
    stream_word(32'hc0000101);
    expect_count(count_before + 1, "the header that cuts the packet short");
    stream_word(32'h80000009);
    expect_count(count_before + 1, "the payload word of that header");
    reference(0, 15, 9);
    send(header(1, 3));
    reference(1, 13, 15);
    send(header(2, 12'h1c0));
    reference(2, 12, 0);
    send(header(1, 14));
    send(payload(1));
    send(header(3, 0));

    start("cut short by a stream reset");
    count_before = packets_dropped;
    stream_word(32'hd000030c);
    for (int word = 0; word < 2; word++) stream_word(payload(word));
    expect_count(count_before, "two payload words for user 12");
    stream_reset(12);
    expect_count(count_before + 1, "the stream reset that cuts the packet short");
    reference(3, 14, 15);
    stream_reset(12);
    reference(4, 15, 0);
    stream_reset();
    send(payload(2));

    start("words after a complete packet");
    count_before = packets_dropped;
    stream_word(32'hd000010d);
    for (int word = 0; word < 16; word++) stream_word(payload(word));
    expect_count(count_before, "16 payload words for user 13");
    stream_word(32'h80001234);
    expect_count(count_before + 1, "a 17th payload word");
    stream_word(header(0, 12'h1c7));
    stream_word(payload(3));
    expect_count(count_before + 1, "a complete write to 0x1C7");
    reference(0, 12, 18);
    reference(6, 15, 16);
    send(payload(4));

    // Queue full in a reference packet
    start("queue full");
    send(header(1, 4));
    for (int word = 0; word < 16; word++) send(payload(word), 1'b0, word == 5);
    send(payload(15));
    send(header(1, 4));
    for (int word = 0; word < 16; word++) send(payload(word), 1'b0, word == 15);
    send(header(1, 14));
    for (int word = 0; word < 16; word++) send(payload(word), 1'b0, word != 3);
    send(payload(16), 1'b0, 1'b1);
    send(header(1, 13));
    send(payload(0), 1'b0, 1'b1);
    send(header(0, 12'h1c0));

    // Cuts on drops and on words for users 12 to 15
    start("cuts");
    send(header(0, 12'h1c0));
    send(payload(1), 1'b1);
    send(payload(2), 1'b1);
    send(payload(3));
    send(header(0, 12'h1e5));
    send(header(2, 0), 1'b1);
    send(header(1, 14), 1'b1);
    send(payload(4), 1'b1);
    idle(1, 1'b1);
    send(payload(5));

    // Count to the stop, then packets for users 12 to 15 at 65,535
    start("stop at 65,535");
    write(12'h000, 0);
    for (int word = 0; word < Full + 5; word++) send(payload(word));
    write(12'h1d0, 1);
    reference(0, 15, 16);
    send(header(0, 12'h1c4));
    send(header(2, 0));
    idle(2);
    send(header(0, 12'h1c5));
    stream_reset();
    idle(1, 1'b1);
    write(12'h1c6, 1);
    send(payload(1));

    // Core reset inside a packet for users 12 to 15
    start("core reset");
    send(header(0, 12'h1c9));
    idle(1);
    reset_n = 1'b0;
    idle(2);
    reset_n = 1'b1;
    send(payload(1));
    reference(0, 13, 4);
    idle(1);
    reset_n = 1'b0;
    idle(2);
    reset_n = 1'b1;
    send(payload(2));

    start("random stream");
    random_stream(RandomCycles);
    idle(3);

    // Every ending must have been seen, each with a drop right after it
    passed = mismatches == 0;
    $display("%0d cycles, %0d checks, %0d mismatches, %0d drops, %0d drops at 65,535",
             cycle, checks, mismatches, total_drops, full_cycles);
    if (full_cycles == 0) begin
      $display("missing: no drop at 65,535");
      passed = 1'b0;
    end
    for (int index = 0; index < Endings; index++) begin
      $display("  %-32s %6d endings, %6d with a drop right after", EndingNames[index], ended[index],
               dropped_after[index]);
      if (ended[index] == 0 || dropped_after[index] == 0) begin
        $display("missing: no %s with a drop right after it", EndingNames[index]);
        passed = 1'b0;
      end
    end
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
