// NCO of the timing loop with its step W taken as an input
module nco_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        smp_valid,
  input  logic [23:0] step,
  output logic        nco_strobe,
  output logic [7:0]  nco_mu
);

  logic rst_q;
  logic clear;
  logic [23:0] eta;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign clear = restart | ~rst_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      eta <= '0;
      nco_strobe <= 1'b0;
      nco_mu <= '0;
    end else if (smp_valid) begin
      eta <= eta - step;
      nco_strobe <= (eta < step);
      nco_mu <= eta[23] ? 8'hff : eta[22:15];
    end
  end

endmodule
