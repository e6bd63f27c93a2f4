// The NCO model of the queue check against the timing loop's own NCO. The script
// cuts the loop filter output free, and the model takes the same v.
module nco_check #(
  parameter int STEP_ERROR = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              restart,
  input  logic              smp_valid,
  input  logic              lanes_running,
  input  logic [4:0]        kp_shift,
  input  logic [4:0]        ki_shift,
  input  logic              ted_valid,
  input  logic signed [9:0] ted_on_i,
  input  logic signed [9:0] ted_on_q,
  input  logic signed [9:0] ted_mid_i,
  input  logic signed [9:0] ted_mid_q,
  output logic              legal,
  output logic              same,
  output logic              invariant
);

  logic       loop_strobe;
  logic [7:0] loop_mu;
  logic       model_strobe;
  logic [7:0] model_mu;

  timing_loop u_timing_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .restart       (restart),
    .smp_valid     (smp_valid),
    .lanes_running (lanes_running),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .ted_valid     (ted_valid),
    .ted_on_i      (ted_on_i),
    .ted_on_q      (ted_on_q),
    .ted_mid_i     (ted_mid_i),
    .ted_mid_q     (ted_mid_q),
    .nco_strobe    (loop_strobe),
    .nco_mu        (loop_mu)
  );

  nco_model u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .smp_valid  (smp_valid),
    .step       (24'h800000 + 24'($signed(u_timing_loop.filter_out)) + 24'(STEP_ERROR)),
    .nco_strobe (model_strobe),
    .nco_mu     (model_mu)
  );

  // Both start from a reset
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign legal = (cycle >= 2'd2) || !rst_n;
  assign same = (cycle != 2'd3) || (loop_strobe == model_strobe && loop_mu == model_mu);
  assign invariant = (cycle != 2'd3) || (u_timing_loop.eta == u_nco.eta && u_timing_loop.rst_q == u_nco.rst_q);

endmodule
