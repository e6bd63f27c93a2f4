// Interpolator against mutant 5 behind one pairing unit and timing loop
module loop_range_miter #(
  parameter int RATE_GAIN = 2001,
  parameter int RATE_COST = 4250,
  parameter int CREDIT_MAX = 6251,
  parameter int HELPERS = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic legal,
  output logic same,
  output logic invariant
);

  logic               smp_valid;
  logic signed [11:0] smp_i;
  logic signed [11:0] smp_q;
  logic               stream_restart;
  logic               nco_strobe;
  logic [7:0]         nco_mu;
  logic               start_reset;
  logic               arrival_legal;
  logic signed [21:0] loop_output;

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

  logic              rtl_sym_valid;
  logic signed [9:0] rtl_sym_i;
  logic signed [9:0] rtl_sym_q;
  logic              mutant_sym_valid;
  logic signed [9:0] mutant_sym_i;
  logic signed [9:0] mutant_sym_q;

  interpolator u_rtl (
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
    .sym_valid  (rtl_sym_valid),
    .sym_i      (rtl_sym_i),
    .sym_q      (rtl_sym_q)
  );

  interpolator_mutant_5 u_mutant (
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
    .sym_valid  (mutant_sym_valid),
    .sym_i      (mutant_sym_i),
    .sym_q      (mutant_sym_q)
  );

  // Registers outside the datapath. The script feeds both queues from one set of
  // free on-time interpolants.
  logic state_equal;

  assign state_equal = (u_rtl.rst_q == u_mutant.rst_q)
                    && (u_rtl.strobe_hold == u_mutant.strobe_hold)
                    && (u_rtl.hist_strobe == u_mutant.hist_strobe)
                    && (u_rtl.coef_valid == u_mutant.coef_valid)
                    && (u_rtl.sum2_valid == u_mutant.sum2_valid)
                    && (u_rtl.sum1_valid == u_mutant.sum1_valid)
                    && (u_rtl.sym_new == u_mutant.sym_new)
                    && (u_rtl.queue_i == u_mutant.queue_i)
                    && (u_rtl.queue_q == u_mutant.queue_q)
                    && (u_rtl.queue_count == u_mutant.queue_count)
                    && (u_rtl.sym_valid == u_mutant.sym_valid)
                    && (u_rtl.sym_i == u_mutant.sym_i)
                    && (u_rtl.sym_q == u_mutant.sym_q)
                    && (u_rtl.ted_valid == u_mutant.ted_valid)
                    && (u_rtl.u_step_gate.u_icg.enable_latch == u_mutant.u_step_gate.u_icg.enable_latch)
                    && (u_rtl.u_coef_gate.u_icg.enable_latch == u_mutant.u_coef_gate.u_icg.enable_latch)
                    && (u_rtl.u_sum2_gate.u_icg.enable_latch == u_mutant.u_sum2_gate.u_icg.enable_latch)
                    && (u_rtl.u_sum1_gate.u_icg.enable_latch == u_mutant.u_sum1_gate.u_icg.enable_latch)
                    && (u_rtl.u_ted_gate.u_icg.enable_latch == u_mutant.u_ted_gate.u_icg.enable_latch)
                    && (u_rtl.u_queue_gate.u_icg.enable_latch == u_mutant.u_queue_gate.u_icg.enable_latch);

  logic helpers_hold;

  loop_range_helpers u_helpers (
    .clk           (clk),
    .clear         (u_rtl.clear),
    .smp_valid     (smp_valid),
    .second_half   (u_source.u_sample_pairing.second_half),
    .read_credit   (16'(u_source.credit)),
    .strobe_credit (u_source.strobe_credit),
    .strobe_short  (u_source.strobe_short),
    .nco_strobe    (nco_strobe),
    .eta           (u_source.u_timing_loop.eta),
    .loop_output   (loop_output),
    .flag          ({u_rtl.sum1_valid, u_rtl.sum2_valid, u_rtl.coef_valid, u_rtl.hist_strobe, u_rtl.strobe_hold}),
    .queue_count   (u_rtl.queue_count),
    .sym_new       (u_rtl.sym_new),
    .sym_valid     (u_rtl.sym_valid),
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
              && (cycle != 2'd0 || (start_reset && state_equal && !u_rtl.rst_q));

  assign same = (cycle != 2'd3)
             || (rtl_sym_valid == mutant_sym_valid
                 && (!rtl_sym_valid || (rtl_sym_i == mutant_sym_i && rtl_sym_q == mutant_sym_q)));

  // Without the helpers only the outputs are compared, as a run that must fail needs
  assign invariant = (cycle != 2'd3) || !HELPERS || (state_equal && (u_rtl.clear || helpers_hold));

endmodule
