// Sample buffer commands

module laurel_hrx_buffer_control (
  input  logic [9:0] cycle,
  input  logic [8:0] period,
  input  logic       pass1_on,
  input  logic       pass2_on,
  input  logic       cancel_on,
  input  logic       framing,
  input  logic       rebuild_valid,
  input  logic [2:0] rebuild_element,
  output logic       staging_clear,
  output logic [8:0] command_address,
  output logic [7:0] command_enable,
  output logic [7:0] command_write,
  output logic [7:0] command_write_back
);

  import laurel_pkg::*;

  // Commands are registered in the slices, so every access below happens
  // one cycle after the cycle that decides it. Schedule cycle c is read in
  // cycle c + 1, the set is written in cycle 513 and the sample to clean is
  // read in cycle 515.
  localparam logic [9:0] SetCycle = 10'(SLOT_FIRST_CYCLE);
  localparam logic [9:0] ClearCycle = 10'(SLOT_FIRST_CYCLE + 1);
  localparam logic [9:0] CleanReadCycle = 10'(SLOT_FIRST_CYCLE + 2);
  localparam logic [9:0] WriteBackFirst = 10'(SLOT_FIRST_CYCLE + 4);
  localparam logic [9:0] WriteBackLast = 10'(CYCLES_PER_PERIOD - 2);

  logic       pass_cycle;
  logic       pass_read;
  logic [8:0] pass_address;
  logic [8:0] clean_address;
  logic       write_back;

  assign staging_clear = (cycle == ClearCycle);

  // Address the pass reads
  assign pass_cycle = (cycle < 10'(SLOT_FIRST_CYCLE));
  assign pass_read = pass_cycle && (cycle[8] ? pass2_on : pass1_on);
  assign pass_address = period - (cycle[8] ? 9'(PASS2_LAG) : 9'(PASS1_LAG)) + {4'd0, cycle[4:0]};
  assign clean_address = period - 9'(CANCEL_LAG);

  // Write back a cleaned element once its sum is in
  assign write_back = rebuild_valid && cancel_on && cycle >= WriteBackFirst && cycle <= WriteBackLast;

  always_comb begin
    command_address = clean_address;
    command_enable = '0;
    command_write = '0;
    command_write_back = '0;
    if (pass_cycle) begin
      command_address = pass_address;
      command_enable[cycle[7:5]] = pass_read;
    end else if (cycle == SetCycle) begin
      command_address = framing ? 9'd0 : period;
      command_enable = '1;
      command_write = '1;
    end else if (cycle == CleanReadCycle) begin
      command_enable = {8{cancel_on}};
    end else if (write_back) begin
      command_enable[rebuild_element] = 1'b1;
      command_write[rebuild_element] = 1'b1;
      command_write_back[rebuild_element] = 1'b1;
    end
  end

endmodule
