// Broadcast to the partitions

module laurel_hrx_broadcast #(
  parameter int PARTITIONS = 4
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic [7:0][23:0]                capture,
  input  logic [7:0]                      capture_load,
  input  logic [8:0]                      period,
  input  logic                            pass1_on,
  input  logic                            pass2_on,
  output logic [PARTITIONS-1:0][23:0]     bc_sample,
  output logic [PARTITIONS-1:0][9:0]      bc_cycle,
  output logic [PARTITIONS-1:0][8:0]      bc_period,
  output logic [PARTITIONS-1:0]           bc_pass1_on,
  output logic [PARTITIONS-1:0]           bc_pass2_on
);

  import laurel_pkg::*;

  // Schedule cycle c is read in core cycle c + 1, captured at the pins in
  // c + 2, selected in c + 3 and at the partition pins in c + 4. The lead
  // counter holds c in core cycle c + 3, so it starts 3 behind the core.
  localparam int Lead = 3;
  localparam logic [9:0] LastCycle = 10'(CYCLES_PER_PERIOD - 1);
  localparam logic [9:0] LeadStart = 10'(CYCLES_PER_PERIOD - Lead);

  logic [9:0]  lead_cycle;
  logic        lead_wrap;
  logic        lead_clk;
  logic [8:0]  lead_period;
  logic        lead_pass1_on;
  logic        lead_pass2_on;
  logic [23:0] selected;
  logic        captured;
  logic        sample_clk;
  logic        period_clk;

  assign lead_wrap = (lead_cycle == LastCycle);

  // Count the schedule behind the core
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lead_cycle <= LeadStart;
    end else if (lead_wrap) begin
      lead_cycle <= '0;
    end else begin
      lead_cycle <= lead_cycle + 10'd1;
    end
  end

  // Take the work of the period at the wrap
  laurel_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (lead_wrap),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk or negedge reset_n) begin
    if (!reset_n) begin
      lead_period <= '0;
      lead_pass1_on <= 1'b0;
      lead_pass2_on <= 1'b0;
    end else begin
      lead_period <= period;
      lead_pass1_on <= pass1_on;
      lead_pass2_on <= pass2_on;
    end
  end

  // Select the element of the tap
  assign selected = capture[lead_cycle[7:5]];

  // Note a capture at the pins in the cycle before
  // The flag is set in reset, so that the gate below stays open while the
  // reset moves the tap without a capture.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured <= 1'b1;
    end else begin
      captured <= |capture_load;
    end
  end

  // Clock the broadcast registers only when their input can move
  // The partitions register every port in every cycle, so each gated port
  // must keep the value it had as a free register. The selected sample moves
  // only after a capture or when the tap moves to the next element, and the
  // period and pass flags only one cycle after the lead counter wraps.
  laurel_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (captured || lead_cycle[4:0] == 5'd0),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  laurel_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (lead_cycle == 10'd0),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  // Register the broadcast at each partition
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_tap
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        bc_cycle[partition] <= LeadStart - 10'd1;
      end else begin
        bc_cycle[partition] <= lead_cycle;
      end
    end

    always_ff @(posedge period_clk or negedge reset_n) begin
      if (!reset_n) begin
        bc_period[partition] <= '0;
        bc_pass1_on[partition] <= 1'b0;
        bc_pass2_on[partition] <= 1'b0;
      end else begin
        bc_period[partition] <= lead_period;
        bc_pass1_on[partition] <= lead_pass1_on;
        bc_pass2_on[partition] <= lead_pass2_on;
      end
    end

    always_ff @(posedge sample_clk) begin
      bc_sample[partition] <= selected;
    end
  end

endmodule
