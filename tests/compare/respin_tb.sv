// Respin comparison testbench

`timescale 1ns / 1ps

module respin_tb;

  `include "playback.svh"

  localparam int PrintLimit = 10;

  // Comparison state
  longint      checks;
  int          differences;
  longint      masked [];
  int          report_words;
  logic [31:0] report_digest;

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

  `include "port_checks.svh"

  // Report one sampled port that differs
  task automatic difference(int group, string copy, string port, int bc_cycle,
                            logic [63:0] current_value, logic [63:0] base_value);
    string place;

    differences++;
    if (differences > PrintLimit) return;
    place = $sformatf("period %0d cycle %0d", base.period, base.cycle);
    if (bc_cycle >= 0) place = $sformatf("%s, bc_cycle %0d", place, bc_cycle);
    $display("DIFFERENCE %s edge %0d (%s): group %s %s %s current %0h base %0h",
             run_name, core_edge, place, group_name(group), copy, port, current_value, base_value);
  endtask

  // Sum the masked differences and list them by group
  function automatic string masked_text(output longint total);
    string text = "";

    total = 0;
    for (int group = 0; group < Groups; group++) begin
      total += masked[group];
      if (masked[group] != 0) text = $sformatf("%s %s %0d", text, group_name(group), masked[group]);
    end
    return text;
  endfunction

  // Compare at one edge and stop at the first difference
  task automatic check_edge();
    compare_ports();
    if (differences != 0)
      stop_run(1'b0, $sformatf("%s: first difference at edge %0d, %0d ports differ, %0d checks",
                               run_name, core_edge, differences, checks));
    if (current_report_valid) begin
      report_words++;
      report_digest = {report_digest[30:0], report_digest[31]} ^ current_report_data;
    end
    if (core_edge % ProgressStep == 0)
      $display("compare %s: edge %0d of %0d, %0d checks, no difference in a sampled cycle",
               run_name, core_edge, end_edge, checks);
  endtask

  initial begin
    longint total;
    string by_group;

    read_settings();
    masked = new[Groups];
    report_digest = '0;
    $display("compare %s: %0d events from %s, end at edge %0d, %0d groups, %0d ports",
             run_name, event_count, events_path, end_edge, Groups, Ports);

    play_events();

    // Give the masked differences before the verdict
    by_group = masked_text(total);
    if (total != 0) $display("compare %s: masked differences by group:%s", run_name, by_group);
    stop_run(1'b1, $sformatf("%s: %0d edges, %0d groups, %0d ports, %0d checks, %0d masked differences, %0d report words, digest %08h",
                             run_name, end_edge, Groups, Ports, checks, total, report_words, report_digest));
  end

endmodule
