// Peak memory wrapper for proofs

// The schedule proof never looks at data, so the macro is left out and the
// read data is held at zero.
module laurel_sram_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  assign read_data = '0;

endmodule
