// Sample set classification

module laurel_hrx_sample_sets (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [9:0]  cycle,
  input  logic [8:0]  period,
  input  logic        framed,
  input  logic        take_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] take_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        status0_cut,
  input  logic        status1_cut,
  output logic        framing,
  output logic [15:0] received,
  output logic [15:0] flagged,
  output logic [15:0] dropped
);

  import laurel_pkg::*;

  // The take register holds the word taken in the cycle before, so the set
  // of period P closes while cycle 512 is current.
  localparam logic [9:0] CloseCycle = 10'(SLOT_FIRST_CYCLE);

  logic       sample;
  logic [2:0] element;
  logic       mark;
  logic       close;

  logic       any_word;
  logic       mark_first;
  logic       mark_other;
  logic       order_broken;
  logic [3:0] next_element;

  logic       any_word_now;
  logic       mark_first_now;
  logic       mark_other_now;
  logic       in_order;
  logic       order_broken_now;
  logic [3:0] next_element_now;
  logic       order_good;
  logic       expected;
  logic       mark_good;
  logic       received_now;
  logic       flagged_now;
  logic       dropped_now;

  assign sample = take_valid && !take_word[31];
  assign element = take_word[26:24];
  assign mark = take_word[27];
  assign close = (cycle == CloseCycle);

  // Fold in the word of this cycle
  assign any_word_now = any_word || sample;
  assign mark_first_now = mark_first || (sample && mark && element == 3'd0);
  assign mark_other_now = mark_other || (sample && mark && element != 3'd0);
  assign in_order = sample && next_element == {1'b0, element};
  assign order_broken_now = order_broken || (sample && !in_order);
  assign next_element_now = in_order ? next_element + 4'd1 : next_element;

  // Classify the set at its close
  assign framing = close && !framed && mark_first_now;
  assign order_good = !order_broken_now && next_element_now == 4'(ELEMENTS);
  assign expected = framing || (framed && period == '0);
  assign mark_good = !mark_other_now && (!(framed || framing) || mark_first_now == expected);
  assign received_now = close && any_word_now && order_good && mark_good;
  assign flagged_now = close && any_word_now && !(order_good && mark_good);
  assign dropped_now = close && !any_word_now && framed;

  // Track the open set
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      any_word <= 1'b0;
      mark_first <= 1'b0;
      mark_other <= 1'b0;
      order_broken <= 1'b0;
      next_element <= '0;
    end else if (close) begin
      any_word <= 1'b0;
      mark_first <= 1'b0;
      mark_other <= 1'b0;
      order_broken <= 1'b0;
      next_element <= '0;
    end else begin
      any_word <= any_word_now;
      mark_first <= mark_first_now;
      mark_other <= mark_other_now;
      order_broken <= order_broken_now;
      next_element <= next_element_now;
    end
  end

  // Count the outcomes of each report interval
  // A cut restarts a count with the outcome of its own cycle, and a full
  // count holds at 65,535.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      received <= '0;
      flagged <= '0;
      dropped <= '0;
    end else begin
      if (status0_cut) begin
        received <= {15'd0, received_now};
        flagged <= {15'd0, flagged_now};
      end else begin
        if (received_now && received != 16'hffff) begin
          received <= received + 16'd1;
        end
        if (flagged_now && flagged != 16'hffff) begin
          flagged <= flagged + 16'd1;
        end
      end
      if (status1_cut) begin
        dropped <= {15'd0, dropped_now};
      end else if (dropped_now && dropped != 16'hffff) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

endmodule
