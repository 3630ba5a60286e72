// Stream reset bench

`timescale 1ns / 1ps

module stream_bench;

  localparam realtime Period = 8.680;
  localparam realtime Half = Period / 2.0;
  localparam int PrintLimit = 20;
  localparam int ResetEdges = 15;
  localparam int StreamRun = 6;

  // The core may see a reset that falls this close before a take edge
  // either way, because the in-reset bit can reach it up to 300 ps late.
  localparam realtime Window = 0.5;

  localparam int Delays = 4;
  localparam int Offsets = 6;
  localparam int Cycles = 4;
  localparam int Patterns = 2;
  localparam int DelayPs[Delays] = '{0, 50, 150, 300};
  localparam realtime OffsetNs[Offsets] = '{0.1, 0.2, 0.4, 1.0, 4.0, 8.5};
  localparam string PatternNames[Patterns] = '{"one word", "a word at every stream edge"};

  // Clocks, resets and stream port
  logic        core_clk = 1'b0;
  logic        stream_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        stream_rst_n = 1'b1;
  logic        stream_valid = 1'b0;
  logic [31:0] stream_data = '0;

  // Design under test, wired as in laurel_hrx
  logic        core_reset_n;
  logic        stream_reset_n;
  logic        core_ready;
  logic [31:0] stream_word;
  logic        toggle;
  logic        in_reset;
  logic        toggle_late = 1'b0;
  logic        in_reset_late = 1'b1;
  logic        take_valid;
  logic        config_recent;
  logic [31:0] take_word;
  logic        stream_closed;

  laurel_reset_sync u_core_reset (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (1'b0),
    .sync_reset_n (core_reset_n)
  );

  laurel_reset_sync u_stream_reset (
    .clk          (stream_clk),
    .reset_n      (stream_rst_n),
    .test_mode    (1'b0),
    .sync_reset_n (stream_reset_n)
  );

  laurel_hrx_stream_input u_stream_input (
    .stream_clk     (stream_clk),
    .stream_reset_n (stream_reset_n),
    .scan_en        (1'b0),
    .core_ready     (core_ready),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .word           (stream_word),
    .toggle         (toggle),
    .in_reset       (in_reset)
  );

  laurel_hrx_word_take u_word_take (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (1'b0),
    .stream_word     (stream_word),
    .stream_toggle   (toggle_late),
    .stream_in_reset (in_reset_late),
    .core_ready      (core_ready),
    .take_valid      (take_valid),
    .config_recent   (config_recent),
    .take_word       (take_word),
    .stream_closed   (stream_closed)
  );

  // Delay the two stream bits on their way to the core
  // Each change is carried over on its own, so the delays are transport
  // delays, and the trial sets them apart.
  realtime toggle_delay = 0.0;
  realtime in_reset_delay = 0.0;

  initial forever begin
    @(toggle);
    fork
      begin
        automatic logic value = toggle;
        automatic realtime delay = toggle_delay;
        if (delay > 0.0) #(delay);
        toggle_late = value;
      end
    join_none
  end

  initial forever begin
    @(in_reset);
    fork
      begin
        automatic logic value = in_reset;
        automatic realtime delay = in_reset_delay;
        if (delay > 0.0) #(delay);
        in_reset_late = value;
      end
    join_none
  end

  // Run the clocks, with stream edges on core edges 3, 6, 9 and so on
  int      core_edge = 0;
  realtime edge_time[int];

  initial forever begin
    #(Half);
    core_edge++;
    edge_time[core_edge] = $realtime;
    core_clk = 1'b1;
    if (core_edge % 3 == 0) stream_clk = 1'b1;
    #(Half);
    core_clk = 1'b0;
    if (core_edge % 3 == 1) stream_clk = 1'b0;
  end

  // Offer the planned words
  // A word for stream edge W is driven with the falling core edge after the
  // stream edge before it.
  logic [31:0] plan[int];
  int          offered_edge[logic [31:0]];

  always @(negedge core_clk) begin
    if (core_edge % 3 == 0) begin
      if (plan.exists(core_edge + 3)) begin
        stream_valid = 1'b1;
        stream_data = plan[core_edge + 3];
        offered_edge[stream_data] = core_edge + 3;
      end else begin
        stream_valid = 1'b0;
        stream_data = '0;
      end
    end
  end

  // Find the first stream edge that can take a word after a release
  realtime release_time = 0.0;
  int      release_edges = -1;
  int      open_edge = 0;

  always @(posedge stream_clk) begin
    if (release_edges >= 0 && $realtime > release_time) begin
      release_edges++;
      if (release_edges == 3) begin
        open_edge = core_edge;
        release_edges = -1;
      end
    end
  end

  // Check the core's takes in every cycle
  int taken[logic [31:0]];
  int closes = 0;
  bit closed_before = 1'b0;
  bit checking = 1'b0;
  int trial_taken = 0;
  int trial_faults = 0;
  int total_faults = 0;
  int printed = 0;
  string trial_name = "start";
  int twice_count = 0;
  int joined_count = 0;
  int unknown_count = 0;
  int lost_count = 0;
  int extra_count = 0;

  task automatic fault(string text);
    trial_faults++;
    printed++;
    if (printed <= PrintLimit) $display("FAULT %s: %s", trial_name, text);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if (stream_closed && !closed_before) closes++;
      closed_before = stream_closed;
      if (take_valid && stream_closed) begin
        joined_count++;
        fault($sformatf("edge %0d: a take and a close in the same cycle", core_edge));
      end
      if (take_valid) begin
        trial_taken++;
        if (!offered_edge.exists(take_word)) begin
          unknown_count++;
          fault($sformatf("edge %0d: word %08h taken, never offered", core_edge, take_word));
        end else if (taken.exists(take_word)) begin
          twice_count++;
          fault($sformatf("edge %0d: word %08h of stream edge %0d taken twice",
                          core_edge, take_word, offered_edge[take_word]));
        end
        taken[take_word] = taken.exists(take_word) ? taken[take_word] + 1 : 1;
      end
    end
  end

  // Wait for the given core edge
  task automatic wait_edge(int target);
    while (core_edge < target) @(posedge core_clk);
  endtask

  // Run one stream reset during a transfer
  // The transfer word is sampled at stream edge S, and the reset falls the
  // given time before core edge S + cycle.
  int      next_word = 32'h5100_0000;
  int      words_offered = 0;
  int      words_taken = 0;
  int      words_lost = 0;

  task automatic trial(int pattern, int cycle, realtime offset);
    int          start;
    int          transfer;
    int          release_edge;
    int          first;
    int          last;
    int          offered;
    int          lost;
    realtime     fall_time;
    logic [31:0] value;
    realtime     take_time;
    bit          due;
    bit          either;

    // Plan the words of the trial
    start = core_edge + 3 - core_edge % 3;
    transfer = start + 9;
    release_edge = transfer + cycle + ResetEdges;
    first = pattern == 0 ? transfer : transfer - StreamRun;
    last = pattern == 0 ? transfer : release_edge + 4 * StreamRun;
    for (int word_edge = first; word_edge <= last; word_edge += 3) begin
      plan[word_edge] = next_word;
      next_word++;
    end
    trial_faults = 0;
    trial_taken = 0;
    closes = 0;

    // Drop the stream reset, hold it and release it
    wait_edge(transfer + cycle - 1);
    #(Period - offset);
    stream_rst_n = 1'b0;
    fall_time = $realtime;
    wait_edge(release_edge);
    #(Period / 4.0);
    release_time = $realtime;
    release_edges = 0;
    stream_rst_n = 1'b1;
    wait_edge(release_edge + 4 * StreamRun + 12);

    // Judge every word of the trial
    offered = 0;
    lost = 0;
    for (int word_edge = first; word_edge <= last; word_edge += 3) begin
      value = plan[word_edge];
      offered++;
      if (!taken.exists(value)) lost++;
      take_time = edge_time[word_edge + 1];
      either = 1'b0;
      if (word_edge >= open_edge || take_time < fall_time) due = 1'b1;
      else if (take_time - fall_time > Window) due = 1'b0;
      else either = 1'b1;
      if (!either && due && !taken.exists(value)) begin
        lost_count++;
        fault($sformatf("word %08h of stream edge %0d lost, due to be taken", value, word_edge));
      end
      if (!either && !due && taken.exists(value)) begin
        extra_count++;
        fault($sformatf("word %08h of stream edge %0d taken, due to be lost", value, word_edge));
      end
      plan.delete(word_edge);
    end
    if (closes != 1) fault($sformatf("%0d closes seen, one due", closes));

    words_offered += offered;
    words_taken += trial_taken;
    words_lost += lost;
    if (trial_faults > 0) begin
      total_faults++;
      if (printed <= PrintLimit)
        $display("FAULT %s: words offered %0d, words taken %0d, words lost %0d",
                 trial_name, offered, trial_taken, lost);
    end
  endtask

  initial begin
    int trials;
    int failed;
    int group_trials;
    int group_failed;

    // Stop a run that hangs
    fork
      begin
        #(2_000_000.0 * Period);
        $display("watchdog: the bench did not end");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Reset both sides with the clocks running
    #(Period / 8.0);
    core_rst_n = 1'b0;
    stream_rst_n = 1'b0;
    wait_edge(ResetEdges);
    #(Period / 4.0);
    core_rst_n = 1'b1;
    stream_rst_n = 1'b1;
    wait_edge(ResetEdges + 12);
    checking = 1'b1;

    // Every delay pair, cycle, offset and pattern
    trials = 0;
    failed = 0;
    for (int toggle_index = 0; toggle_index < Delays; toggle_index++) begin
      for (int reset_index = 0; reset_index < Delays; reset_index++) begin
        toggle_delay = DelayPs[toggle_index] / 1000.0;
        in_reset_delay = DelayPs[reset_index] / 1000.0;
        group_trials = 0;
        group_failed = 0;
        for (int pattern = 0; pattern < Patterns; pattern++) begin
          for (int cycle = 0; cycle < Cycles; cycle++) begin
            for (int offset_index = 0; offset_index < Offsets; offset_index++) begin
              trial_name = $sformatf("toggle delay %0d ps, in-reset delay %0d ps, reset %0.2f ns before edge S+%0d, %s",
                                     DelayPs[toggle_index], DelayPs[reset_index], OffsetNs[offset_index],
                                     cycle, PatternNames[pattern]);
              trial(pattern, cycle, OffsetNs[offset_index]);
              group_trials++;
              if (trial_faults > 0) group_failed++;
            end
          end
        end
        trials += group_trials;
        failed += group_failed;
        $display("stream bench: toggle delay %3d ps, in-reset delay %3d ps: %0d trials, %0d failed",
                 DelayPs[toggle_index], DelayPs[reset_index], group_trials, group_failed);
      end
    end

    $display("stream bench: %0d trials, %0d failed; words offered %0d, words taken %0d, words lost %0d",
             trials, failed, words_offered, words_taken, words_lost);
    $display("stream bench: %0d taken twice, %0d takes with a close, %0d never offered, %0d lost when due, %0d taken when lost",
             twice_count, joined_count, unknown_count, lost_count, extra_count);
    if (failed == 0 && trials == Delays * Delays * Patterns * Cycles * Offsets) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
