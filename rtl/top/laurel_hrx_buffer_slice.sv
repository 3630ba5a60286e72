// Sample buffer slice of one element

module laurel_hrx_buffer_slice #(
  parameter int ELEMENT = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [2:0]  sample_element,
  input  logic [23:0] sample_value,
  input  logic        staging_clear,
  input  logic [8:0]  command_address,
  input  logic        command_enable,
  input  logic        command_write,
  input  logic        command_write_back,
  input  logic [17:0] total_i,
  input  logic [17:0] total_q,
  output logic [23:0] capture,
  output logic        capture_load
);

  logic        staging_load;
  logic        staging_clk;
  logic [23:0] staging;

  logic        command_clk;
  logic [8:0]  access_address;
  logic [8:0]  address;
  logic        enable;
  logic        write;
  logic        write_back;
  logic        read_issued;
  logic        capture_clk;

  // The upper byte is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [11:0] cleaned_i;
  logic [11:0] cleaned_q;
  logic [31:0] write_data;

  // Collect the element's last word of the set
  // The set is written in the cycle that clears the staging register, and a
  // word of the next set may load it at the same edge.
  assign staging_load = (sample_valid && sample_element == 3'(ELEMENT)) || staging_clear;

  laurel_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge reset_n) begin
    if (!reset_n) begin
      staging <= '0;
    end else if (sample_valid && sample_element == 3'(ELEMENT)) begin
      staging <= sample_value;
    end else begin
      staging <= '0;
    end
  end

  // Register the memory command at the pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      enable <= command_enable;
      read_issued <= enable && !write;
    end
  end

  // Load the address and the write controls only around an access
  // The memory and the write data select read them only while enable is
  // set. The gate also opens in the cycle after an access, so that the write
  // bits fall back to zero as before. An idle macro draws more clock power
  // with its write enable high.
  laurel_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_enable || enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Hold the shared address bus at zero for the other slices' accesses, so
  // that the closed flops' master latches do not follow it.
  assign access_address = command_enable ? command_address : '0;

  always_ff @(posedge command_clk or negedge reset_n) begin
    if (!reset_n) begin
      address <= '0;
      write <= 1'b0;
      write_back <= 1'b0;
    end else begin
      address <= access_address;
      write <= command_write;
      write_back <= command_write_back;
    end
  end

  // Subtract the rebuilt sum
  laurel_hrx_saturate u_clean_i (
    .minuend    (capture[23:12]),
    .subtrahend (total_i),
    .difference (cleaned_i)
  );

  laurel_hrx_saturate u_clean_q (
    .minuend    (capture[11:0]),
    .subtrahend (total_q),
    .difference (cleaned_q)
  );

  assign write_data = write_back ? {8'd0, cleaned_i, cleaned_q} : {8'd0, staging};

  // Buffer memory
  laurel_sram_512x32 u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (read_data)
  );

  // Capture the read data at the pins
  laurel_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_data[23:0];
  end

  assign capture_load = read_issued;

endmodule
