// Symbol queue of the interpolator behind the timing loop's own clamp, with the lanes fast
module loop_range_check #(
  parameter int RATE_GAIN = 2001,
  parameter int RATE_COST = 4250,
  parameter int CREDIT_MAX = 6251,
  parameter int HELPERS = 0,
  parameter int FILL_MAX = 3,
  parameter int LOOP_MAX = 516095
) (
  input  logic clk,
  input  logic rst_n,
  output logic legal,
  output logic same,
  output logic invariant,
  output logic reach
);

  logic               smp_valid;
  logic signed [11:0] smp_i;
  logic signed [11:0] smp_q;
  logic               stream_restart;
  logic               nco_strobe;
  logic [7:0]         nco_mu;
  logic signed [21:0] loop_output;
  logic               start_reset;
  logic               arrival_legal;

  loop_range_source #(
    .RATE_GAIN  (RATE_GAIN),
    .RATE_COST  (RATE_COST),
    .CREDIT_MAX (CREDIT_MAX)
  ) u_source (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .stream_restart (stream_restart),
    .nco_strobe     (nco_strobe),
    .nco_mu         (nco_mu),
    .loop_output    (loop_output),
    .start_reset    (start_reset),
    .arrival_legal  (arrival_legal)
  );

  interpolator u_interpolator (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .restart    (stream_restart),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .nco_strobe (nco_strobe),
    .nco_mu     (nco_mu),
    .ted_valid  (),
    .ted_on_i   (),
    .ted_on_q   (),
    .ted_mid_i  (),
    .ted_mid_q  (),
    .sym_valid  (),
    .sym_i      (),
    .sym_q      ()
  );

  logic helpers_hold;

  loop_range_helpers u_helpers (
    .clk           (clk),
    .clear         (u_interpolator.clear),
    .smp_valid     (smp_valid),
    .second_half   (u_source.u_sample_pairing.second_half),
    .read_credit   (16'(u_source.credit)),
    .strobe_credit (u_source.strobe_credit),
    .strobe_short  (u_source.strobe_short),
    .nco_strobe    (nco_strobe),
    .eta           (u_source.u_timing_loop.eta),
    .loop_output   (loop_output),
    .flag          ({u_interpolator.sum1_valid, u_interpolator.sum2_valid, u_interpolator.coef_valid,
                     u_interpolator.hist_strobe, u_interpolator.strobe_hold}),
    .queue_count   (u_interpolator.queue_count),
    .sym_new       (u_interpolator.sym_new),
    .sym_valid     (u_interpolator.sym_valid),
    .holds         (helpers_hold)
  );

  // Reset in the first two cycles, then any rst_n
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign legal = arrival_legal
              && (cycle >= 2'd2 || !rst_n)
              && (cycle != 2'd0 || (start_reset && !u_interpolator.rst_q));

  // The interpolator's own assertion, the fill bound and the helpers
  assign same = (cycle != 2'd3) || u_interpolator.clear || !u_interpolator.queue_lost;
  assign invariant = (cycle != 2'd3) || u_interpolator.clear
                  || (u_interpolator.queue_count <= 2'(FILL_MAX) && (!HELPERS || helpers_hold));
  assign reach = (cycle == 2'd3) && !u_interpolator.clear && u_interpolator.queue_count == 2'(FILL_MAX)
              && loop_output == $signed(22'(LOOP_MAX));

endmodule
