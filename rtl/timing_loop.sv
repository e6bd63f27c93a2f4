// Gardner timing error, proportional-integral loop filter and NCO. Like the
// interpolator, the pipeline advances once per accepted sample, so the error of
// a strobe at sample n reaches the NCO step W at sample step n + 12 whatever the
// idle cycles between samples. The NCO decides each sample's strobe and mu from
// its phase and the current step, and hands them to the interpolator registered.
module timing_loop (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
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
  output logic              nco_strobe,
  output logic [7:0]        nco_mu
);

  // Loop values are held to -2^21 .. 2^21 - 1, which keeps W between 0.375 and 0.625
  function automatic logic signed [21:0] clamp22(input logic signed [22:0] value);
    if (value[22] != value[21]) begin
      return value[22] ? 22'sh200000 : 22'sh1fffff;
    end
    return value[21:0];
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
  logic diff_clk;
  logic error_clk;
  logic shift_clk;
  logic integ_clk;
  logic filter_clk;
  logic diff_valid;
  logic error_valid;
  logic shift_valid;
  logic integ_valid;

  clock_gate u_step_gate  (.clk(clk), .enable(smp_valid | clear),               .test_enable(scan_en), .gclk(step_clk));
  clock_gate u_diff_gate  (.clk(clk), .enable((smp_valid & ted_valid) | clear),   .test_enable(scan_en), .gclk(diff_clk));
  clock_gate u_error_gate (.clk(clk), .enable(smp_valid & diff_valid),            .test_enable(scan_en), .gclk(error_clk));
  clock_gate u_shift_gate (.clk(clk), .enable(smp_valid & error_valid),           .test_enable(scan_en), .gclk(shift_clk));
  clock_gate u_integ_gate (.clk(clk), .enable((smp_valid & shift_valid) | clear), .test_enable(scan_en), .gclk(integ_clk));
  clock_gate u_filter_gate(.clk(clk), .enable((smp_valid & integ_valid) | clear), .test_enable(scan_en), .gclk(filter_clk));

  // Stage valid flags
  always_ff @(posedge step_clk) begin
    if (clear) begin
      diff_valid <= 1'b0;
      error_valid <= 1'b0;
      shift_valid <= 1'b0;
      integ_valid <= 1'b0;
    end else begin
      diff_valid <= ted_valid;
      error_valid <= diff_valid;
      shift_valid <= error_valid;
      integ_valid <= shift_valid;
    end
  end

  // Symbol differences s(k) - s(k - 1)
  logic signed [9:0]  last_on_i;
  logic signed [9:0]  last_on_q;
  logic signed [10:0] diff_i;
  logic signed [10:0] diff_q;
  logic signed [9:0]  diff_mid_i;
  logic signed [9:0]  diff_mid_q;

  always_ff @(posedge diff_clk) begin
    if (clear) begin
      last_on_i <= '0;
      last_on_q <= '0;
    end else begin
      last_on_i <= ted_on_i;
      last_on_q <= ted_on_q;
    end
  end

  always_ff @(posedge diff_clk) begin
    diff_i <= 11'(ted_on_i) - 11'(last_on_i);
    diff_q <= 11'(ted_on_q) - 11'(last_on_q);
    diff_mid_i <= ted_mid_i;
    diff_mid_q <= ted_mid_q;
  end

  // Timing error
  logic signed [21:0] error;

  always_ff @(posedge error_clk) begin
    error <= 22'(diff_mid_i) * 22'(diff_i) + 22'(diff_mid_q) * 22'(diff_q);
  end

  // Gain shifts
  logic signed [21:0] error_ki;
  logic signed [21:0] error_kp;

  always_ff @(posedge shift_clk) begin
    error_ki <= error >>> ki_shift;
    error_kp <= error >>> kp_shift;
  end

  // Integrator
  logic signed [21:0] integ;
  logic signed [21:0] integ_kp;

  always_ff @(posedge integ_clk) begin
    if (clear) begin
      integ <= '0;
    end else begin
      integ <= clamp22(23'(integ) + 23'(error_ki));
    end
  end

  always_ff @(posedge integ_clk) begin
    integ_kp <= error_kp;
  end

  // Filter output v
  logic signed [21:0] filter_out;

  always_ff @(posedge filter_clk) begin
    if (clear) begin
      filter_out <= '0;
    end else begin
      filter_out <= clamp22(23'(integ_kp) + 23'(integ));
    end
  end

  // NCO: W = 2^23 + v, strobe when eta < W
  logic [23:0] eta;
  logic [23:0] nco_step;
  logic [24:0] eta_diff;
  logic        strobe_now;
  logic [7:0]  mu_now;

  assign nco_step = {~filter_out[21], filter_out[21], filter_out[21:0]};
  assign eta_diff = {1'b0, eta} - {1'b0, nco_step};
  assign strobe_now = eta_diff[24];
  assign mu_now = eta[23] ? 8'hff : eta[22:15];

  always_ff @(posedge step_clk) begin
    if (clear) begin
      eta <= '0;
      nco_strobe <= 1'b0;
      nco_mu <= '0;
    end else begin
      eta <= eta_diff[23:0];
      nco_strobe <= strobe_now;
      nco_mu <= mu_now;
    end
  end

  // Loop latency checks. The first counts sample steps: the error of a strobe
  // decided at step n must load v at step n + 11, nine steps after x[n + 2]
  // completes it, so that W(n + 12) is the first step to include it. The second
  // counts core cycles while both lanes run: a sample first takes part in the
  // error of a strobe decided at its own step or earlier, so the update must be
  // usable within 16 cycles of step n. That bound needs samples at the lanes'
  // rate, which leaves at most one idle cycle between steps. A stopped
  // forwarded clock holds the pipeline for as long as it stops, so a window
  // with a step after more than two idle cycles is not counted.
  localparam logic [7:0] MAX_IDLE = 8'd2;

  logic        filter_load;
  logic [10:0] strobe_steps;
  logic [7:0]  cycle_count;
  logic [7:0]  step_cycle [11];
  logic [7:0]  update_cycles;
  logic [7:0]  idle_cycles;
  logic [9:0]  step_late;
  logic        window_late;

  assign filter_load = smp_valid & integ_valid;
  assign update_cycles = cycle_count - step_cycle[10] + 8'd1;
  assign window_late = (|step_late) | (idle_cycles > MAX_IDLE);

  always_ff @(posedge clk) begin
    if (clear) begin
      cycle_count <= '0;
      strobe_steps <= '0;
      idle_cycles <= '0;
      step_late <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (smp_valid) begin
        strobe_steps <= {strobe_steps[9:0], strobe_now};
        idle_cycles <= '0;
        step_late <= {step_late[8:0], idle_cycles > MAX_IDLE};
      end else if (idle_cycles != 8'hff) begin
        idle_cycles <= idle_cycles + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      step_cycle[0] <= cycle_count;
      for (int k = 1; k < 11; k++) begin
        step_cycle[k] <= step_cycle[k-1];
      end
    end
  end

  assert property (@(posedge clk) disable iff (clear) smp_valid |-> (filter_load == strobe_steps[10]))
    else $error("timing_loop: error did not reach the NCO at sample step n + 12");

  assert property (@(posedge clk) disable iff (clear) (filter_load && lanes_running && !window_late) |-> (update_cycles <= 8'd16))
    else $error("timing_loop: NCO update %0d cycles after its earliest sample", update_cycles);

endmodule
