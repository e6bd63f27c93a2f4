// Top of the release 3.0 checks: the queue and the timing loop's two assertions as separate
// asserts, the helper invariants, and two covers
module fast_top;

  wire clk;
  wire legal;
  wire queue_ok;
  wire step_ok;
  wire update_ok;
  wire invariant;
  wire reach_update;
  wire reach_queue;

  clock_source u_clock (.clk(clk));

  fast_check u_check (
    .clk          (clk),
    .legal        (legal),
    .queue_ok     (queue_ok),
    .step_ok      (step_ok),
    .update_ok    (update_ok),
    .invariant    (invariant),
    .reach_update (reach_update),
    .reach_queue  (reach_queue)
  );

  always @(posedge clk) begin
    assume (legal);
    assert (queue_ok);
    assert (step_ok);
    assert (update_ok);
    assert (invariant);
    cover (reach_update);
    cover (reach_queue);
  end

endmodule
