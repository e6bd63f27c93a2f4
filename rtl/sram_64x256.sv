// Sequence bank: 64 x 256 single-port SRAM with held read data
module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic         read_done;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Macro output is undefined after any cycle without a read, so hold it here
  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
