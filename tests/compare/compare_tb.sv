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

  `include "playback.svh"

  localparam int PrintLimit = 10;
  localparam int Memories = 12;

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

    // Compare the reference memory of each partition
    // The peak memory is left out, because release 1.5 moved its slots and
    // solve writes to other cycles of the period. The respin comparison and
    // the peak memory's assertions judge that map.
    `MEMORY(8, u_corr0.u_reference.u_ram, `REFERENCE_SKIP(0, u_corr0))
    `MEMORY(9, u_corr1.u_reference.u_ram, `REFERENCE_SKIP(1, u_corr1))
    `MEMORY(10, u_corr2.u_reference.u_ram, `REFERENCE_SKIP(2, u_corr2))
    `MEMORY(11, u_corr3.u_reference.u_ram, `REFERENCE_SKIP(3, u_corr3))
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

  // Compare at one edge and stop at the first difference
  task automatic check_edge();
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
  endtask

  initial begin
    read_settings();

    // Count the compared signals once
    counting = 1'b1;
    compare_all();
    counting = 1'b0;
    report_digest = '0;
    $display("compare %s: %0d events from %s, end at edge %0d, %0d signals",
             run_name, event_count, events_path, end_edge, signal_count);

    play_events();
    stop_run(1'b1, $sformatf("%s: %0d edges, %0d signals, %0d checks, %0d reference reads skipped, %0d report words, digest %08h",
                             run_name, end_edge, signal_count, checks, skipped_reads, report_words, report_digest));
  end

endmodule
