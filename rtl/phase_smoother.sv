// Phase smoother. It keeps the last two field phases of the dwell and, with
// each new phase theta_(i+2), fits the least-squares line through the three and
// gives interval i its start angle a_0 and per-symbol step delta_i in a
// four-stage pipeline. When the estimator reports the close, the missing
// phases are extrapolated from the last measured one until every written
// interval of the dwell has its descriptor.
module phase_smoother (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        est_valid,
  input  logic [15:0] est_phase,
  input  logic        est_close,
  input  logic [5:0]  close_intervals,

  output logic        desc_valid,
  output logic [5:0]  desc_index,
  output logic [23:0] desc_phase,
  output logic [13:0] desc_step
);

  // The products by 10923 (1/6 of 2^16) and 5683 (128 / 1476 of 2^16) are taken
  // in two cycles, as 10 x 1092 + 3 and 3 x 529 + 4096.

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Phase window

  typedef enum logic [1:0] {
    TRACK,
    SLOPE,
    PRIME,
    EXTEND
  } mode_t;

  mode_t       mode;
  logic [15:0] window [2];
  logic [1:0]  filled;
  logic [5:0]  emitted;
  logic [5:0]  target;
  logic [15:0] slope;
  logic [15:0] ahead;
  logic        extend;
  logic        advance;
  logic        emit;
  logic        finish;
  logic [15:0] theta;
  logic        window_gclk;

  assign advance = est_valid | extend;
  assign emit    = advance & (filled == 2'd2);
  assign finish  = extend & emit & (emitted + 6'd1 == target);
  assign theta   = extend ? ahead : est_phase;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mode <= TRACK;
      extend <= 1'b0;
      filled <= '0;
      emitted <= '0;
    end else begin
      // extend repeats mode == EXTEND in a flop of its own, since it steers the phase mux
      extend <= (mode == PRIME) | (extend & ~finish);
      case (mode)
        TRACK: begin
          if (est_close) begin
            mode <= SLOPE;
          end
        end
        SLOPE: begin
          mode <= PRIME;
        end
        PRIME: begin
          mode <= EXTEND;
        end
        default: begin
          if (finish) begin
            mode <= TRACK;
          end
        end
      endcase

      // A dwell without a measured field has every theta at zero
      if (finish) begin
        filled <= '0;
      end else if ((mode == SLOPE) & (filled == 2'd0)) begin
        filled <= 2'd1;
      end else if (advance & (filled != 2'd2)) begin
        filled <= filled + 2'd1;
      end

      if (finish) begin
        emitted <= '0;
      end else if (emit) begin
        emitted <= emitted + 6'd1;
      end
    end
  end

  logic slope_gclk;
  logic ahead_gclk;

  always_ff @(posedge clk) begin
    if (est_close) begin
      target <= close_intervals;
    end
  end

  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (mode == SLOPE),
    .test_enable (scan_en),
    .gclk        (slope_gclk)
  );

  always_ff @(posedge slope_gclk) begin
    slope <= (filled == 2'd2) ? window[1] - window[0] : 16'd0;
  end

  // The next extrapolated phase is formed a cycle ahead, off the path into stage 1
  clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      ((mode == PRIME) | extend),
    .test_enable (scan_en),
    .gclk        (ahead_gclk)
  );

  always_ff @(posedge ahead_gclk) begin
    ahead <= (extend ? ahead : window[1]) + slope;
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance | (mode == SLOPE)),
    .test_enable (scan_en),
    .gclk        (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    if (mode == SLOPE) begin
      if (filled == 2'd0) begin
        window[1] <= 16'd0;
      end
    end else begin
      window[0] <= window[1];
      window[1] <= theta;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: d_i - d_(i+1) and d_i + d_(i+1)

  logic               smooth_valid [1:3];
  logic               smooth_gclk [1:4];
  logic [5:0]         first_index;
  logic [5:0]         second_index;
  logic [5:0]         third_index;
  logic [15:0]        first_base;
  logic [15:0]        second_base;
  logic [15:0]        third_base;
  logic signed [15:0] change [2];
  logic signed [16:0] bend_sum;
  logic signed [16:0] step_sum;

  assign change[0] = window[1] - window[0];
  assign change[1] = theta - window[1];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      smooth_valid[1] <= 1'b0;
      smooth_valid[2] <= 1'b0;
      smooth_valid[3] <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      smooth_valid[1] <= emit;
      smooth_valid[2] <= smooth_valid[1];
      smooth_valid[3] <= smooth_valid[2];
      desc_valid <= smooth_valid[3];
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (smooth_gclk[1])
  );

  always_ff @(posedge smooth_gclk[1]) begin
    bend_sum <= 17'(change[0]) - 17'(change[1]);
    step_sum <= 17'(change[0]) + 17'(change[1]);
    first_base <= window[0];
    first_index <= emitted;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: 10 and 3 times d_i - d_(i+1), 3 times d_i + d_(i+1)

  logic signed [20:0] bend_ten;
  logic signed [18:0] bend_three;
  logic signed [16:0] step_once;
  logic signed [18:0] step_three;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (smooth_valid[1]),
    .test_enable (scan_en),
    .gclk        (smooth_gclk[2])
  );

  always_ff @(posedge smooth_gclk[2]) begin
    bend_ten <= (21'(bend_sum) <<< 3) + (21'(bend_sum) <<< 1);
    bend_three <= (19'(bend_sum) <<< 1) + 19'(bend_sum);
    step_once <= step_sum;
    step_three <= (19'(step_sum) <<< 1) + 19'(step_sum);
    second_base <= first_base;
    second_index <= first_index;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: (d_i - d_(i+1)) x 10923 >>> 16 and delta_i

  logic signed [15:0] bend;
  logic signed [13:0] step;

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (smooth_valid[2]),
    .test_enable (scan_en),
    .gclk        (smooth_gclk[3])
  );

  always_ff @(posedge smooth_gclk[3]) begin
    bend <= 16'(((32'(bend_ten) <<< 10) + (32'(bend_ten) <<< 6) + (32'(bend_ten) <<< 2) + 32'(bend_three)) >>> 16);
    step <= 14'(((32'(step_three) <<< 9) + (32'(step_three) <<< 4) + 32'(step_three) + (32'(step_once) <<< 12)) >>> 16);
    third_base <= second_base;
    third_index <= second_index;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: a_0 = phi_i x 256 - ((35 x delta_i) >>> 1)

  clock_gate u_fourth_gate (
    .clk         (clk),
    .enable      (smooth_valid[3]),
    .test_enable (scan_en),
    .gclk        (smooth_gclk[4])
  );

  // Field phases belong to the field centre, 17.5 symbols into the interval
  always_ff @(posedge smooth_gclk[4]) begin
    desc_phase <= {third_base, 8'd0} + {bend, 8'd0} - 24'((24'(step) * 24'sd35) >>> 1);
    desc_step <= step;
    desc_index <= third_index;
  end

  // ---------------------------------------------------------------------------
  // Checks

  // Smoother budget: four cycles from a field phase to its descriptor
  assert property (@(posedge clk) disable iff (!rst_q)
    $past(est_valid & (filled == 2'd2) & rst_q, 4) & $past(rst_q, 3) & $past(rst_q, 2) & $past(rst_q, 1) |-> desc_valid)
    else $error("smoother latency above four cycles");

  assert property (@(posedge clk) disable iff (!rst_q) est_close |-> mode == TRACK)
    else $error("dwell closed while the previous close was still running");

  assert property (@(posedge clk) disable iff (!rst_q) est_valid |-> mode == TRACK)
    else $error("field phase arrived during a close");

endmodule
