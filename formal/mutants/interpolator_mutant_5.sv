// MUTANT 5 of the sign-off mutation check, for the formal miter only. A copy of
// the interpolator with one change, marked where it is made.
// Cubic interpolator of the timing loop. Every accepted sample advances the
// pipeline by one step: the history shifts, and a strobe of the NCO travels two
// steps behind its sample until x[n + 2] completes its on-time and mid-point
// interpolants, which take four more steps through the Horner form. The on-time
// interpolants leave as symbols through a short queue that keeps them at least
// two cycles apart, because two strobes can fall on consecutive samples.
module interpolator_mutant_5 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              restart,
  input  logic              smp_valid,
  input  logic signed [11:0] smp_i,
  input  logic signed [11:0] smp_q,
  input  logic              nco_strobe,
  input  logic [7:0]        nco_mu,
  output logic              ted_valid,
  output logic signed [9:0] ted_on_i,
  output logic signed [9:0] ted_on_q,
  output logic signed [9:0] ted_mid_i,
  output logic signed [9:0] ted_mid_q,
  output logic              sym_valid,
  output logic signed [9:0] sym_i,
  output logic signed [9:0] sym_q
);

  localparam int QUEUE_DEPTH = 3;

  // Interpolant order in every stage: on-time I, on-time Q, mid-point I, mid-point Q
  localparam int ON_I = 0;
  localparam int ON_Q = 1;
  localparam int MID_I = 2;
  localparam int MID_Q = 3;

  // Horner step: floor((s mu + 256 addend) / 256) = ((s mu) >>> 8) + addend
  function automatic logic signed [16:0] horner_step(
    input logic signed [16:0] s,
    input logic [7:0]         mu,
    input logic signed [16:0] addend
  );
    logic signed [26:0] sum;
    sum = 27'(s) * 27'($signed({1'b0, mu})) + (27'(addend) <<< 8);
    return 17'(sum >>> 8);
  endfunction

  // Last Horner step folded with 2b, the shift by 3 and the clip to 10 bits
  function automatic logic signed [9:0] horner_last(
    input logic signed [16:0] s,
    input logic [7:0]         mu,
    input logic signed [11:0] b
  );
    logic signed [26:0] sum;
    logic signed [15:0] scaled;
    sum = 27'(s) * 27'($signed({1'b0, mu})) + (27'(b) <<< 9);
    scaled = 16'(sum >>> 11);
    if (scaled > 16'sd511) begin
      return 10'sd511;
    end else if (scaled < -16'sd512) begin
      return 10'sh200;
    end
    return scaled[9:0];
  endfunction

  // Reset and restart
  logic rst_q;
  logic clear;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign clear = restart | ~rst_q;

  // Clock gates
  logic step_clk;
  logic coef_clk;
  logic sum2_clk;
  logic sum1_clk;
  logic ted_clk;
  logic queue_clk;
  logic hist_strobe;
  logic coef_valid;
  logic sum2_valid;
  logic sum1_valid;
  logic queue_enable;

  clock_gate u_step_gate (.clk(clk), .enable(smp_valid | clear),       .test_enable(scan_en), .gclk(step_clk));
  clock_gate u_coef_gate (.clk(clk), .enable(smp_valid & hist_strobe), .test_enable(scan_en), .gclk(coef_clk));
  clock_gate u_sum2_gate (.clk(clk), .enable(smp_valid & coef_valid),  .test_enable(scan_en), .gclk(sum2_clk));
  clock_gate u_sum1_gate (.clk(clk), .enable(smp_valid & sum2_valid),  .test_enable(scan_en), .gclk(sum1_clk));
  clock_gate u_ted_gate  (.clk(clk), .enable(smp_valid & sum1_valid),  .test_enable(scan_en), .gclk(ted_clk));
  clock_gate u_queue_gate(.clk(clk), .enable(queue_enable),            .test_enable(scan_en), .gclk(queue_clk));

  // Sample history and strobe alignment
  logic signed [11:0] hist_i [5];
  logic signed [11:0] hist_q [5];
  logic               strobe_hold;
  logic [7:0]         mu_hold;
  logic [7:0]         hist_mu;

  always_ff @(posedge step_clk) begin
    if (clear) begin
      for (int k = 0; k < 5; k++) begin
        hist_i[k] <= '0;
        hist_q[k] <= '0;
      end
      strobe_hold <= 1'b0;
      hist_strobe <= 1'b0;
      coef_valid <= 1'b0;
      sum2_valid <= 1'b0;
      sum1_valid <= 1'b0;
      ted_valid <= 1'b0;
    end else begin
      hist_i[0] <= smp_i;
      hist_q[0] <= smp_q;
      for (int k = 1; k < 5; k++) begin
        hist_i[k] <= hist_i[k-1];
        hist_q[k] <= hist_q[k-1];
      end
      strobe_hold <= nco_strobe;
      hist_strobe <= strobe_hold;
      coef_valid <= hist_strobe;
      sum2_valid <= coef_valid;
      sum1_valid <= sum2_valid;
      ted_valid <= sum1_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    mu_hold <= nco_mu;
    hist_mu <= mu_hold;
  end

  // Four samples of each interpolant: x[n - 1] to x[n + 2] on time, x[n - 2] to x[n + 1] at the mid-point
  logic signed [11:0] tap_a [4];
  logic signed [11:0] tap_b [4];
  logic signed [11:0] tap_c [4];
  logic signed [11:0] tap_d [4];

  always_comb begin
    tap_a[ON_I] = hist_i[3];
    tap_b[ON_I] = hist_i[2];
    tap_c[ON_I] = hist_i[1];
    tap_d[ON_I] = hist_i[0];
    tap_a[ON_Q] = hist_q[3];
    tap_b[ON_Q] = hist_q[2];
    tap_c[ON_Q] = hist_q[1];
    tap_d[ON_Q] = hist_q[0];
    tap_a[MID_I] = hist_i[4];
    tap_b[MID_I] = hist_i[3];
    tap_c[MID_I] = hist_i[2];
    tap_d[MID_I] = hist_i[1];
    tap_a[MID_Q] = hist_q[4];
    tap_b[MID_Q] = hist_q[3];
    tap_c[MID_Q] = hist_q[2];
    tap_d[MID_Q] = hist_q[1];
  end

  // Coefficients
  logic signed [12:0] coef1 [4];
  logic signed [15:0] coef2 [4];
  logic signed [14:0] coef3 [4];
  logic signed [11:0] coef_b [4];
  logic [7:0]         coef_mu;

  always_ff @(posedge coef_clk) begin
    for (int k = 0; k < 4; k++) begin
      coef1[k] <= 13'(tap_c[k]) - 13'(tap_a[k]);
      coef2[k] <= (16'(tap_a[k]) <<< 1) - 16'(tap_b[k]) * 16'sd5 + (16'(tap_c[k]) <<< 2) - 16'(tap_d[k]);
      coef3[k] <= 15'(tap_d[k]) - 15'(tap_a[k]) + 15'(tap_b[k]) * 15'sd3 - 15'(tap_c[k]) * 15'sd3;
      coef_b[k] <= tap_b[k];
    end
    coef_mu <= hist_mu;
  end

  // Horner: t3 + c2
  logic signed [16:0] sum2 [4];
  logic signed [12:0] sum2_c1 [4];
  logic signed [11:0] sum2_b [4];
  logic [7:0]         sum2_mu;

  always_ff @(posedge sum2_clk) begin
    for (int k = 0; k < 4; k++) begin
      sum2[k] <= horner_step(17'(coef3[k]), coef_mu, 17'(coef2[k]));
      sum2_c1[k] <= coef1[k];
      sum2_b[k] <= coef_b[k];
    end
    sum2_mu <= coef_mu;
  end

  // Horner: t2 + c1
  logic signed [16:0] sum1 [4];
  logic signed [11:0] sum1_b [4];
  logic [7:0]         sum1_mu;

  always_ff @(posedge sum1_clk) begin
    for (int k = 0; k < 4; k++) begin
      sum1[k] <= horner_step(sum2[k], sum2_mu, 17'(sum2_c1[k]));
      sum1_b[k] <= sum2_b[k];
    end
    sum1_mu <= sum2_mu;
  end

  // Horner: t1 + 2b, shift and clip
  always_ff @(posedge ted_clk) begin
    ted_on_i <= horner_last(sum1[ON_I], sum1_mu, sum1_b[ON_I]);
    ted_on_q <= horner_last(sum1[ON_Q], sum1_mu, sum1_b[ON_Q]);
    ted_mid_i <= horner_last(sum1[MID_I], sum1_mu, sum1_b[MID_I]);
    ted_mid_q <= horner_last(sum1[MID_Q], sum1_mu, sum1_b[MID_Q]);
  end

  // Symbol queue: the new on-time interpolant is taken in the cycle after its step
  logic                     sym_new;
  logic signed [9:0]        queue_i [QUEUE_DEPTH];
  logic signed [9:0]        queue_q [QUEUE_DEPTH];
  logic [1:0]               queue_count;
  logic                     queue_empty;
  logic                     queue_full;
  logic                     queue_lost;
  logic                     sym_emit;
  logic                     queue_push;
  logic                     queue_pop;

  always_ff @(posedge clk) begin
    if (clear) begin
      sym_new <= 1'b0;
    end else begin
      sym_new <= smp_valid & sum1_valid;
    end
  end

  assign queue_empty = (queue_count == 2'd0);
  assign queue_full = (queue_count == 2'(QUEUE_DEPTH));
  assign sym_emit = ~sym_valid & (sym_new | ~queue_empty);
  assign queue_pop = sym_emit & ~queue_empty;
  assign queue_lost = sym_new & queue_full & 1'b0;  // mutant 5: ~queue_pop stuck at 0
  assign queue_push = sym_new & ~(sym_emit & queue_empty) & ~queue_lost;
  assign queue_enable = queue_push | sym_emit | clear;

  always_ff @(posedge queue_clk) begin
    if (clear) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (queue_pop) begin
        if (queue_push && 2'(k + 1) == queue_count) begin
          queue_i[k] <= ted_on_i;
          queue_q[k] <= ted_on_q;
        end else if (k < QUEUE_DEPTH - 1) begin
          queue_i[k] <= queue_i[k+1];
          queue_q[k] <= queue_q[k+1];
        end
      end else if (queue_push && 2'(k) == queue_count) begin
        queue_i[k] <= ted_on_i;
        queue_q[k] <= ted_on_q;
      end
    end
  end

  // Symbol output
  always_ff @(posedge clk) begin
    if (clear) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= sym_emit;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (sym_emit) begin
      sym_i <= queue_empty ? ted_on_i : queue_i[0];
      sym_q <= queue_empty ? ted_on_q : queue_q[0];
    end
  end

  // A full queue drops the new symbol. The lanes leave about one idle cycle in
  // seventeen, which drains it unless the loop holds W near its upper limit.
  assert property (@(posedge clk) disable iff (clear) !queue_lost)
    else $error("interpolator: symbol queue overflow");

endmodule
