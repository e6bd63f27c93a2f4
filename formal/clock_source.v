// Core clock for a check, one edge per solver step
module clock_source (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule
