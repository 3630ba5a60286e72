// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 10;
`else
  localparam int Chains = 2;
`endif
  localparam real PeriodNs = 40.0;
  localparam int WalkBits = 64;
  localparam int ToggleBits = 64;
  localparam int RandomBits = 256;
  localparam int PatternBits = WalkBits + ToggleBits + RandomBits;
  localparam int PrintLimit = 10;
  localparam int LeadZeros = 8;

  logic              clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Hold the design in shift with the resets released
`ifdef SCAN_TOP
  wire        report_valid;
  wire        report_last;
  wire [31:0] report_data;

  laurel_hrx dut (
    .core_clk     (clock),
    .stream_clk   (clock),
    .core_rst_n   (1'b1),
    .stream_rst_n (1'b1),
    .stream_valid (1'b0),
    .stream_data  (32'd0),
    .report_valid (report_valid),
    .report_last  (report_last),
    .report_data  (report_data),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire        pk_rvalid;
  wire        rb_valid;
  wire [31:0] pk_rdata;
  wire [2:0]  rb_element;
  wire [15:0] rb_i;
  wire [15:0] rb_q;

  laurel_corr dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bc_pass1_on   (1'b0),
    .bc_pass2_on   (1'b0),
    .bc_cycle      (10'd0),
    .bc_period     (9'd0),
    .bc_sample     (24'd0),
    .cfg_valid     (1'b0),
    .cfg_addr      (6'd0),
    .cfg_data      (24'd0),
    .cfg_ref_valid (1'b0),
    .cfg_ref_addr  (8'd0),
    .cfg_ref_data  (8'd0),
    .cfg_ref_lane  (2'd0),
    .pk_req        (1'b0),
    .pk_lane       (2'd0),
    .pk_sel        (4'd0),
    .pk_rvalid     (pk_rvalid),
    .pk_rdata      (pk_rdata),
    .rb_valid      (rb_valid),
    .rb_element    (rb_element),
    .rb_i          (rb_i),
    .rb_q          (rb_q)
  );
`endif

  // Drive both clock ports from one 25 MHz shift clock
  always #(PeriodNs / 2) clock = ~clock;

  int lengths [Chains];
  bit patterns [Chains][PatternBits];
  int errors [Chains];
  int zero_run [Chains];
  int measured [Chains];
  int longest;

  // Read the chain lengths from the plusargs
  task automatic read_lengths();
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("scan_shift: no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
  endtask

  // Build each chain's bits: a lone one after a few zeros, a lone zero, a toggle run, then random bits
  task automatic build_patterns();
    int unsigned state;
    for (int chain = 0; chain < Chains; chain++) begin
      state = 32'h1d872b41 ^ (chain * 32'h9e3779b9);
      for (int bit_index = 0; bit_index < PatternBits; bit_index++) begin
        if (bit_index < WalkBits / 2) patterns[chain][bit_index] = bit_index == LeadZeros;
        else if (bit_index < WalkBits) patterns[chain][bit_index] = bit_index != WalkBits / 2 + LeadZeros;
        else if (bit_index < WalkBits + ToggleBits) patterns[chain][bit_index] = bit_index[1];
        else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          patterns[chain][bit_index] = state[0];
        end
      end
    end
  endtask

  // Compare what leaves each chain with what entered it exactly length cycles before
  // The lone one is also timed on its own, from the first one behind the leading zeros.
  task automatic compare(int cycle);
    int source;
    for (int chain = 0; chain < Chains; chain++) begin
      if (scan_out[chain] === 1'b1 && zero_run[chain] >= LeadZeros && measured[chain] < 0)
        measured[chain] = cycle - LeadZeros;
      zero_run[chain] = scan_out[chain] === 1'b0 ? zero_run[chain] + 1 : 0;
      source = cycle - lengths[chain];
      if (source < 0 || source >= PatternBits) continue;
      if (scan_out[chain] !== patterns[chain][source]) begin
        errors[chain]++;
        if (errors[chain] <= PrintLimit)
          $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected bit %0d = %b",
                   chain, cycle, scan_out[chain], source, patterns[chain][source]);
      end
    end
  endtask

  initial begin
    int cycles;
    int failed;

    read_lengths();
    build_patterns();
    foreach (errors[chain]) begin
      errors[chain] = 0;
      zero_run[chain] = 0;
      measured[chain] = -1;
    end
    cycles = longest + PatternBits;
    $display("scan_shift: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles",
             Chains, longest, PatternBits, cycles);

    // Drive each bit a quarter period after a rising edge and sample a quarter before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #(PeriodNs / 4);
      for (int chain = 0; chain < Chains; chain++)
        scan_in[chain] = cycle < PatternBits ? patterns[chain][cycle] : 1'b0;
      #(PeriodNs / 2);
      compare(cycle);
      if (cycle % 1000 == 999) $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("scan_shift: chain %0d length %0d: lone one out after %0d cycles, %0d of %0d bits wrong",
               chain, lengths[chain], measured[chain], errors[chain], PatternBits);
      if (errors[chain] > 0 || measured[chain] != lengths[chain]) failed++;
    end
    if (failed > 0) $error("scan_shift: FAIL, %0d of %0d chains", failed, Chains);
    else $display("scan_shift: PASS, %0d chains", Chains);
    $finish;
  end

endmodule
