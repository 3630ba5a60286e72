// Gating comparison testbench

`timescale 1ns / 1ps

// Compare one signal of both designs while a condition holds
`define COMPARE_WHEN(condition, label, signal) \
  if (counting) signal_count++; \
  else if (condition) begin \
    checks++; \
    if (current.signal !== base.signal) difference(label, 64'(current.signal), 64'(base.signal)); \
  end

`define COMPARE(label, signal) `COMPARE_WHEN(1'b1, label, signal)

// Compare every port of one partition
`define PARTITION(instance) \
  `COMPARE(`"instance.core_rst_n`", instance.core_rst_n) \
  `COMPARE(`"instance.scan_en`", instance.scan_en) \
  `COMPARE(`"instance.test_mode`", instance.test_mode) \
  `COMPARE(`"instance.scan_in`", instance.scan_in) \
  `COMPARE(`"instance.scan_out`", instance.scan_out) \
  `COMPARE(`"instance.bc_sample`", instance.bc_sample) \
  `COMPARE(`"instance.bc_cycle`", instance.bc_cycle) \
  `COMPARE(`"instance.bc_period`", instance.bc_period) \
  `COMPARE(`"instance.bc_pass1_on`", instance.bc_pass1_on) \
  `COMPARE(`"instance.bc_pass2_on`", instance.bc_pass2_on) \
  `COMPARE(`"instance.cfg_valid`", instance.cfg_valid) \
  `COMPARE(`"instance.cfg_addr`", instance.cfg_addr) \
  `COMPARE(`"instance.cfg_data`", instance.cfg_data) \
  `COMPARE(`"instance.cfg_ref_valid`", instance.cfg_ref_valid) \
  `COMPARE(`"instance.cfg_ref_lane`", instance.cfg_ref_lane) \
  `COMPARE(`"instance.cfg_ref_addr`", instance.cfg_ref_addr) \
  `COMPARE(`"instance.cfg_ref_data`", instance.cfg_ref_data) \
  `COMPARE(`"instance.rb_valid`", instance.rb_valid) \
  `COMPARE(`"instance.rb_element`", instance.rb_element) \
  `COMPARE(`"instance.rb_i`", instance.rb_i) \
  `COMPARE(`"instance.rb_q`", instance.rb_q) \
  `COMPARE(`"instance.pk_req`", instance.pk_req) \
  `COMPARE(`"instance.pk_lane`", instance.pk_lane) \
  `COMPARE(`"instance.pk_sel`", instance.pk_sel) \
  `COMPARE(`"instance.pk_rvalid`", instance.pk_rvalid) \
  `COMPARE(`"instance.pk_rdata`", instance.pk_rdata)

// Compare the pins of one memory wrapper
// Enable and write are compared in every cycle, the address while either
// design accesses the memory, and the read data in the cycle after a read by
// both. The data and mask inputs are compared only in writes, because a read
// ignores them and the peak memory's mask follows a held flag between
// writes. A skip, when given, excuses a missing read of the current design.
`define MEMORY(index, path, skip) \
  `COMPARE_WHEN(!(skip), `"path.enable`", path.enable) \
  `COMPARE(`"path.write`", path.write) \
  `COMPARE_WHEN(`ACCESS(path, skip), `"path.address`", path.address) \
  `COMPARE_WHEN(`WRITE(path), `"path.write_data`", path.write_data) \
  `COMPARE_WHEN(`WRITE(path), `"path.write_mask`", path.write_mask) \
  `COMPARE_WHEN(read_before[index], `"path.read_data`", path.read_data) \
  if (!counting) read_now[index] = current.path.enable && !current.path.write \
      && base.path.enable && !base.path.write;

`define ACCESS(path, skip) ((current.path.enable || base.path.enable) && !(skip))
`define WRITE(path) (current.path.enable && current.path.write || base.path.enable && base.path.write)

// Allow a reference read of the base that serves a pass that is off
// The base read the reference memory for every tap of both passes. The
// current design leaves out the reads of a pass that is off, whose chips no
// lane loads. The read at the pins was requested one edge earlier, from a
// pass read decoded two edges earlier at lane cycle + 4.
`define REFERENCE_SKIP(partition, instance) \
  (base.instance.u_reference.u_ram.enable && !base.instance.u_reference.u_ram.write \
   && !current.instance.u_reference.u_ram.enable \
   && !history_request[1][partition] && history_cycle[2][partition] < 10'd508 \
   && !(history_cycle[2][partition] + 10'd4 >= 10'd256 ? history_pass2[2][partition] \
                                                      : history_pass1[2][partition]))

module compare_tb;

  localparam int EntryLimit = 131072;
  localparam int ProgressStep = 100000;
  localparam int PrintLimit = 10;
  localparam int Memories = 16;

  // Event types
  localparam logic [7:0] EventStream = 8'h01;
  localparam logic [7:0] EventCoreReset = 8'h02;
  localparam logic [7:0] EventStreamReset = 8'h03;
  localparam logic [7:0] EventEnd = 8'h04;
  localparam logic [7:0] EventTestMode = 8'h05;
  localparam logic [79:0] Unused = '1;

  // Shared stimulus
  logic        core_clk = 1'b0;
  logic        stream_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        stream_rst_n = 1'b1;
  logic        stream_valid = 1'b0;
  logic [31:0] stream_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;

  // Outputs of each design
  logic        current_report_valid;
  logic        current_report_last;
  logic [31:0] current_report_data;
  logic [9:0]  current_scan_out;
  logic        base_report_valid;
  logic        base_report_last;
  logic [31:0] base_report_data;
  logic [9:0]  base_scan_out;

  laurel_hrx current (
    .core_clk     (core_clk),
    .stream_clk   (stream_clk),
    .core_rst_n   (core_rst_n),
    .stream_rst_n (stream_rst_n),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .report_valid (current_report_valid),
    .report_last  (current_report_last),
    .report_data  (current_report_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (current_scan_out)
  );

  base_laurel_hrx base (
    .core_clk     (core_clk),
    .stream_clk   (stream_clk),
    .core_rst_n   (core_rst_n),
    .stream_rst_n (stream_rst_n),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .report_valid (base_report_valid),
    .report_last  (base_report_last),
    .report_data  (base_report_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (base_scan_out)
  );

  // Events
  logic [79:0] events [EntryLimit];
  int          event_count;
  int          end_edge;
  string       events_path;
  string       run_name;
  real         period_ns;

  // Playback
  int core_edge;
  int stream_index;
  int control_index;
  int next_control_edge;
  int core_release_edge;
  int stream_release_edge;

  // Comparison state
  bit          counting;
  int          signal_count;
  longint      checks;
  int          differences;
  int          skipped_reads;
  int          report_words;
  logic [31:0] report_digest;
  bit          read_before [Memories];
  bit          read_now [Memories];
  logic [3:0][9:0] history_cycle [3];
  logic [3:0]      history_pass1 [3];
  logic [3:0]      history_pass2 [3];
  logic [3:0]      history_request [3];

  function automatic int entry_edge(logic [79:0] entry);
    return int'(entry[71:40]);
  endfunction

  task automatic stop_run(bit passed, string text);
    if (passed) $display("COMPARE PASS %s", text);
    else $display("COMPARE FAIL %s", text);
    $finish;
    #(period_ns);
  endtask

  // Report one signal that differs
  task automatic difference(string label, logic [63:0] current_value, logic [63:0] base_value);
    differences++;
    if (differences <= PrintLimit)
      $display("DIFFERENCE %s edge %0d: %s current %0h base %0h",
               run_name, core_edge, label, current_value, base_value);
  endtask

  // Compare everything that the rule covers at this edge
  task automatic compare_all();
    // Compare the top outputs
    `COMPARE("report_valid", report_valid)
    `COMPARE("report_last", report_last)
    `COMPARE("report_data", report_data)
    `COMPARE("scan_out", scan_out)

    // Compare the partition ports
    `PARTITION(u_corr0)
    `PARTITION(u_corr1)
    `PARTITION(u_corr2)
    `PARTITION(u_corr3)

    // Compare the buffer memories
    `MEMORY(0, g_element[0].u_slice.u_ram, 1'b0)
    `MEMORY(1, g_element[1].u_slice.u_ram, 1'b0)
    `MEMORY(2, g_element[2].u_slice.u_ram, 1'b0)
    `MEMORY(3, g_element[3].u_slice.u_ram, 1'b0)
    `MEMORY(4, g_element[4].u_slice.u_ram, 1'b0)
    `MEMORY(5, g_element[5].u_slice.u_ram, 1'b0)
    `MEMORY(6, g_element[6].u_slice.u_ram, 1'b0)
    `MEMORY(7, g_element[7].u_slice.u_ram, 1'b0)

    // Compare the memories of each partition
    `MEMORY(8, u_corr0.u_reference.u_ram, `REFERENCE_SKIP(0, u_corr0))
    `MEMORY(9, u_corr1.u_reference.u_ram, `REFERENCE_SKIP(1, u_corr1))
    `MEMORY(10, u_corr2.u_reference.u_ram, `REFERENCE_SKIP(2, u_corr2))
    `MEMORY(11, u_corr3.u_reference.u_ram, `REFERENCE_SKIP(3, u_corr3))
    `MEMORY(12, u_corr0.u_peak.u_ram, 1'b0)
    `MEMORY(13, u_corr1.u_peak.u_ram, 1'b0)
    `MEMORY(14, u_corr2.u_peak.u_ram, 1'b0)
    `MEMORY(15, u_corr3.u_peak.u_ram, 1'b0)
  endtask

  // Count the excused reads and shift the base's read history
  task automatic advance_history();
    if (`REFERENCE_SKIP(0, u_corr0)) skipped_reads++;
    if (`REFERENCE_SKIP(1, u_corr1)) skipped_reads++;
    if (`REFERENCE_SKIP(2, u_corr2)) skipped_reads++;
    if (`REFERENCE_SKIP(3, u_corr3)) skipped_reads++;
    read_before = read_now;
    history_cycle[2] = history_cycle[1];
    history_pass1[2] = history_pass1[1];
    history_pass2[2] = history_pass2[1];
    history_request[2] = history_request[1];
    history_cycle[1] = {base.u_corr3.u_schedule.cycle, base.u_corr2.u_schedule.cycle,
                        base.u_corr1.u_schedule.cycle, base.u_corr0.u_schedule.cycle};
    history_pass1[1] = {base.u_corr3.u_schedule.pass1_on, base.u_corr2.u_schedule.pass1_on,
                        base.u_corr1.u_schedule.pass1_on, base.u_corr0.u_schedule.pass1_on};
    history_pass2[1] = {base.u_corr3.u_schedule.pass2_on, base.u_corr2.u_schedule.pass2_on,
                        base.u_corr1.u_schedule.pass2_on, base.u_corr0.u_schedule.pass2_on};
    history_request[1] = {base.u_corr3.chip_request || base.u_corr3.reference_valid,
                          base.u_corr2.chip_request || base.u_corr2.reference_valid,
                          base.u_corr1.chip_request || base.u_corr1.reference_valid,
                          base.u_corr0.chip_request || base.u_corr0.reference_valid};
  endtask

  // Load and check the events
  task automatic load_events();
    int previous_edge;
    int previous_stream_edge;
    logic [7:0] kind;

    foreach (events[i]) events[i] = Unused;
    $readmemh(events_path, events);
    event_count = 0;
    while (event_count < EntryLimit && events[event_count] !== Unused) event_count++;
    if (event_count == 0) stop_run(1'b0, $sformatf("%s: no events in %s", run_name, events_path));

    end_edge = -1;
    previous_edge = 0;
    previous_stream_edge = 0;
    for (int i = 0; i < event_count; i++) begin
      kind = events[i][79:72];
      if (entry_edge(events[i]) < previous_edge)
        stop_run(1'b0, $sformatf("%s: event %0d is out of edge order", run_name, i));
      previous_edge = entry_edge(events[i]);
      case (kind)
        EventStream: begin
          if (previous_edge % 3 != 0 || previous_edge <= previous_stream_edge)
            stop_run(1'b0, $sformatf("%s: stream word %0d is not on a free stream edge", run_name, i));
          previous_stream_edge = previous_edge;
        end
        EventCoreReset, EventStreamReset, EventTestMode: ;
        EventEnd: end_edge = previous_edge;
        default: stop_run(1'b0, $sformatf("%s: event %0d has unknown type %02h", run_name, i, kind));
      endcase
    end
    if (end_edge < 0) stop_run(1'b0, $sformatf("%s: no end event", run_name));
  endtask

  // Find the next reset, test_mode or end event
  task automatic seek_control();
    while (control_index < event_count && events[control_index][79:72] == EventStream)
      control_index++;
    next_control_edge = control_index < event_count ? entry_edge(events[control_index]) : -1;
  endtask

  // Apply the resets of the events at the start
  task automatic start_resets();
    core_release_edge = -1;
    stream_release_edge = -1;
    control_index = 0;
    while (control_index < event_count && entry_edge(events[control_index]) == 0) begin
      case (events[control_index][79:72])
        EventCoreReset: core_release_edge = int'(events[control_index][31:0]);
        EventStreamReset: stream_release_edge = int'(events[control_index][31:0]);
        EventTestMode: test_mode = events[control_index][0];
        default: ;
      endcase
      control_index++;
    end
    seek_control();
  endtask

  // Apply the reset and test_mode events of this edge
  task automatic apply_resets();
    if (core_edge == core_release_edge) core_rst_n = 1'b1;
    if (core_edge == stream_release_edge) stream_rst_n = 1'b1;
    while (control_index < event_count && entry_edge(events[control_index]) <= core_edge) begin
      case (events[control_index][79:72])
        EventCoreReset: begin
          core_rst_n = 1'b0;
          core_release_edge = core_edge + int'(events[control_index][31:0]);
        end
        EventStreamReset: begin
          stream_rst_n = 1'b0;
          stream_release_edge = core_edge + int'(events[control_index][31:0]);
        end
        EventTestMode: test_mode = events[control_index][0];
        default: ;
      endcase
      control_index++;
    end
    seek_control();
  endtask

  // Drive the stream word sampled at the given edge
  task automatic drive_stream(int target);
    while (stream_index < event_count && events[stream_index][79:72] != EventStream)
      stream_index++;
    if (stream_index < event_count && entry_edge(events[stream_index]) == target) begin
      stream_valid = 1'b1;
      stream_data = events[stream_index][31:0];
      stream_index++;
    end else begin
      stream_valid = 1'b0;
      stream_data = '0;
    end
  endtask

  initial begin
    real quarter;

    // Read the run settings and events
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.680;
    if (!$value$plusargs("events=%s", events_path)) stop_run(1'b0, "no +events given");
    if (!$value$plusargs("name=%s", run_name)) run_name = events_path;
    load_events();

    // Count the compared signals once
    counting = 1'b1;
    compare_all();
    counting = 1'b0;
    report_digest = '0;
    $display("compare %s: %0d events from %s, end at edge %0d, %0d signals",
             run_name, event_count, events_path, end_edge, signal_count);

    // Pull both resets low before the first edge
    quarter = period_ns / 4.0;
    start_resets();
    #(quarter / 2.0);
    core_rst_n = 1'b0;
    stream_rst_n = 1'b0;
    #(quarter / 2.0);
    drive_stream(3);
    #(quarter);

    // Compare just before each rising edge, then clock both designs
    for (core_edge = 1; core_edge <= end_edge; core_edge++) begin
      compare_all();
      if (differences != 0)
        stop_run(1'b0, $sformatf("%s: first difference at edge %0d, %0d signals differ, %0d checks",
                                 run_name, core_edge, differences, checks));
      advance_history();
      if (current_report_valid) begin
        report_words++;
        report_digest = {report_digest[30:0], report_digest[31]} ^ current_report_data;
      end
      if (core_edge % ProgressStep == 0)
        $display("compare %s: edge %0d of %0d, %0d checks, no difference",
                 run_name, core_edge, end_edge, checks);

      core_clk = 1'b1;
      if (core_edge % 3 == 0) stream_clk = 1'b1;
      if (core_edge == next_control_edge || core_edge == core_release_edge
          || core_edge == stream_release_edge) begin
        #(quarter);
        apply_resets();
        #(quarter);
      end else begin
        #(quarter * 2.0);
      end
      core_clk = 1'b0;
      if (core_edge % 3 == 1) stream_clk = 1'b0;
      if (core_edge % 3 == 0) drive_stream(core_edge + 3);
      #(quarter * 2.0);
    end

    stop_run(1'b1, $sformatf("%s: %0d edges, %0d signals, %0d checks, %0d reference reads skipped, %0d report words, digest %08h",
                             run_name, end_edge, signal_count, checks, skipped_reads, report_words, report_digest));
  end

endmodule
