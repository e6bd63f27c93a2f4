// Symbol queue of the interpolator against the sample arrivals and the NCO step
module queue_check #(
  parameter int STEP_MAX = 8912896,
  parameter int STEP_HOLD = 0,
  parameter int RUN_MAX = 16,
  parameter int NOMINAL = 0,
  parameter int FILL_MAX = 3
) (
  input  logic        rst_n,
  input  logic        i_ready,
  input  logic        i_rd_valid,
  input  logic [23:0] i_rd_word,
  input  logic        i_overflow,
  input  logic        i_dead,
  input  logic        q_ready,
  input  logic        q_rd_valid,
  input  logic [23:0] q_rd_word,
  input  logic        q_overflow,
  input  logic        q_dead,
  input  logic signed [21:0] loop_output
);

  logic clk;

  clock_source u_clock (.clk(clk));

  // Units under check
  logic              smp_valid;
  logic signed [11:0] smp_i;
  logic signed [11:0] smp_q;
  logic              stream_restart;
  logic              i_rd_en;
  logic              q_rd_en;
  logic              i_flush;
  logic              q_flush;
  logic              nco_strobe;
  logic [7:0]        nco_mu;
  logic              ted_valid;
  logic signed [9:0] ted_on_i;
  logic signed [9:0] ted_on_q;
  logic signed [9:0] ted_mid_i;
  logic signed [9:0] ted_mid_q;
  logic              sym_valid;
  logic signed [9:0] sym_i;
  logic signed [9:0] sym_q;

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

  interpolator u_interpolator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .restart   (stream_restart),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .nco_strobe(nco_strobe),
    .nco_mu    (nco_mu),
    .ted_valid (ted_valid),
    .ted_on_i  (ted_on_i),
    .ted_on_q  (ted_on_q),
    .ted_mid_i (ted_mid_i),
    .ted_mid_q (ted_mid_q),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q)
  );

  // The NCO as the timing loop has it, with the loop filter output v free
  logic [23:0] step;

  assign step = 24'h800000 + 24'($signed(loop_output));

  nco_model u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (stream_restart),
    .smp_valid  (smp_valid),
    .step       (step),
    .nco_strobe (nco_strobe),
    .nco_mu     (nco_mu)
  );

  // Reset at the start of every trace
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (cycle < 2'd2) begin
      assume (!rst_n);
    end
    if (cycle == 2'd0) begin
      assume (!u_sample_pairing.rst_q && !u_interpolator.rst_q && !u_nco.rst_q);
    end
  end

  // NCO step bound on every cycle, or the step held at the bound
  always @(posedge clk) begin
    assume (step <= 24'(STEP_MAX));
    if (STEP_HOLD) begin
      assume (step == 24'(STEP_MAX));
    end
  end

  // Sample arrivals. The credit counts seventeenths of a sample: it gains 16 a cycle,
  // a sample takes 17, and it holds at most RUN_MAX. No run of samples is then longer
  // than RUN_MAX, and L cycles carry at most (RUN_MAX + 16 L) / 17 samples. RUN_MAX = 16
  // is exactly one idle cycle in every 17 cycles.
  logic [5:0] credit = 6'(RUN_MAX);
  logic [7:0] credit_next;

  assign credit_next = 8'(credit) + 8'd16 - (smp_valid ? 8'd17 : 8'd0);

  always_ff @(posedge clk) begin
    credit <= (credit_next > 8'(RUN_MAX)) ? 6'(RUN_MAX) : credit_next[5:0];
  end

  always @(posedge clk) begin
    assume (credit <= 6'(RUN_MAX));
    assume (!credit_next[7]);
  end

  // Lane pattern at the nominal rate: once samples flow, 16 on consecutive cycles and one idle
  logic flowing = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flowing <= 1'b0;
    end else if (smp_valid) begin
      flowing <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (NOMINAL && flowing) begin
      assume (smp_valid == (credit != 6'd0));
    end
  end

  // Queue fill
  always @(posedge clk) begin
    if (cycle == 2'd3) begin
      cover (u_interpolator.queue_count == 2'd1);
    end
    if (cycle == 2'd3 && !u_interpolator.clear) begin
      assert (u_interpolator.queue_count <= 2'(FILL_MAX));
    end
  end

endmodule
