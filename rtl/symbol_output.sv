// Symbol port: port register and skid register, so that the derotator sees a registered ready
module symbol_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_word,

  output logic [63:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic        port_valid;
  logic        skid_valid;
  logic [63:0] skid_word;
  logic        port_free;
  logic        load_port;
  logic        load_skid;
  logic        port_gclk;
  logic        skid_gclk;

  // The synchronized reset drops sym_valid at once, ahead of the registered reset
  assign sym_valid = port_valid & rst_n;

  assign in_ready  = ~skid_valid;
  assign port_free = ~sym_valid | sym_ready;
  // No load while the reset behind the port is asserted, so sym_data holds while sym_valid is forced low
  assign load_port = port_free & (skid_valid | in_valid) & rst_n;
  assign load_skid = ~port_free & in_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= ~port_free | skid_valid | in_valid;
      skid_valid <= ~port_free & (skid_valid | in_valid);
    end
  end

  // Port flops
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_port),
    .test_enable (scan_en),
    .gclk        (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    sym_data <= skid_valid ? skid_word : in_word;
  end

  // Skid flops
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_word <= in_word;
  end

  // Output budget: a word reaches a free port in the next cycle
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) in_valid & in_ready & port_free |=> sym_valid)
    else $error("symbol port missed its one-cycle budget");

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) sym_valid & ~sym_ready |=> sym_valid & $stable(sym_data))
    else $error("sym_data changed while stalled");

endmodule
