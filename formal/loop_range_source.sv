// Sample pairing and timing loop feeding the interpolator, with the lane arrival bound
module loop_range_source #(
  parameter int RATE_GAIN = 2001,
  parameter int RATE_COST = 4250,
  parameter int CREDIT_MAX = 6251,
  parameter int STROBE_GAIN = 1087,
  parameter int STROBE_COST = 2048
) (
  input  logic               clk,
  input  logic               rst_n,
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
  input  logic               lanes_running,
  input  logic [4:0]         kp_shift,
  input  logic [4:0]         ki_shift,
  input  logic               ted_valid,
  input  logic signed [9:0]  ted_on_i,
  input  logic signed [9:0]  ted_on_q,
  input  logic signed [9:0]  ted_mid_i,
  input  logic signed [9:0]  ted_mid_q,
  output logic               smp_valid,
  output logic signed [11:0] smp_i,
  output logic signed [11:0] smp_q,
  output logic               stream_restart,
  output logic               nco_strobe,
  output logic [7:0]         nco_mu,
  output logic signed [21:0] loop_output,
  output logic               start_reset,
  output logic               arrival_legal
);

  logic i_rd_en;
  logic q_rd_en;
  logic i_flush;
  logic q_flush;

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
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .stream_restart (stream_restart)
  );

  // Timing errors come from free interpolants, not from the interpolator
  timing_loop u_timing_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .restart       (stream_restart),
    .smp_valid     (smp_valid),
    .lanes_running (lanes_running),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .ted_valid     (ted_valid),
    .ted_on_i      (ted_on_i),
    .ted_on_q      (ted_on_q),
    .ted_mid_i     (ted_mid_i),
    .ted_mid_q     (ted_mid_q),
    .nco_strobe    (nco_strobe),
    .nco_mu        (nco_mu)
  );

  assign loop_output = u_timing_loop.filter_out;
  assign start_reset = !u_sample_pairing.rst_q && !u_timing_loop.rst_q;

  logic clear;

  assign clear = stream_restart | ~u_sample_pairing.rst_q;

  // Strobe credit, for the helper invariants only. STROBE_GAIN 2^13 is at least W, and
  // STROBE_COST 2^13 is one NCO turn.
  localparam int STROBE_WIDTH = $clog2(2 * STROBE_COST + STROBE_GAIN + 1) + 1;

  logic [STROBE_WIDTH-1:0] strobe_credit = STROBE_WIDTH'(STROBE_COST);
  logic [STROBE_WIDTH-1:0] strobe_next;
  logic                    strobe_short;

  assign strobe_short = (strobe_credit + STROBE_WIDTH'(STROBE_GAIN)) < (nco_strobe ? STROBE_WIDTH'(STROBE_COST) : STROBE_WIDTH'(0));
  assign strobe_next = strobe_credit + STROBE_WIDTH'(STROBE_GAIN) - (nco_strobe ? STROBE_WIDTH'(STROBE_COST) : STROBE_WIDTH'(0));

  always_ff @(posedge clk) begin
    if (clear || (smp_valid && strobe_next > STROBE_WIDTH'(STROBE_COST))) begin
      strobe_credit <= STROBE_WIDTH'(STROBE_COST);
    end else if (smp_valid) begin
      strobe_credit <= strobe_next;
    end
  end

  // Lane arrival bound on the pairing unit's reads, in 1/RATE_COST of a read. It
  // refills at a restart, since the interpolator and the loop restart as well.
  localparam int WIDTH = $clog2(CREDIT_MAX + RATE_GAIN + 1) + 1;

  logic [WIDTH-1:0] credit = WIDTH'(CREDIT_MAX);
  logic [WIDTH-1:0] credit_next;
  logic             credit_short;

  assign credit_short = (credit + WIDTH'(RATE_GAIN)) < (u_sample_pairing.take ? WIDTH'(RATE_COST) : WIDTH'(0));
  assign credit_next = credit + WIDTH'(RATE_GAIN) - (u_sample_pairing.take ? WIDTH'(RATE_COST) : WIDTH'(0));

  always_ff @(posedge clk) begin
    if (clear || credit_next > WIDTH'(CREDIT_MAX)) begin
      credit <= WIDTH'(CREDIT_MAX);
    end else begin
      credit <= credit_next;
    end
  end

  assign arrival_legal = clear || (credit <= WIDTH'(CREDIT_MAX) && !credit_short);

endmodule
