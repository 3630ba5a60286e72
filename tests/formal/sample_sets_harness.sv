// Set counts of the sample set block

module sample_sets_harness (
  input logic        clk,
  input logic        reset_n,
  input logic [9:0]  cycle,
  input logic [8:0]  period,
  input logic        framed,
  input logic        take_valid,
  input logic [31:0] take_word,
  input logic        status0_cut,
  input logic        status1_cut
);

  logic        framing;
  logic [15:0] received;
  logic [15:0] flagged;
  logic [15:0] dropped;

  laurel_hrx_sample_sets u_sets (
    .clk         (clk),
    .reset_n     (reset_n),
    .cycle       (cycle),
    .period      (period),
    .framed      (framed),
    .take_valid  (take_valid),
    .take_word   (take_word),
    .status0_cut (status0_cut),
    .status1_cut (status1_cut),
    .framing     (framing),
    .received    (received),
    .flagged     (flagged),
    .dropped     (dropped)
  );

  // Check each count with the block's own outcome strobe
  // The proof covers the counting only, and the bench covers the outcomes.
  count_rules u_received (
    .clk     (clk),
    .reset_n (reset_n),
    .cut     (status0_cut),
    .step    ({1'b0, u_sets.received_now}),
    .count   (received)
  );

  count_rules u_flagged (
    .clk     (clk),
    .reset_n (reset_n),
    .cut     (status0_cut),
    .step    ({1'b0, u_sets.flagged_now}),
    .count   (flagged)
  );

  count_rules u_dropped (
    .clk     (clk),
    .reset_n (reset_n),
    .cut     (status1_cut),
    .step    ({1'b0, u_sets.dropped_now}),
    .count   (dropped)
  );

endmodule
