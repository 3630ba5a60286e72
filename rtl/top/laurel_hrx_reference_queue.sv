// Reference write queue

module laurel_hrx_reference_queue #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [9:0]  cycle,
  input  logic        push,
  input  logic [26:0] entry,
  output logic        full,
  output logic [3:0]  cfg_ref_valid,
  output logic [1:0]  cfg_ref_lane,
  output logic [7:0]  cfg_ref_addr,
  output logic [7:0]  cfg_ref_data
);

  localparam int Depth = 16;

  // The decoder works one cycle after the take, so every cycle below is one
  // later than in take time. Words taken up to cycle 519 are counted in
  // cycle 521. Drained word i leaves its entry in cycle 532 + 2i, so a word
  // taken in cycle 531 + 2i still finds the queue full, and its chips reach
  // the partition pins with bc_cycle 530 + 2i and 531 + 2i.
  localparam logic [9:0] BatchCycle = 10'd521;
  localparam logic [9:0] PopFirst = 10'd532;
  localparam logic [9:0] PopLast = 10'd562;
  localparam logic [9:0] ChipFirst = 10'd533;
  localparam logic [9:0] ChipLast = 10'd564;

  logic [Depth-1:0][26:0] entries;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [4:0]  batch;
  logic        batch_now;
  logic        batch_clk;
  logic        pointer_clk;

  logic        pop_window;
  logic [4:0]  pop_offset;
  logic        pop;
  logic        chip_window;
  logic [4:0]  chip;
  logic        chip_now;
  logic        chip_high;
  logic        chip_clk;
  logic        drain_clk;
  logic [26:0] drained;
  logic [2:0]  drained_page;
  logic [3:0]  drained_user;
  logic [3:0]  drained_index;
  logic [15:0] drained_chips;

  assign full = (count == 5'(Depth));

  // Store pushed words
  for (genvar index = 0; index < Depth; index++) begin : g_entry
    logic        entry_clk;
    logic [26:0] stored;

    laurel_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry;
    end

    assign entries[index] = stored;
  end

  // Pick the drain cycles
  assign pop_window = (cycle >= PopFirst) && (cycle <= PopLast);
  assign pop_offset = 5'(cycle - PopFirst);
  assign pop = pop_window && !pop_offset[0] && ({1'b0, pop_offset[4:1]} < batch);
  assign chip_window = (cycle >= ChipFirst) && (cycle <= ChipLast);
  assign chip = 5'(cycle - ChipFirst);
  assign chip_now = chip_window && ({1'b0, chip[4:1]} < batch);

  // Hold the byte select still outside the chip writes
  // The chip fields are gated, and a closed flop's master latch would
  // otherwise follow a select that flips in every cycle.
  assign chip_high = chip_now && chip[0];

  // Keep the pointers and the batch size
  // The count stays on the free clock, because the push that moves it
  // depends on it through full. The pointer gate reads batch through pop,
  // so batch has a gate of its own.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  laurel_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  assign batch_now = (cycle == BatchCycle);

  laurel_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (batch_now),
    .test_enable (scan_en),
    .gated_clk   (batch_clk)
  );

  always_ff @(posedge batch_clk or negedge reset_n) begin
    if (!reset_n) begin
      batch <= '0;
    end else begin
      batch <= count;
    end
  end

  // Move the head word out before its entry is freed
  laurel_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drained <= entries[read_pointer];
  end

  assign drained_page = drained[26:24];
  assign drained_user = drained[23:20];
  assign drained_index = drained[19:16];
  assign drained_chips = drained[15:0];

  // Write two chips for each word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_ref_valid <= '0;
    end else if (chip_now) begin
      cfg_ref_valid <= 4'b0001 << (drained_user / 4'(LANES));
    end else begin
      cfg_ref_valid <= '0;
    end
  end

  laurel_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_now),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    cfg_ref_lane <= 2'(drained_user % 4'(LANES));
    cfg_ref_addr <= {drained_page, drained_index, chip_high};
    cfg_ref_data <= chip_high ? drained_chips[15:8] : drained_chips[7:0];
  end

endmodule
