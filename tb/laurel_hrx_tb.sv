// Laurel-HRX top-level testbench

`timescale 1ns / 1ps

module laurel_hrx_tb;

  // Report layout and limits
  localparam int EntryLimit = 131072;
  localparam int PeriodCycles = 600;
  localparam int FramePeriods = 512;
  localparam int Users = 12;
  localparam int UserWords = 6;
  localparam int FrameWords = 1 + Users * UserWords + 2;
  localparam int HeaderCycle = 570;
  localparam int ReportStartPeriod = 528;
  localparam int RangeLimit = 447 * 256 + 128;
  localparam int PrintLimit = 10;
  localparam int ProgressLimit = 40;
  localparam int WatchdogMargin = 3000;

  // Vector entry types
  localparam logic [7:0] EventStream = 8'h01;
  localparam logic [7:0] EventCoreReset = 8'h02;
  localparam logic [7:0] EventStreamReset = 8'h03;
  localparam logic [7:0] EventEnd = 8'h04;
  localparam logic [7:0] EventTestMode = 8'h05;
  localparam logic [7:0] ExpectWord = 8'h10;
  localparam logic [7:0] ExpectLast = 8'h11;
  localparam logic [79:0] Unused = '1;

  // Design under test
  logic        core_clk = 1'b0;
  logic        stream_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        stream_rst_n = 1'b1;
  logic        stream_valid = 1'b0;
  logic [31:0] stream_data = '0;
  logic        report_valid;
  logic        report_last;
  logic [31:0] report_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  laurel_hrx dut (
    .core_clk     (core_clk),
    .stream_clk   (stream_clk),
    .core_rst_n   (core_rst_n),
    .stream_rst_n (stream_rst_n),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .report_valid (report_valid),
    .report_last  (report_last),
    .report_data  (report_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Vectors
  logic [79:0] events [EntryLimit];
  logic [79:0] expects [EntryLimit];
  int          event_count;
  int          expect_count;
  string       test_name;
  string       case_folder;
  real         period_ns;
  int          end_edge;

  // Playback state
  int core_edge;
  int stream_index;
  int control_index;
  int next_control_edge;
  int expect_index;
  int next_expect_edge;
  int expect_word;
  int core_start;
  int core_release_edge;
  int stream_release_edge;
  bit core_in_reset;

  // Results
  int mismatch_count;
  int progress_count;
  int check_count;
  int vector_errors;

  // Report structure
  int          quiet_until;
  int          frame_word;
  int          frame_number;
  int          headers_seen;
  int          header_edge;
  int          word_edge;
  logic [31:0] block [UserWords];
  logic [31:0] status_word;
  bit          status_seen;
  int          status_header;
  int          received;
  int          flagged;
  int          dropped;
  int          packets_dropped;
  int          processed_total;

  // Status words that the model expects at the edges of the two last words
  logic [31:0] expected_status [2];
  bit          expected_seen [2];

  // Sample sets sent
  int sets_sent;
  int last_set;
  int first_set_edge;
  int last_set_edge;

  // Fields and names
  function automatic int entry_edge(logic [79:0] entry);
    return int'(entry[71:40]);
  endfunction

  function automatic string word_name(int index);
    if (index == 0) return "header";
    if (index <= Users * UserWords)
      return $sformatf("user %0d word %0d", (index - 1) / UserWords, (index - 1) % UserWords);
    return $sformatf("status %0d", index - Users * UserWords - 1);
  endfunction

  // Place an edge in the period count since the last core reset
  function automatic string schedule_place(int at_edge);
    int cycle;
    cycle = at_edge - core_start;
    if (core_in_reset || core_start < 0 || cycle < 0) return "core in reset";
    return $sformatf("period %0d cycle %0d after reset", cycle / PeriodCycles, cycle % PeriodCycles);
  endfunction

  // Messages and verdict
  task automatic mismatch(string text);
    mismatch_count++;
    if (mismatch_count <= PrintLimit)
      $display("MISMATCH edge %0d (%s): %s", core_edge, schedule_place(core_edge), text);
  endtask

  task automatic check_failed(string text);
    check_count++;
    if (check_count <= PrintLimit)
      $display("CHECK edge %0d (%s): %s", core_edge, schedule_place(core_edge), text);
  endtask

  task automatic progress(string text);
    progress_count++;
    if (progress_count <= ProgressLimit) $display("edge %0d: %s", core_edge, text);
  endtask

  task automatic vector_error(string text);
    vector_errors++;
    if (vector_errors <= PrintLimit) $display("VECTORS %s", text);
  endtask

  task automatic stop_run(bit passed);
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;

    // Hold this process so that nothing prints after the verdict
    #(period_ns);
  endtask

  // Load one vector file into a table
  // A missing file leaves the table unused, as an empty one does.
  task automatic load_table(string path, bit load_events, output int count);
    count = 0;
    if (load_events) begin
      foreach (events[i]) events[i] = Unused;
      $readmemh(path, events);
      while (count < EntryLimit && events[count] !== Unused) count++;
    end else begin
      foreach (expects[i]) expects[i] = Unused;
      $readmemh(path, expects);
      while (count < EntryLimit && expects[count] !== Unused) count++;
    end
    if (count == 0) $display("missing or empty vector file %s", path);
  endtask

  // Check order and fields of the vectors
  task automatic check_vectors();
    int previous_edge;
    int previous_stream_edge;
    logic [7:0] kind;
    int at_edge;

    end_edge = -1;
    previous_edge = 0;
    previous_stream_edge = 0;
    for (int i = 0; i < event_count; i++) begin
      kind = events[i][79:72];
      at_edge = entry_edge(events[i]);
      if (at_edge < previous_edge) vector_error($sformatf("event %0d is out of edge order", i));
      previous_edge = at_edge;
      case (kind)
        EventStream: begin
          if (at_edge < 3 || at_edge % 3 != 0 || at_edge <= previous_stream_edge)
            vector_error($sformatf("stream word %0d at edge %0d is not on a free stream edge", i, at_edge));
          previous_stream_edge = at_edge;
        end
        EventCoreReset, EventStreamReset: begin
          if (events[i][31:0] == 0) vector_error($sformatf("reset event %0d has no length", i));
        end
        EventTestMode: begin
          if (events[i][31:1] != 0) vector_error($sformatf("test_mode event %0d is not 0 or 1", i));
        end
        EventEnd: begin
          if (end_edge >= 0) vector_error("more than one end event");
          end_edge = at_edge;
        end
        default: vector_error($sformatf("event %0d has unknown type %02h", i, kind));
      endcase
    end
    if (end_edge < 0) vector_error("no end event");
    else if (previous_edge > end_edge) vector_error("events after the end event");

    previous_edge = 0;
    for (int i = 0; i < expect_count; i++) begin
      kind = expects[i][79:72];
      at_edge = entry_edge(expects[i]);
      if (kind != ExpectWord && kind != ExpectLast)
        vector_error($sformatf("expected word %0d has unknown type %02h", i, kind));
      if (at_edge <= previous_edge)
        vector_error($sformatf("expected word %0d at edge %0d is out of order", i, at_edge));
      previous_edge = at_edge;
    end
  endtask

  // Set the release of the resets held from the start
  task automatic start_resets();
    core_start = -1;
    core_release_edge = -1;
    stream_release_edge = -1;
    quiet_until = 32'h7fffffff;
    control_index = 0;
    while (control_index < event_count && entry_edge(events[control_index]) == 0) begin
      if (events[control_index][79:72] == EventCoreReset)
        core_release_edge = int'(events[control_index][31:0]);
      if (events[control_index][79:72] == EventStreamReset)
        stream_release_edge = int'(events[control_index][31:0]);
      if (events[control_index][79:72] == EventTestMode)
        test_mode = events[control_index][0];
      control_index++;
    end
    seek_control();
  endtask

  // Find the next reset, test_mode or end event
  task automatic seek_control();
    while (control_index < event_count && events[control_index][79:72] == EventStream)
      control_index++;
    next_control_edge = control_index < event_count ? entry_edge(events[control_index]) : -1;
  endtask

  function automatic bit reset_due();
    return core_edge == next_control_edge || core_edge == core_release_edge
        || core_edge == stream_release_edge;
  endfunction

  // Apply the reset and test_mode events of the current edge
  // With test_mode at 1 the core reset skips its synchronizer, so cycle 0 ends
  // at the first edge after the release instead of the third.
  task automatic apply_resets();
    if (core_edge == core_release_edge) begin
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_start = core_edge + (test_mode ? 1 : 3);
      quiet_until = core_start + ReportStartPeriod * PeriodCycles;
    end
    if (core_edge == stream_release_edge) stream_rst_n = 1'b1;

    while (control_index < event_count && entry_edge(events[control_index]) <= core_edge) begin
      case (events[control_index][79:72])
        EventCoreReset: begin
          core_rst_n = 1'b0;
          core_in_reset = 1'b1;
          core_release_edge = core_edge + int'(events[control_index][31:0]);
          quiet_until = 32'h7fffffff;
          frame_word = 0;
          headers_seen = 0;
          status_seen = 1'b0;
          expected_seen[0] = 1'b0;
          expected_seen[1] = 1'b0;
          expect_word = 0;
          progress($sformatf("core reset until edge %0d", core_release_edge));
        end
        EventStreamReset: begin
          stream_rst_n = 1'b0;
          stream_release_edge = core_edge + int'(events[control_index][31:0]);
          progress($sformatf("stream reset until edge %0d", stream_release_edge));
        end
        EventTestMode: begin
          test_mode = events[control_index][0];
          progress($sformatf("test_mode %0b", test_mode));
        end
        default: ;
      endcase
      control_index++;
    end
    seek_control();
  endtask

  // Drive the stream word sampled at the given edge
  task automatic drive_stream(int target);
    int set_index;
    while (stream_index < event_count && events[stream_index][79:72] != EventStream)
      stream_index++;
    if (stream_index < event_count && entry_edge(events[stream_index]) == target) begin
      stream_valid = 1'b1;
      stream_data = events[stream_index][31:0];
      stream_index++;

      // Count the sample sets that the core can take
      if (!stream_data[31] && !core_in_reset && core_start >= 0 && target > core_start) begin
        set_index = (target + 1 - core_start + PeriodCycles - 512) / PeriodCycles;
        if (sets_sent == 0 || set_index != last_set) begin
          if (sets_sent == 0) first_set_edge = target;
          sets_sent++;
          last_set = set_index;
          last_set_edge = target;
        end
      end
    end else begin
      stream_valid = 1'b0;
      stream_data = '0;
    end
  endtask

  // Check the six words of one user
  task automatic check_user(int user);
    logic signed [17:0] arrival;
    if (block[0][21:18] != 4'(user))
      check_failed($sformatf("user %0d word 0 carries user %0d", user, block[0][21:18]));
    if (!block[0][31]) begin
      if (block[0] != 32'(user) << 18 || block[1] != 0 || block[2] != 0 || block[3] != 0
          || block[4] != 0 || block[5] != 0)
        check_failed($sformatf("user %0d is not found but its block is not zero", user));
    end else begin
      arrival = block[0][17:0];
      if (block[0][30] == block[0][29])
        check_failed($sformatf("user %0d: near %0b with pass 2 %0b", user, block[0][29], block[0][30]));
      if (arrival < -128 || arrival > RangeLimit)
        check_failed($sformatf("user %0d: range %0d out of the searched delays", user, arrival));
      if (block[1][31:24] != 0) check_failed($sformatf("user %0d: M wider than 24 bits", user));
      if (block[5][31:16] != 0) check_failed($sformatf("user %0d: word 5 upper half not zero", user));
    end
  endtask

  // Compare one count of a report with the model's
  task automatic compare_count(string name, int got, int wanted);
    if (got != wanted)
      check_failed($sformatf("frame %0d: %s %0d, the model counts %0d", frame_number, name, got, wanted));
  endtask

  // Check the status words of a report
  // Each count covers the events after the previous report's cut of that
  // count, up to its own cut, and stops at 65,535. In a report that follows
  // another of the same core run, every period of the frame counts one set.
  task automatic check_status(logic [31:0] last_word);
    int sets;
    int periods;
    bit follows;

    follows = status_seen && status_header == headers_seen - 1;
    received = int'(status_word[31:16]);
    flagged = int'(status_word[15:0]);
    dropped = int'(last_word[31:16]);
    packets_dropped = int'(last_word[15:0]);
    sets = received + flagged + dropped;
    processed_total += received + flagged;

    // Name each count that differs from the model's
    if (expected_seen[0] && expected_seen[1]) begin
      compare_count("sets received", received, int'(expected_status[0][31:16]));
      compare_count("sets flagged", flagged, int'(expected_status[0][15:0]));
      compare_count("sets dropped", dropped, int'(expected_status[1][31:16]));
      compare_count("packets dropped", packets_dropped, int'(expected_status[1][15:0]));
    end else begin
      check_failed($sformatf("frame %0d: status words where the model expects none", frame_number));
    end
    expected_seen[0] = 1'b0;
    expected_seen[1] = 1'b0;

    // Expect one counted set for each period of the frame, or at most one
    // for each period since core reset in the first report
    if (follows) begin
      if (sets != FramePeriods)
        check_failed($sformatf("%0d sets counted in the frame after the previous report", sets));
    end else begin
      periods = (core_edge - core_start) / PeriodCycles + 1;
      if (sets > periods)
        check_failed($sformatf("%0d sets counted in %0d periods since reset", sets, periods));
    end
    status_seen = 1'b1;
    status_header = headers_seen;
    progress($sformatf("frame %0d status received %0d flagged %0d dropped %0d packets dropped %0d",
                       frame_number, received, flagged, dropped, packets_dropped));
  endtask

  // Check one report word against the frame layout
  task automatic check_frame_word();
    int gap;
    int cycle;
    int user;

    if (frame_word == 0) begin
      cycle = core_edge - core_start;
      if (report_data[15:8] != 8'(Users) || report_data[7:0] != 8'(UserWords))
        check_failed($sformatf("header %08h gives %0d users of %0d words",
                               report_data, report_data[15:8], report_data[7:0]));
      if (cycle % PeriodCycles != HeaderCycle)
        check_failed($sformatf("header in cycle %0d", cycle % PeriodCycles));
      if (headers_seen == 0 && report_data[31:16] != 0)
        check_failed($sformatf("first frame after reset is %0d", report_data[31:16]));
      if (headers_seen > 0 && report_data[31:16] != 16'(frame_number + 1))
        check_failed($sformatf("frame %0d follows frame %0d", report_data[31:16], frame_number));
      if (headers_seen > 0 && core_edge - header_edge != FramePeriods * PeriodCycles)
        check_failed($sformatf("header %0d edges after the previous one", core_edge - header_edge));
      frame_number = int'(report_data[31:16]);
      header_edge = core_edge;
      headers_seen++;
      progress($sformatf("frame %0d header %08h", frame_number, report_data));
    end else begin
      if (frame_word == 1) gap = 10;
      else if (frame_word == Users * UserWords + 1) gap = 5;
      else if ((frame_word - 1) % UserWords == 0) gap = PeriodCycles - UserWords + 1;
      else gap = 1;
      if (core_edge - word_edge != gap)
        check_failed($sformatf("%s %0d edges after the previous word, not %0d",
                               word_name(frame_word), core_edge - word_edge, gap));
    end
    word_edge = core_edge;

    if (frame_word >= 1 && frame_word <= Users * UserWords) begin
      user = (frame_word - 1) / UserWords;
      block[(frame_word - 1) % UserWords] = report_data;
      if ((frame_word - 1) % UserWords == UserWords - 1) check_user(user);
    end
    if (frame_word == FrameWords - 2) status_word = report_data;
    if (frame_word == FrameWords - 1) check_status(report_data);

    if (report_last != (frame_word == FrameWords - 1))
      check_failed($sformatf("report_last %0b on %s", report_last, word_name(frame_word)));
    frame_word = (report_last || frame_word == FrameWords - 1) ? 0 : frame_word + 1;
  endtask

  // Compare the outputs sampled at the current edge
  task automatic check_report();
    logic [7:0] kind;
    logic [31:0] word;

    if (report_last && !report_valid) check_failed("report_last without report_valid");

    if (core_edge == next_expect_edge) begin
      kind = expects[expect_index][79:72];
      word = expects[expect_index][31:0];
      if (!report_valid)
        mismatch($sformatf("%s expected %08h last %0b, report_valid 0",
                           word_name(expect_word), word, kind == ExpectLast));
      else if (report_data != word || report_last != (kind == ExpectLast))
        mismatch($sformatf("%s expected %08h last %0b, got %08h last %0b",
                           word_name(expect_word), word, kind == ExpectLast, report_data, report_last));
      if (expect_word >= FrameWords - 2 && expect_word < FrameWords) begin
        expected_status[expect_word - (FrameWords - 2)] = word;
        expected_seen[expect_word - (FrameWords - 2)] = 1'b1;
      end
      expect_word = (kind == ExpectLast) ? 0 : expect_word + 1;
      expect_index++;
      next_expect_edge = expect_index < expect_count ? entry_edge(expects[expect_index]) : -1;
    end else if (report_valid) begin
      mismatch($sformatf("unexpected word %08h last %0b", report_data, report_last));
    end

    if (report_valid) begin
      if (core_edge <= quiet_until)
        check_failed($sformatf("report word %08h before frame 0 can be reported", report_data));
      check_frame_word();
    end
  endtask

  // Print the sample set figure and compare sets sent with sets processed
  // The sets processed are the received and flagged counts of every report.
  task automatic finish_workload();
    int processed;
    if (!status_seen) begin
      check_failed("no status words for the sample set count");
      return;
    end
    processed = processed_total;
    $display("sample sets sent %0d, processed %0d", sets_sent, processed);
    if (processed > 1)
      $display("FIGURE cycles_per_sample_set %0d",
               (last_set_edge - first_set_edge + (processed - 1) / 2) / (processed - 1));
    if (sets_sent != processed) check_failed("sets sent and sets processed differ");
  endtask

  initial begin
    real quarter;

    // Read the run settings and vectors
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.680;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test given");
      stop_run(1'b0);
    end
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/";
    load_table({case_folder, test_name, "/events.hex"}, 1'b1, event_count);
    load_table({case_folder, test_name, "/expect.hex"}, 1'b0, expect_count);
    if (event_count == 0 || expect_count == 0) stop_run(1'b0);
    check_vectors();
    if (vector_errors != 0) stop_run(1'b0);
    $display("test %s from %s: %0d events, %0d expected words, end at edge %0d, core period %0.3f ns",
             test_name, case_folder, event_count, expect_count, end_edge, period_ns);

    // Arm the watchdog
    fork
      begin
        #((end_edge + WatchdogMargin) * period_ns);
        $display("watchdog: run did not end by edge %0d", end_edge + WatchdogMargin);
        stop_run(1'b0);
      end
    join_none

    // Pull both resets low before the first edge
    // They start high so that asynchronous resets see a falling edge, even
    // from a random start in a gate-level run.
    quarter = period_ns / 4.0;
    start_resets();
    core_in_reset = 1'b1;
    next_expect_edge = entry_edge(expects[0]);
    #(quarter / 2.0);
    core_rst_n = 1'b0;
    stream_rst_n = 1'b0;
    #(quarter / 2.0);
    drive_stream(3);
    #(quarter);

    // Run edge by edge
    // The outputs are checked just before each rising edge, which is the
    // value a flip-flop outside the block takes at that edge. The loop wakes
    // up only at the two core edges and at resets, because every time step
    // costs a full evaluation of the design's clock gates.
    for (core_edge = 1; core_edge <= end_edge; core_edge++) begin
      check_report();
      core_clk = 1'b1;
      if (core_edge % 3 == 0) stream_clk = 1'b1;

      // Apply resets a quarter period after the edge
      if (reset_due()) begin
        #(quarter);
        apply_resets();
        #(quarter);
      end else begin
        #(quarter * 2.0);
      end
      core_clk = 1'b0;
      if (core_edge % 3 == 1) stream_clk = 1'b0;

      // Change the stream with the falling core edge after its edge
      if (core_edge % 3 == 0) drive_stream(core_edge + 3);
      #(quarter * 2.0);
    end
    core_edge = end_edge;

    // Check the end of the run
    if (expect_index < expect_count)
      check_failed($sformatf("%0d expected words not seen, the first at edge %0d",
                             expect_count - expect_index, entry_edge(expects[expect_index])));
    if (test_name == "workload") finish_workload();
    $display("edge %0d: end of %s, %0d of %0d expected words checked, %0d mismatches, %0d failed checks",
             end_edge, test_name, expect_index, expect_count, mismatch_count, check_count);
    stop_run(mismatch_count == 0 && check_count == 0);
  end

endmodule
