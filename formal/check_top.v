// Top of the checks whose units are read without their own assertions. The unit
// pair named by CHECK gives the legal-input condition, the compared outputs and
// the helper invariant, and its unconnected inputs are free on every step.
module check_top;

  wire clk;
  wire legal;
  wire same;
  wire invariant;

  clock_source u_clock (.clk(clk));

  `CHECK u_check (
    .clk       (clk),
    .legal     (legal),
    .same      (same),
    .invariant (invariant)
  );

  always @(posedge clk) begin
    assume (legal);
    assert (same);
    assert (invariant);
  end

endmodule
