// Reference memory controller

module laurel_corr_reference_memory #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 interface_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [2:0]           page,

  // Correlation reads, three cycles ahead of the lanes
  input  logic                 pass_read,
  input  logic [4:0]           pass_read_chip,

  // Rebuild chip reads
  input  logic                 chip_request,
  input  logic [4:0]           chip_request_index,

  // Chip writes from the configuration stream
  input  logic                 write,
  input  logic [1:0]           write_lane,
  input  logic [7:0]           write_address,
  input  logic [7:0]           write_data,

  output logic [LANES-1:0][7:0] chip_word
);

  logic                  request_enable;
  logic                  request_write;
  logic [7:0]            request_address;
  logic [7:0]            request_data;
  logic [1:0]            request_lane;
  logic [LANES-1:0]      request_bytes;
  logic [LANES-1:0][7:0] request_mask;
  logic                  read_done;
  logic                  capture_clk;
  // Bytes above the last lane are never written or read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the request at the macro pins, writes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write  <= 1'b0;
    end else begin
      request_enable <= write || chip_request || pass_read;
      request_write  <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      request_address <= write_address;
    end else if (chip_request) begin
      request_address <= {page, chip_request_index};
    end else begin
      request_address <= {page, pass_read_chip};
    end
  end

  // Hold the write data on the interface clock, which opens for every write
  always_ff @(posedge interface_clk) begin
    if (write) begin
      request_data <= write_data;
      request_lane <= write_lane;
    end
  end

  // Write the chip into the byte of its lane
  assign request_bytes = LANES'(1) << request_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_byte
    assign request_mask[l] = {8{request_bytes[l]}};
  end

  laurel_sram_256x32 u_ram (
    .clk        (clk),
    .enable     (request_enable),
    .write      (request_write),
    .address    (request_address),
    .write_data (32'({LANES{request_data}})),
    .write_mask (32'(request_mask)),
    .read_data  (macro_data)
  );

  // Capture read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= request_enable && !request_write;
    end
  end

  laurel_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    chip_word <= macro_data[8*LANES-1:0];
  end

  // A chip write is never expected while the lanes read
  assert property (@(posedge clk) disable iff (!rst_n) !(write && (pass_read || chip_request)));

endmodule
