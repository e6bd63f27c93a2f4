// Release 3.0 (core_clk at 870 ps): the symbol queue and the timing loop's own assertions behind
// the timing loop, with the lanes from 500 ppm slow to 500 ppm fast (Formal checks, section
// Release 3.0 core at 870 ps)
module fast_check #(
  // Upper bound on the pairing unit's reads (loop_range_source's credit), in 1/RATE_COST of a read
  parameter int RATE_GAIN = 174087,
  parameter int RATE_COST = 400000,
  parameter int CREDIT_MAX = 574087,
  // Lower bound on the reads: read j is less than j - i times SLOW_COST/SLOW_GAIN cycles plus two
  // after read i of the same stream
  parameter int SLOW_GAIN = 870,
  parameter int SLOW_COST = 2001,
  // The timing loop's bound on update_cycles (16 in the RTL)
  parameter int UPDATE_MAX = 16,
  // Asserted properties: bit 0 the queue, bit 1 the step assertion, bit 2 the cycle assertion
  parameter int ASSERTS = 7,
  parameter int HELPERS = 0,
  // Drive the model for the failing run on release 1.0's loop: reads as early as the credit
  // allows, no lane fault, and errors that take v to its upper limit
  parameter int DRIVE = 0,
  parameter int FILL_MAX = 3,
  parameter int COVER_UPDATE = 15,
  parameter int LOOP_MAX = 516095
) (
  input  logic clk,
  input  logic rst_n,
  input  logic i_ready,
  input  logic q_ready,
  output logic legal,
  output logic queue_ok,
  output logic step_ok,
  output logic update_ok,
  output logic invariant,
  output logic reach_update,
  output logic reach_queue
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
  logic               ted_valid;

  // The FIFO side, the gain shifts and the interpolants stay free. As in the design's top,
  // lanes_running is both lanes ready and ted_valid is the interpolator's.
  loop_range_source #(
    .RATE_GAIN  (RATE_GAIN),
    .RATE_COST  (RATE_COST),
    .CREDIT_MAX (CREDIT_MAX)
  ) u_source (
    .clk            (clk),
    .rst_n          (rst_n),
    .i_ready        (i_ready),
    .q_ready        (q_ready),
    .lanes_running  (i_ready & q_ready),
    .ted_valid      (ted_valid),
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
    .ted_valid  (ted_valid),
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

  logic clear;
  logic take;

  assign clear = u_source.clear;
  assign take = u_source.u_sample_pairing.take;

  // After a flush or a reset the lane FIFOs hold ready low for two cycles and rd_valid for
  // three (lane_fifo.sv), so no read takes place in the three cycles after a clear.
  logic [2:0] since_clear = '0;

  always_ff @(posedge clk) begin
    if (clear) begin
      since_clear <= 3'd1;
    end else if (since_clear != 3'd4) begin
      since_clear <= since_clear + 3'd1;
    end
  end

  // Lower bound on the reads of a stream, the lanes being at most 500 ppm slow: reads i < j
  // satisfy r_j - r_i < (j - i) SLOW_COST / SLOW_GAIN + 2. slow_lag is the largest
  // SLOW_GAIN (t - r_i) - SLOW_COST (j - i) over the stream's reads i, with j the read
  // that is due, and must stay below 2 SLOW_GAIN.
  localparam int LAG_WIDTH = $clog2(2 * SLOW_GAIN + SLOW_COST + 1) + 2;

  logic                        slow_started = 1'b0;
  logic signed [LAG_WIDTH-1:0] slow_lag = '0;
  logic                        slow_late;

  assign slow_late = slow_started && slow_lag >= LAG_WIDTH'(2 * SLOW_GAIN);

  always_ff @(posedge clk) begin
    if (clear) begin
      slow_started <= 1'b0;
      slow_lag <= '0;
    end else if (take) begin
      slow_started <= 1'b1;
      slow_lag <= ((slow_started && slow_lag > 0) ? slow_lag : LAG_WIDTH'(0))
                + LAG_WIDTH'(SLOW_GAIN) - LAG_WIDTH'(SLOW_COST);
    end else if (slow_started && !slow_late) begin
      slow_lag <= slow_lag + LAG_WIDTH'(SLOW_GAIN);
    end
  end

  // Reset in the first two cycles, then any rst_n
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  // DRIVE: both lanes ready without faults, a word in both FIFOs whenever the credit allows a
  // read, gain shifts of 0, and mid-point interpolants of the sign of their symbol difference,
  // so that every timing error is positive. A subset of the legal inputs.
  logic driven;
  logic word_due;
  logic signed [9:0] mid_i;
  logic signed [9:0] mid_q;

  assign word_due = since_clear == 3'd4 && u_source.credit + RATE_GAIN >= RATE_COST;
  assign mid_i = (u_source.ted_on_i >= u_source.u_timing_loop.last_on_i) ? 10'sd511 : -10'sd512;
  assign mid_q = (u_source.ted_on_q >= u_source.u_timing_loop.last_on_q) ? 10'sd511 : -10'sd512;
  assign driven = u_source.i_ready && u_source.q_ready
               && !u_source.i_overflow && !u_source.q_overflow && !u_source.i_dead && !u_source.q_dead
               && u_source.i_rd_valid == word_due && u_source.q_rd_valid == word_due
               && u_source.kp_shift == 5'd0 && u_source.ki_shift == 5'd0
               && u_source.ted_mid_i == mid_i && u_source.ted_mid_q == mid_q;

  assign legal = arrival_legal
              && (clear || (!slow_late && (!take || since_clear == 3'd4)))
              && (!DRIVE || cycle < 2'd2 || driven)
              && (cycle >= 2'd2 || !rst_n)
              && (cycle != 2'd0 || (start_reset && !u_interpolator.rst_q));

  // The interpolator's assertion and the timing loop's two assertions, on their own signals.
  // The SystemVerilog reader rejects the loop's |->, so each is restated as !(a) || (b).
  logic loop_clear;
  logic loop_counted;

  assign loop_clear = u_source.u_timing_loop.clear;
  assign loop_counted = u_source.u_timing_loop.filter_load && u_source.u_timing_loop.lanes_running
                     && !u_source.u_timing_loop.window_late;

  assign queue_ok = !ASSERTS[0] || (cycle != 2'd3) || u_interpolator.clear || !u_interpolator.queue_lost;
  assign step_ok = !ASSERTS[1] || (cycle != 2'd3) || loop_clear || !u_source.u_timing_loop.smp_valid
                || (u_source.u_timing_loop.filter_load == u_source.u_timing_loop.strobe_steps[10]);
  assign update_ok = !ASSERTS[2] || (cycle != 2'd3) || loop_clear || !loop_counted
                  || (u_source.u_timing_loop.update_cycles <= 8'(UPDATE_MAX));

  // Helper invariants of the loop assertions
  logic fast_hold;

  fast_helpers #(
    .SLOW_GAIN (SLOW_GAIN),
    .SLOW_COST (SLOW_COST),
    .LAG_WIDTH (LAG_WIDTH)
  ) u_fast_helpers (
    .clk           (clk),
    .clear         (clear),
    .rst_q         ({u_source.u_sample_pairing.rst_q, u_source.u_timing_loop.rst_q, u_interpolator.rst_q}),
    .strobe_steps  (u_source.u_timing_loop.strobe_steps),
    .chain         ({u_source.u_timing_loop.integ_valid, u_source.u_timing_loop.shift_valid,
                     u_source.u_timing_loop.error_valid, u_source.u_timing_loop.diff_valid,
                     u_interpolator.ted_valid, u_interpolator.sum1_valid, u_interpolator.sum2_valid,
                     u_interpolator.coef_valid, u_interpolator.hist_strobe, u_interpolator.strobe_hold,
                     nco_strobe}),
    .smp_valid     (smp_valid),
    .second_half   (u_source.u_sample_pairing.second_half),
    .since_clear   (since_clear),
    .slow_started  (slow_started),
    .slow_lag      (slow_lag),
    .cycle_count   (u_source.u_timing_loop.cycle_count),
    .step_cycle    (u_source.u_timing_loop.step_cycle),
    .idle_cycles   (u_source.u_timing_loop.idle_cycles),
    .step_late     (u_source.u_timing_loop.step_late),
    .holds         (fast_hold)
  );

  assign invariant = (cycle != 2'd3)
                  || ((u_interpolator.clear || u_interpolator.queue_count <= 2'(FILL_MAX))
                      && (!HELPERS || ((u_interpolator.clear || helpers_hold) && fast_hold)));

  // Covers: a counted update at COVER_UPDATE cycles, and a symbol queued while v is at its upper limit
  assign reach_update = (cycle == 2'd3) && !loop_clear && loop_counted
                     && u_source.u_timing_loop.update_cycles == 8'(COVER_UPDATE);
  assign reach_queue = (cycle == 2'd3) && !u_interpolator.clear && u_interpolator.queue_count != 2'd0
                    && loop_output == $signed(22'(LOOP_MAX));

endmodule
