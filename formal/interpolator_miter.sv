// Interpolator against mutant 5, in which a new symbol that meets a full queue is
// pushed anyway instead of dropped. With NO_LOSS set, the inputs are free but for
// the design never dropping a symbol, which the queue check proves for its
// bounds. With NO_LOSS clear, the samples come from the pairing unit at the lanes'
// rate and the NCO step is held at STEP_MAX.
module interpolator_miter #(
  parameter int NO_LOSS = 1,
  parameter int STEP_MAX = 10485759
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               free_restart,
  input  logic               free_smp_valid,
  input  logic signed [11:0] free_smp_i,
  input  logic signed [11:0] free_smp_q,
  input  logic               free_strobe,
  input  logic [7:0]         free_mu,
  input  logic               i_ready,
  input  logic               i_rd_valid,
  input  logic [23:0]        i_rd_word,
  input  logic               i_overflow,
  input  logic               i_dead,
  input  logic               q_ready,
  input  logic               q_rd_valid,
  input  logic [23:0]        q_rd_word,
  input  logic               q_overflow,
  input  logic               q_dead,
  input  logic signed [21:0] loop_output,
  output logic               legal,
  output logic               same,
  output logic               invariant
);

  // Environment of the queue check
  logic               pair_valid;
  logic signed [11:0] pair_i;
  logic signed [11:0] pair_q;
  logic               pair_restart;
  logic               i_rd_en;
  logic               q_rd_en;
  logic               i_flush;
  logic               q_flush;
  logic               nco_strobe;
  logic [7:0]         nco_mu;
  logic [23:0]        step;

  sample_pairing u_sample_pairing (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .i_ready        (i_ready),
    .i_rd_valid     (i_rd_valid),
    .i_rd_word      (i_rd_word),
    .i_rd_en        (i_rd_en),
    .i_overflow     (i_overflow),
    .i_dead         (i_dead),
    .i_flush        (i_flush),
    .q_ready        (q_ready),
    .q_rd_valid     (q_rd_valid),
    .q_rd_word      (q_rd_word),
    .q_rd_en        (q_rd_en),
    .q_overflow     (q_overflow),
    .q_dead         (q_dead),
    .q_flush        (q_flush),
    .smp_valid      (pair_valid),
    .smp_i          (pair_i),
    .smp_q          (pair_q),
    .stream_restart (pair_restart)
  );

  assign step = 24'h800000 + 24'($signed(loop_output));

  nco_model u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (pair_restart),
    .smp_valid  (pair_valid),
    .step       (step),
    .nco_strobe (nco_strobe),
    .nco_mu     (nco_mu)
  );

  // Inputs of both copies
  logic               restart;
  logic               smp_valid;
  logic signed [11:0] smp_i;
  logic signed [11:0] smp_q;
  logic               strobe;
  logic [7:0]         mu;

  assign restart   = NO_LOSS ? free_restart   : pair_restart;
  assign smp_valid = NO_LOSS ? free_smp_valid : pair_valid;
  assign smp_i     = NO_LOSS ? free_smp_i     : pair_i;
  assign smp_q     = NO_LOSS ? free_smp_q     : pair_q;
  assign strobe    = NO_LOSS ? free_strobe    : nco_strobe;
  assign mu        = NO_LOSS ? free_mu        : nco_mu;

  logic              rtl_ted_valid;
  logic signed [9:0] rtl_ted_on_i;
  logic signed [9:0] rtl_ted_on_q;
  logic signed [9:0] rtl_ted_mid_i;
  logic signed [9:0] rtl_ted_mid_q;
  logic              rtl_sym_valid;
  logic signed [9:0] rtl_sym_i;
  logic signed [9:0] rtl_sym_q;
  logic              mutant_ted_valid;
  logic signed [9:0] mutant_ted_on_i;
  logic signed [9:0] mutant_ted_on_q;
  logic signed [9:0] mutant_ted_mid_i;
  logic signed [9:0] mutant_ted_mid_q;
  logic              mutant_sym_valid;
  logic signed [9:0] mutant_sym_i;
  logic signed [9:0] mutant_sym_q;

  interpolator u_rtl (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .restart    (restart),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .nco_strobe (strobe),
    .nco_mu     (mu),
    .ted_valid  (rtl_ted_valid),
    .ted_on_i   (rtl_ted_on_i),
    .ted_on_q   (rtl_ted_on_q),
    .ted_mid_i  (rtl_ted_mid_i),
    .ted_mid_q  (rtl_ted_mid_q),
    .sym_valid  (rtl_sym_valid),
    .sym_i      (rtl_sym_i),
    .sym_q      (rtl_sym_q)
  );

  interpolator_mutant_5 u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .restart    (restart),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .nco_strobe (strobe),
    .nco_mu     (mu),
    .ted_valid  (mutant_ted_valid),
    .ted_on_i   (mutant_ted_on_i),
    .ted_on_q   (mutant_ted_on_q),
    .ted_mid_i  (mutant_ted_mid_i),
    .ted_mid_q  (mutant_ted_mid_q),
    .sym_valid  (mutant_sym_valid),
    .sym_i      (mutant_sym_i),
    .sym_q      (mutant_sym_q)
  );

  // Registers outside the datapath. The script feeds both queues from the design's
  // interpolants, so the datapath registers are not compared.
  logic state_equal;

  assign state_equal = (u_rtl.rst_q == u_mutant.rst_q)
                    && (u_rtl.strobe_hold == u_mutant.strobe_hold)
                    && (u_rtl.hist_strobe == u_mutant.hist_strobe)
                    && (u_rtl.coef_valid == u_mutant.coef_valid)
                    && (u_rtl.sum2_valid == u_mutant.sum2_valid)
                    && (u_rtl.sum1_valid == u_mutant.sum1_valid)
                    && (u_rtl.ted_valid == u_mutant.ted_valid)
                    && (u_rtl.sym_new == u_mutant.sym_new)
                    && (u_rtl.queue_i == u_mutant.queue_i)
                    && (u_rtl.queue_q == u_mutant.queue_q)
                    && (u_rtl.queue_count == u_mutant.queue_count)
                    && (u_rtl.sym_valid == u_mutant.sym_valid)
                    && (u_rtl.sym_i == u_mutant.sym_i)
                    && (u_rtl.sym_q == u_mutant.sym_q)
                    && (u_rtl.u_step_gate.u_icg.enable_latch == u_mutant.u_step_gate.u_icg.enable_latch)
                    && (u_rtl.u_coef_gate.u_icg.enable_latch == u_mutant.u_coef_gate.u_icg.enable_latch)
                    && (u_rtl.u_sum2_gate.u_icg.enable_latch == u_mutant.u_sum2_gate.u_icg.enable_latch)
                    && (u_rtl.u_sum1_gate.u_icg.enable_latch == u_mutant.u_sum1_gate.u_icg.enable_latch)
                    && (u_rtl.u_ted_gate.u_icg.enable_latch == u_mutant.u_ted_gate.u_icg.enable_latch)
                    && (u_rtl.u_queue_gate.u_icg.enable_latch == u_mutant.u_queue_gate.u_icg.enable_latch);

  // Sample arrivals as in the queue check, with runs of at most 16 samples
  logic [5:0] credit = 6'd16;
  logic [7:0] credit_next;

  assign credit_next = 8'(credit) + 8'd16 - (pair_valid ? 8'd17 : 8'd0);

  always_ff @(posedge clk) begin
    credit <= (credit_next > 8'd16) ? 6'd16 : credit_next[5:0];
  end

  // Both copies start in one state after a reset
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  logic environment_legal;
  logic start_legal;

  assign start_legal = (cycle != 2'd0 || (state_equal && !u_sample_pairing.rst_q && !u_nco.rst_q && !u_rtl.rst_q))
                    && (cycle >= 2'd2 || !rst_n);

  assign environment_legal = NO_LOSS ? (u_rtl.clear || !u_rtl.queue_lost)
                                     : (step == 24'(STEP_MAX) && credit <= 6'd16 && !credit_next[7]
                                        && (cycle < 2'd2 || rst_n));

  assign legal = start_legal && environment_legal;

  // The timing error outputs come from the datapath, which the script shares
  assign same = (cycle != 2'd3)
             || (rtl_sym_valid == mutant_sym_valid
                 && (!rtl_sym_valid || (rtl_sym_i == mutant_sym_i && rtl_sym_q == mutant_sym_q)));

  assign invariant = (cycle != 2'd3) || !NO_LOSS || state_equal;

endmodule
