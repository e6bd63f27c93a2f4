// The two SRAM macros without contents for the miters, whose read data is a new
// free value on every cycle. The miters compare when and where each copy reads,
// and both copies write the same words to the same addresses.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] undefined_data;

  assign rd_out = undefined_data;

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] undefined_data;

  assign rd_out = undefined_data;

endmodule
