// Unknown control outputs after reset

module laurel_hrx_xprop_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        report_valid,
  input logic        report_last,
  input logic [31:0] report_data,
  input logic [3:0]  rb_valid,
  input logic [3:0]  pk_rvalid
);

  localparam int SettleEdges = 4;
  localparam int PrintLimit = 10;
  localparam int ProgressEdges = 100000;

  int  edges_since_release = -1;
  int  checked_edges;
  int  unknown_count;
  int  valid_words;
  bit  reset_seen;

  task automatic unknown(string name, logic [31:0] value);
    unknown_count++;
    if (unknown_count <= PrintLimit)
      $display("xprop: edge %0d after release: %s is %h", edges_since_release, name, value);
  endtask

  // Count edges from the first release of the core reset
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) reset_seen = 1'b1;
    if (edges_since_release < 0 && reset_seen && core_rst_n === 1'b1) edges_since_release = 0;
    else if (edges_since_release >= 0) edges_since_release++;
    if (edges_since_release > 0 && edges_since_release % ProgressEdges == 0)
      $display("xprop: %0d edges after release, %0d unknown", edges_since_release, unknown_count);
  end

  // Check on the falling edge, half a period after the outputs change
  always @(negedge core_clk) begin
    if (edges_since_release >= SettleEdges) begin
      checked_edges++;
      if ($isunknown(report_valid)) unknown("report_valid", 32'(report_valid));
      if ($isunknown(report_last)) unknown("report_last", 32'(report_last));
      if (report_valid === 1'b1) begin
        valid_words++;
        if ($isunknown(report_data)) unknown("report_data", report_data);
      end
      for (int index = 0; index < 4; index++) begin
        if ($isunknown(rb_valid[index])) unknown($sformatf("u_corr%0d.rb_valid", index), 32'(rb_valid[index]));
        if ($isunknown(pk_rvalid[index])) unknown($sformatf("u_corr%0d.pk_rvalid", index), 32'(pk_rvalid[index]));
      end
    end
  end

  final begin
    $display("xprop: %0d edges checked, %0d report words, %0d unknown values",
             checked_edges, valid_words, unknown_count);
    if (checked_edges == 0) $error("xprop: FAIL, the core reset was never released");
    else if (unknown_count > 0) $error("xprop: FAIL, %0d unknown values after reset", unknown_count);
    else $display("xprop: PASS");
  end

endmodule

bind laurel_hrx laurel_hrx_xprop_monitor xprop_monitor (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .report_valid (report_valid),
  .report_last  (report_last),
  .report_data  (report_data),
  .rb_valid     ({u_corr3.rb_valid, u_corr2.rb_valid, u_corr1.rb_valid, u_corr0.rb_valid}),
  .pk_rvalid    ({u_corr3.pk_rvalid, u_corr2.pk_rvalid, u_corr1.pk_rvalid, u_corr0.pk_rvalid})
);
