// Top of the release 1.1 queue checks, as check_top with a cover of the reach output
module loop_range_top;

  wire clk;
  wire legal;
  wire same;
  wire invariant;
  wire reach;

  clock_source u_clock (.clk(clk));

  `CHECK u_check (
    .clk       (clk),
    .legal     (legal),
    .same      (same),
    .invariant (invariant),
    .reach     (reach)
  );

  always @(posedge clk) begin
    assume (legal);
    assert (same);
    assert (invariant);
    cover (reach);
  end

endmodule
