// Laurel-HRX top level

module laurel_hrx #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        stream_clk,
  input  logic        core_rst_n,
  input  logic        stream_rst_n,
  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  output logic        report_valid,
  output logic        report_last,
  output logic [31:0] report_data,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  import laurel_pkg::*;

  localparam int Partitions = 4;
  localparam int Users = Partitions * LANES;
  localparam logic [9:0] SetCloseCycle = 10'(SLOT_FIRST_CYCLE);

  // Resets
  logic core_reset_n;
  logic stream_reset_n;

  // Stream input and take
  logic        core_ready;
  logic [31:0] stream_word;
  logic        stream_toggle;
  logic        stream_in_reset;
  logic        take_valid;
  logic        config_recent;
  logic [31:0] take_word;
  logic        stream_closed;
  logic        sample_word;
  logic        config_word;

  // Schedule
  logic [9:0]  cycle;
  logic [8:0]  period;
  logic        framed;
  logic [15:0] frame;
  logic        pass1_on;
  logic        pass2_on;
  logic        cancel_on;
  logic        readout_on;
  logic        framing;

  // Counts
  logic        sets_clk;
  logic [15:0] sets_received;
  logic [15:0] sets_flagged;
  logic [15:0] sets_dropped;
  logic [15:0] packets_dropped;
  logic        status0_cut;
  logic        status1_cut;

  // Configuration
  logic        decoder_clk;
  logic        queue_full;
  logic        queue_push;
  logic [26:0] queue_entry;
  logic [3:0]  cfg_valid;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [3:0]  cfg_ref_valid;
  logic [1:0]  cfg_ref_lane;
  logic [7:0]  cfg_ref_addr;
  logic [7:0]  cfg_ref_data;

  // Sample buffer
  logic             staging_clear;
  logic [8:0]       command_address;
  logic [7:0]       command_enable;
  logic [7:0]       command_write;
  logic [7:0]       command_write_back;
  logic [7:0][23:0] capture;
  logic [7:0]       capture_load;
  logic             pair_valid;
  logic [2:0]       pair_element;
  logic [17:0]      total_i;
  logic [17:0]      total_q;

  // Partition ports
  logic [Partitions-1:0][23:0] bc_sample;
  logic [Partitions-1:0][9:0]  bc_cycle;
  logic [Partitions-1:0][8:0]  bc_period;
  logic [Partitions-1:0]       bc_pass1_on;
  logic [Partitions-1:0]       bc_pass2_on;
  logic [Partitions-1:0]       rb_valid;
  logic [Partitions-1:0][2:0]  rb_element;
  logic [Partitions-1:0][15:0] rb_i;
  logic [Partitions-1:0][15:0] rb_q;
  logic [Partitions-1:0]       pk_req;
  logic [1:0]                  pk_lane;
  logic [3:0]                  pk_sel;
  logic [Partitions-1:0]       pk_rvalid;
  logic [Partitions-1:0][31:0] pk_rdata;

  // Range and bearing results
  logic             found;
  logic [9:0]       status_flags;
  logic [17:0]      range_value;
  logic [23:0]      magnitude;
  logic [6:0][15:0] phases;

  // Synchronize the resets
  laurel_reset_sync u_core_reset (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  laurel_reset_sync u_stream_reset (
    .clk          (stream_clk),
    .reset_n      (stream_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (stream_reset_n)
  );

  // Stream input
  laurel_hrx_stream_input u_stream_input (
    .stream_clk     (stream_clk),
    .stream_reset_n (stream_reset_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .word           (stream_word),
    .toggle         (stream_toggle),
    .in_reset       (stream_in_reset)
  );

  laurel_hrx_word_take u_word_take (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .stream_word     (stream_word),
    .stream_toggle   (stream_toggle),
    .stream_in_reset (stream_in_reset),
    .core_ready      (core_ready),
    .take_valid      (take_valid),
    .config_recent   (config_recent),
    .take_word       (take_word),
    .stream_closed   (stream_closed)
  );

  assign sample_word = take_valid && !take_word[31];
  assign config_word = take_valid && take_word[31];

  // Configuration
  // The decoder changes state only on a configuration word, a stream reset
  // or a cut, and its write pipeline runs for three cycles after the word.
  // The take history must cover HoldCycles of the decoder plus one, so it
  // must grow with any change of the decoder's broadcast lag.
  laurel_clock_gate u_decoder_gate (
    .clk         (core_clk),
    .enable      (config_word || config_recent || stream_closed || status1_cut),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  laurel_hrx_config_decoder #(
    .LANES (LANES)
  ) u_config_decoder (
    .clk             (decoder_clk),
    .reset_n         (core_reset_n),
    .take_valid      (take_valid),
    .take_word       (take_word),
    .stream_closed   (stream_closed),
    .status1_cut     (status1_cut),
    .queue_full      (queue_full),
    .queue_push      (queue_push),
    .queue_entry     (queue_entry),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .packets_dropped (packets_dropped)
  );

  laurel_hrx_reference_queue #(
    .LANES (LANES)
  ) u_reference_queue (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .cycle         (cycle),
    .push          (queue_push),
    .entry         (queue_entry),
    .full          (queue_full),
    .cfg_ref_valid (cfg_ref_valid),
    .cfg_ref_lane  (cfg_ref_lane),
    .cfg_ref_addr  (cfg_ref_addr),
    .cfg_ref_data  (cfg_ref_data)
  );

  // Schedule and sample sets
  laurel_hrx_schedule #(
    .USERS (Users)
  ) u_schedule (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .framing      (framing),
    .cycle        (cycle),
    .period       (period),
    .framed       (framed),
    .frame        (frame),
    .pass1_on     (pass1_on),
    .pass2_on     (pass2_on),
    .cancel_on    (cancel_on),
    .readout_on   (readout_on)
  );

  // Clock the set tracking only for a sample, the close of a set or a cut
  laurel_clock_gate u_sets_gate (
    .clk         (core_clk),
    .enable      (sample_word || cycle == SetCloseCycle || status0_cut || status1_cut),
    .test_enable (scan_en),
    .gated_clk   (sets_clk)
  );

  laurel_hrx_sample_sets u_sample_sets (
    .clk        (sets_clk),
    .reset_n    (core_reset_n),
    .cycle      (cycle),
    .period     (period),
    .framed     (framed),
    .take_valid (take_valid),
    .take_word  (take_word),
    .status0_cut (status0_cut),
    .status1_cut (status1_cut),
    .framing    (framing),
    .received   (sets_received),
    .flagged    (sets_flagged),
    .dropped    (sets_dropped)
  );

  // Sample buffer
  laurel_hrx_buffer_control u_buffer_control (
    .cycle              (cycle),
    .period             (period),
    .pass1_on           (pass1_on),
    .pass2_on           (pass2_on),
    .cancel_on          (cancel_on),
    .framing            (framing),
    .rebuild_valid      (pair_valid),
    .rebuild_element    (pair_element),
    .staging_clear      (staging_clear),
    .command_address    (command_address),
    .command_enable     (command_enable),
    .command_write      (command_write),
    .command_write_back (command_write_back)
  );

  for (genvar element = 0; element < 8; element++) begin : g_element
    laurel_hrx_buffer_slice #(
      .ELEMENT (element)
    ) u_slice (
      .clk                (core_clk),
      .reset_n            (core_reset_n),
      .scan_en            (scan_en),
      .sample_valid       (sample_word),
      .sample_element     (take_word[26:24]),
      .sample_value       (take_word[23:0]),
      .staging_clear      (staging_clear),
      .command_address    (command_address),
      .command_enable     (command_enable[element]),
      .command_write      (command_write[element]),
      .command_write_back (command_write_back[element]),
      .total_i            (total_i),
      .total_q            (total_q),
      .capture            (capture[element]),
      .capture_load       (capture_load[element])
    );
  end

  laurel_hrx_rebuild_sum u_rebuild_sum (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .rb_valid     (rb_valid),
    .rb_element   (rb_element),
    .rb_i         (rb_i),
    .rb_q         (rb_q),
    .pair_valid   (pair_valid),
    .pair_element (pair_element),
    .total_i      (total_i),
    .total_q      (total_q)
  );

  // Broadcast
  laurel_hrx_broadcast #(
    .PARTITIONS (Partitions)
  ) u_broadcast (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .capture      (capture),
    .capture_load (capture_load),
    .period       (period),
    .pass1_on     (pass1_on),
    .pass2_on     (pass2_on),
    .bc_sample    (bc_sample),
    .bc_cycle     (bc_cycle),
    .bc_period    (bc_period),
    .bc_pass1_on  (bc_pass1_on),
    .bc_pass2_on  (bc_pass2_on)
  );

  // Partitions
  laurel_corr u_corr0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .bc_sample     (bc_sample[0]),
    .bc_cycle      (bc_cycle[0]),
    .bc_period     (bc_period[0]),
    .bc_pass1_on   (bc_pass1_on[0]),
    .bc_pass2_on   (bc_pass2_on[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ref_valid (cfg_ref_valid[0]),
    .cfg_ref_lane  (cfg_ref_lane),
    .cfg_ref_addr  (cfg_ref_addr),
    .cfg_ref_data  (cfg_ref_data),
    .rb_valid      (rb_valid[0]),
    .rb_element    (rb_element[0]),
    .rb_i          (rb_i[0]),
    .rb_q          (rb_q[0]),
    .pk_req        (pk_req[0]),
    .pk_lane       (pk_lane),
    .pk_sel        (pk_sel),
    .pk_rvalid     (pk_rvalid[0]),
    .pk_rdata      (pk_rdata[0])
  );

  laurel_corr u_corr1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .bc_sample     (bc_sample[1]),
    .bc_cycle      (bc_cycle[1]),
    .bc_period     (bc_period[1]),
    .bc_pass1_on   (bc_pass1_on[1]),
    .bc_pass2_on   (bc_pass2_on[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ref_valid (cfg_ref_valid[1]),
    .cfg_ref_lane  (cfg_ref_lane),
    .cfg_ref_addr  (cfg_ref_addr),
    .cfg_ref_data  (cfg_ref_data),
    .rb_valid      (rb_valid[1]),
    .rb_element    (rb_element[1]),
    .rb_i          (rb_i[1]),
    .rb_q          (rb_q[1]),
    .pk_req        (pk_req[1]),
    .pk_lane       (pk_lane),
    .pk_sel        (pk_sel),
    .pk_rvalid     (pk_rvalid[1]),
    .pk_rdata      (pk_rdata[1])
  );

  laurel_corr u_corr2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .bc_sample     (bc_sample[2]),
    .bc_cycle      (bc_cycle[2]),
    .bc_period     (bc_period[2]),
    .bc_pass1_on   (bc_pass1_on[2]),
    .bc_pass2_on   (bc_pass2_on[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ref_valid (cfg_ref_valid[2]),
    .cfg_ref_lane  (cfg_ref_lane),
    .cfg_ref_addr  (cfg_ref_addr),
    .cfg_ref_data  (cfg_ref_data),
    .rb_valid      (rb_valid[2]),
    .rb_element    (rb_element[2]),
    .rb_i          (rb_i[2]),
    .rb_q          (rb_q[2]),
    .pk_req        (pk_req[2]),
    .pk_lane       (pk_lane),
    .pk_sel        (pk_sel),
    .pk_rvalid     (pk_rvalid[2]),
    .pk_rdata      (pk_rdata[2])
  );

  laurel_corr u_corr3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .bc_sample     (bc_sample[3]),
    .bc_cycle      (bc_cycle[3]),
    .bc_period     (bc_period[3]),
    .bc_pass1_on   (bc_pass1_on[3]),
    .bc_pass2_on   (bc_pass2_on[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ref_valid (cfg_ref_valid[3]),
    .cfg_ref_lane  (cfg_ref_lane),
    .cfg_ref_addr  (cfg_ref_addr),
    .cfg_ref_data  (cfg_ref_data),
    .rb_valid      (rb_valid[3]),
    .rb_element    (rb_element[3]),
    .rb_i          (rb_i[3]),
    .rb_q          (rb_q[3]),
    .pk_req        (pk_req[3]),
    .pk_lane       (pk_lane),
    .pk_sel        (pk_sel),
    .pk_rvalid     (pk_rvalid[3]),
    .pk_rdata      (pk_rdata[3])
  );

  // Range, bearing and report
  laurel_hrx_range_bearing #(
    .LANES (LANES)
  ) u_range_bearing (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .cycle        (cycle),
    .user         (period[3:0]),
    .readout_on   (readout_on),
    .pk_req       (pk_req),
    .pk_lane      (pk_lane),
    .pk_sel       (pk_sel),
    .pk_rvalid    (pk_rvalid),
    .pk_rdata     (pk_rdata),
    .found        (found),
    .status_flags (status_flags),
    .range_value  (range_value),
    .magnitude    (magnitude),
    .phases       (phases)
  );

  laurel_hrx_report #(
    .USERS (Users)
  ) u_report (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .cycle           (cycle),
    .period          (period),
    .readout_on      (readout_on),
    .frame           (frame),
    .received        (sets_received),
    .flagged         (sets_flagged),
    .dropped         (sets_dropped),
    .packets_dropped (packets_dropped),
    .found           (found),
    .status_flags    (status_flags),
    .range_value     (range_value),
    .magnitude       (magnitude),
    .phases          (phases),
    .report_valid    (report_valid),
    .report_last     (report_last),
    .report_data     (report_data),
    .status0_cut     (status0_cut),
    .status1_cut     (status1_cut)
  );

  // The top's own chains are stitched in layout
  assign scan_out[9:8] = 2'b00;

endmodule
