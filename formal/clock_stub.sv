// Placeholder for the clock source, which is read separately with global-clock support
(* blackbox *)
module clock_source (
  output logic clk
);
endmodule
