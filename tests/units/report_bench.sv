// Report output reset bench

`timescale 1ns / 1ps

module report_bench;

  localparam realtime Period = 8.680;
  localparam int Users = 12;
  localparam int PeriodCycles = 600;
  localparam int ResetEdges = 12;
  localparam int PrintLimit = 20;

  localparam int Words = 3;
  localparam int Offsets = 7;
  localparam string WordNames[Words] = '{"header", "user 1 word 1", "status 1"};
  localparam int WordPeriods[Words] = '{16, 17, 27};
  localparam int WordCycles[Words] = '{569, 580, 590};
  localparam logic [31:0] WordData[Words] = '{32'h0006_0c06, 32'h00ff_ffff, 32'hffff_ffff};
  localparam bit WordLast[Words] = '{1'b0, 1'b0, 1'b1};
  localparam realtime OffsetNs[Offsets] = '{0.2, 0.5, 1.0, 2.0, 4.0, 6.0, 8.48};

  // Clock and reset
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reset_n;

  always #(Period / 2.0) core_clk = !core_clk;

  laurel_reset_sync u_core_reset (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (1'b0),
    .sync_reset_n (reset_n)
  );

  // Period and cycle counts as the schedule keeps them
  logic [9:0] cycle;
  logic [8:0] period;
  logic       readout_on;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle <= '0;
      period <= '0;
    end else if (cycle == 10'(PeriodCycles - 1)) begin
      cycle <= '0;
      period <= period + 9'd1;
    end else begin
      cycle <= cycle + 10'd1;
    end
  end

  assign readout_on = period >= 9'd16 && period < 9'(16 + Users);

  // Design under test, with every field of every word set
  logic        report_valid;
  logic        report_last;
  logic [31:0] report_data;
  logic        status0_cut;
  logic        status1_cut;

  laurel_hrx_report #(
    .USERS (Users)
  ) dut (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .cycle           (cycle),
    .period          (period),
    .readout_on      (readout_on),
    .frame           (16'd7),
    .received        (16'hffff),
    .flagged         (16'hffff),
    .dropped         (16'hffff),
    .packets_dropped (16'hffff),
    .found           (1'b1),
    .status_flags    ('1),
    .range_value     ('1),
    .magnitude       ('1),
    .phases          ('1),
    .report_valid    (report_valid),
    .report_last     (report_last),
    .report_data     (report_data),
    .status0_cut     (status0_cut),
    .status1_cut     (status1_cut)
  );

  // Watch the outputs between edges
  realtime edge_time = 0.0;
  bit      armed = 1'b0;
  int      faults = 0;
  int      data_changes = 0;
  int      last_changes = 0;
  int      valid_changes = 0;
  int      split_words = 0;
  string   trial_name = "start";

  task automatic fault(string text);
    faults++;
    if (faults <= PrintLimit) $display("FAULT %s: %s", trial_name, text);
  endtask

  always @(posedge core_clk) edge_time = $realtime;

  always @(report_data) begin
    if (armed && $realtime != edge_time) begin
      data_changes++;
      fault($sformatf("report_data changed to %08h %0.3f ns after a core_clk edge",
                      report_data, $realtime - edge_time));
    end
  end

  // report_last may fall between edges only once report_valid is low
  always @(report_last) begin
    if (armed && $realtime != edge_time && (report_last || report_valid)) begin
      last_changes++;
      fault($sformatf("report_last changed to %0b %0.3f ns after a core_clk edge, report_valid %0b",
                      report_last, $realtime - edge_time, report_valid));
    end
  end

  always @(report_valid) begin
    if (armed && $realtime != edge_time && (report_valid || core_rst_n)) begin
      valid_changes++;
      fault($sformatf("report_valid changed to %0b %0.3f ns after a core_clk edge without a reset",
                      report_valid, $realtime - edge_time));
    end
  end

  // Wait for the edge that launches a word
  task automatic wait_launch(int word);
    do @(posedge core_clk);
    while (!(readout_on && int'(period) == WordPeriods[word] && int'(cycle) == WordCycles[word]));
  endtask

  // Drop the core reset the given time before the edge after a launch
  task automatic trial(int word, realtime offset);
    int earlier = faults;
    wait_launch(word);
    #(0.01);
    if (report_valid !== 1'b1 || report_data !== WordData[word] || report_last !== WordLast[word])
      fault($sformatf("launched %08h valid %0b last %0b, due %08h valid 1 last %0b",
                      report_data, report_valid, report_last, WordData[word], WordLast[word]));
    #(Period - offset - 0.01);
    core_rst_n = 1'b0;

    // Capture as the host does, just before the next edge
    #(offset - 0.001);
    if (report_valid !== 1'b0) begin
      split_words++;
      fault("report_valid still high at the edge after the reset");
    end
    if (report_last && !report_valid) begin
      split_words++;
      fault("report_last high without report_valid at the edge after the reset");
    end

    // Hold the reset with the clock running, then release it
    repeat (ResetEdges) @(posedge core_clk);
    #(Period / 4.0);
    core_rst_n = 1'b1;
    $display("report bench: %s: %0d faults", trial_name, faults - earlier);
  endtask

  initial begin
    int failed = 0;

    // Stop a run that hangs
    fork
      begin
        #(2_000_000.0 * Period);
        $display("watchdog: the bench did not end");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Reset with the clock running
    #(Period / 8.0);
    core_rst_n = 1'b0;
    repeat (ResetEdges) @(posedge core_clk);
    #(Period / 4.0);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    armed = 1'b1;

    // Every word and offset
    for (int word = 0; word < Words; word++) begin
      for (int offset_index = 0; offset_index < Offsets; offset_index++) begin
        int earlier = faults;
        trial_name = $sformatf("%s, core reset %0.2f ns before the next edge",
                               WordNames[word], OffsetNs[offset_index]);
        trial(word, OffsetNs[offset_index]);
        if (faults > earlier) failed++;
      end
    end

    $display("report bench: %0d trials, %0d failed; report_data changed between edges %0d times, report_last %0d, report_valid %0d, %0d split words",
             Words * Offsets, failed, data_changes, last_changes, valid_changes, split_words);
    if (faults == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
