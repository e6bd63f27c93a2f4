// Symbol buffer bank: 256 x 64 single-port SRAM with held read data
module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_done;

  fakeram_256x64 u_macro (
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
