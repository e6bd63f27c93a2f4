// Helper invariants of the release 3.0 loop assertions (Formal checks, section Release 3.0 core at 870 ps)
module fast_helpers #(
  parameter int SLOW_GAIN = 870,
  parameter int SLOW_COST = 2001,
  parameter int LAG_WIDTH = 14
) (
  input  logic                        clk,
  input  logic                        clear,
  input  logic [2:0]                  rst_q,
  input  logic [10:0]                 strobe_steps,
  input  logic [10:0]                 chain,
  input  logic                        smp_valid,
  input  logic                        second_half,
  input  logic [2:0]                  since_clear,
  input  logic                        slow_started,
  input  logic signed [LAG_WIDTH-1:0] slow_lag,
  input  logic [7:0]                  cycle_count,
  input  logic [7:0]                  step_cycle [11],
  input  logic [7:0]                  idle_cycles,
  input  logic [9:0]                  step_late,
  output logic                        holds
);

  localparam int G = SLOW_GAIN;
  localparam int C = SLOW_COST;

  // Sample steps since the last clear, 12 and 13 alternating once past 11 so that the parity stays
  logic [3:0] steps = '0;

  always_ff @(posedge clk) begin
    if (clear) begin
      steps <= '0;
    end else if (smp_valid) begin
      steps <= (steps == 4'd13) ? 4'd12 : steps + 4'd1;
    end
  end

  // The current cycle is the first sample of the read of the last cycle (case X), the second
  // sample of the read two cycles back (case Y), or carries no sample (case Z). Entry k of
  // step_cycle is then the first or second sample of the read back(k) reads back, counting the
  // last read so far as 0, and that read took place age + 1 or age + 2 cycles ago.
  logic case_x;
  logic case_y;
  logic case_z;

  assign case_x = second_half;
  assign case_y = smp_valid && !second_half;
  assign case_z = !smp_valid;

  logic ages_ok;
  logic lag_ok;

  always_comb begin
    int age;
    int age_before;
    int back;
    logic first;

    ages_ok = 1'b1;
    lag_ok = 1'b1;
    for (int k = 0; k < 11; k++) begin
      age = int'(8'(cycle_count - step_cycle[k]));
      age_before = (k == 0) ? 0 : int'(8'(cycle_count - step_cycle[k-1]));
      if (case_x) begin
        back = k / 2 + 1;
        first = (k % 2) == 1;
      end else if (case_y) begin
        back = (k + 1) / 2;
        first = (k % 2) == 0;
      end else begin
        back = k / 2;
        first = (k % 2) == 1;
      end
      if (k < int'(steps)) begin
        // Recorded steps are in order, a pair's samples on consecutive cycles
        ages_ok &= age > age_before;
        if (first && k > 0) begin
          ages_ok &= age == age_before + 1;
        end
        // The lag covers every read of the stream: SLOW_GAIN (t - r) - SLOW_COST (back + 1)
        lag_ok &= int'(slow_lag) >= G * (age + (first ? 1 : 2)) - C * (back + 1);
      end
    end
  end

  // Only the first step after a clear comes after more than two idle cycles, and no read
  // takes place in the three cycles after a clear
  logic late_ok;

  always_comb begin
    late_ok = 1'b1;
    for (int k = 0; k < 10; k++) begin
      late_ok &= step_late[k] == (k + 1 == int'(steps));
    end
  end

  logic stream_ok;

  assign stream_ok = (steps == 4'd0)
                     ? (slow_started == second_half && smp_valid == second_half
                        && 9'(idle_cycles) + 9'd1 >= 9'(since_clear)
                        && (!second_half || since_clear == 3'd4))
                     : (slow_started && idle_cycles == 8'(cycle_count - step_cycle[0]) - 8'd1
                        && (steps[0] == case_y));

  // A read's lag is below 3 SLOW_GAIN - SLOW_COST on the next cycle and 4 SLOW_GAIN - SLOW_COST
  // on the one after
  logic slow_ok;

  assign slow_ok = slow_started ? (slow_lag >= LAG_WIDTH'(G - C) && slow_lag < LAG_WIDTH'(2 * G)
                                   && (!case_x || slow_lag < LAG_WIDTH'(3 * G - C))
                                   && (!case_y || slow_lag < LAG_WIDTH'(4 * G - C)))
                                : slow_lag == '0;

  // The units take the same reset on the same edge. A strobe decided at step n passes eleven
  // stage flags, nco_strobe to integ_valid, one per sample step, as strobe_steps records it.
  assign holds = (rst_q == 3'b000 || rst_q == 3'b111)
              && strobe_steps == chain && steps <= 4'd13
              && (clear || (slow_ok && stream_ok && late_ok && ages_ok && lag_ok));

endmodule
