// Derotator. Each word's three symbols are turned back by the interval's phase,
// which starts at the interval's start angle a_0 and advances by its step every
// symbol, with one CORDIC in rotation mode per slot. The residual angle runs one
// stage ahead of x and y, so each stage rotates with registered directions.
// Every stage has its own valid bit and takes a word when it is empty or moving
// on, so a stalled output fills the whole pipeline before the input stalls.
module derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_word,
  input  logic        in_first,
  input  logic [23:0] in_phase,
  input  logic [13:0] in_step,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_word
);

  localparam int STAGES = 8;

  localparam logic signed [15:0] ANGLE [12] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326,
    16'sd163, 16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5
  };

  // turn holds the directions of the next two iterations of x and y, 1 where
  // the residual angle is not negative
  typedef struct packed {
    logic signed [11:0] x;
    logic signed [11:0] y;
    logic signed [15:0] alpha;
    logic [1:0]         turn;
  } rotor_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Stage handshake

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] take;
  logic [STAGES:1] load;
  logic [STAGES:1] feed;
  logic            stage_gclk [1:STAGES];

  // A stage takes a word when some stage at or after it has room
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    assign take[k] = out_ready | ~(&stage_valid[STAGES:k]);
    assign feed[k] = (k == 1) ? in_valid : stage_valid[k-1];
    assign load[k] = take[k] & feed[k];

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        stage_valid[k] <= 1'b0;
      end else if (take[k]) begin
        stage_valid[k] <= feed[k];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gclk        (stage_gclk[k])
    );
  end

  assign in_ready = take[1];
  assign out_valid = stage_valid[STAGES];

  // ---------------------------------------------------------------------------
  // Stage 1: slot phases a_j, a_j + delta and a_j + 2 delta

  logic [23:0] phase_acc;
  logic [13:0] step_hold;
  logic [13:0] step_now;
  logic [23:0] base;
  logic [23:0] step;
  logic [15:0] slot_phase [3];
  logic [59:0] samples;
  logic [3:0]  flags [1:STAGES-1];

  assign step_now = in_first ? in_step : step_hold;
  assign base = in_first ? in_phase : phase_acc;
  assign step = {{10{step_now[13]}}, step_now};

  always_ff @(posedge stage_gclk[1]) begin
    phase_acc <= base + step + {step[22:0], 1'b0};
    step_hold <= step_now;
    slot_phase[0] <= base[23:8];
    slot_phase[1] <= 16'((base + step) >> 8);
    slot_phase[2] <= 16'((base + {step[22:0], 1'b0}) >> 8);
    samples <= in_word[59:0];
    flags[1] <= in_word[63:60];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: angle, quadrant fold, iteration 0 of x and y, and the directions of
  // iterations 1 and 2

  rotor_t start [3];
  rotor_t rotor [2:7][3];

  // With alpha = -a and the fold, iteration 0 picks one of four sums of I and Q
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [15:0]        angle;
      logic               fold;
      logic               toward;
      logic signed [11:0] sample_i;
      logic signed [11:0] sample_q;
      logic signed [15:0] alpha;

      angle = 16'd0 - slot_phase[s];
      fold = angle[15] ^ angle[14];
      toward = ~angle[14];
      sample_i = 12'($signed(samples[20*s+10 +: 10]));
      sample_q = 12'($signed(samples[20*s +: 10]));
      case ({fold, toward})
        2'b01: begin
          start[s].x = sample_i - sample_q;
          start[s].y = sample_q + sample_i;
        end
        2'b00: begin
          start[s].x = sample_i + sample_q;
          start[s].y = sample_q - sample_i;
        end
        2'b11: begin
          start[s].x = sample_q - sample_i;
          start[s].y = -sample_q - sample_i;
        end
        default: begin
          start[s].x = -sample_i - sample_q;
          start[s].y = sample_i - sample_q;
        end
      endcase
      alpha = $signed({angle[14], angle[14:0]});
      alpha = toward ? alpha - ANGLE[0] : alpha + ANGLE[0];
      start[s].turn[1] = alpha >= 0;
      alpha = start[s].turn[1] ? alpha - ANGLE[1] : alpha + ANGLE[1];
      start[s].turn[0] = alpha >= 0;
      start[s].alpha = alpha;
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 3 to 7: x and y take iterations 2k - 5 and 2k - 4, and the angle
  // gives the directions of the next two

  for (genvar k = 2; k <= 7; k++) begin : g_rotate
    rotor_t     value [3];
    logic [3:0] flag;

    always_ff @(posedge stage_gclk[k]) begin
      for (int s = 0; s < 3; s++) begin
        if (k == 2) begin
          value[s] <= start[s];
        end else begin
          value[s] <= rotate(rotor[k-1][s], 2 * k - 5);
        end
      end
      flag <= flags[k-1];
    end

    assign rotor[k] = value;
    assign flags[k] = flag;
  end

  // ---------------------------------------------------------------------------
  // Stage 8: iteration 11 and the CORDIC gain, 311 / 512

  always_ff @(posedge stage_gclk[8]) begin
    for (int s = 0; s < 3; s++) begin
      logic signed [11:0] x;
      logic signed [11:0] y;

      if (rotor[7][s].turn[1]) begin
        x = rotor[7][s].x - (rotor[7][s].y >>> 11);
        y = rotor[7][s].y + (rotor[7][s].x >>> 11);
      end else begin
        x = rotor[7][s].x + (rotor[7][s].y >>> 11);
        y = rotor[7][s].y - (rotor[7][s].x >>> 11);
      end
      out_word[20*s+10 +: 10] <= scale(x);
      out_word[20*s +: 10] <= scale(y);
    end
    out_word[63:60] <= flags[7];
  end

  // Iterations i and i + 1 of x and y with the registered directions, and
  // iterations i + 1 and i + 2 of the angle for the next stage
  function automatic rotor_t rotate(input rotor_t value, input int i);
    rotor_t next;

    next = value;
    for (int n = 0; n < 2; n++) begin
      logic signed [11:0] x;

      x = next.x;
      if (next.turn[1 - n]) begin
        next.x = next.x - (next.y >>> (i + n));
        next.y = next.y + (x >>> (i + n));
      end else begin
        next.x = next.x + (next.y >>> (i + n));
        next.y = next.y - (x >>> (i + n));
      end
    end
    for (int n = 1; n <= 2; n++) begin
      next.alpha = next.turn[0] ? next.alpha - ANGLE[i + n] : next.alpha + ANGLE[i + n];
      next.turn = {next.turn[0], next.alpha >= 0};
    end
    return next;
  endfunction

  function automatic logic [9:0] scale(input logic signed [11:0] value);
    logic signed [20:0] product;
    logic signed [11:0] scaled;

    product = 21'(value) * 21'sd311;
    scaled = 12'(product >>> 9);
    if (scaled > 12'sd511) begin
      return 10'h1ff;
    end
    if (scaled < -12'sd512) begin
      return 10'h200;
    end
    return scaled[9:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Checks

  // Rotation budget: a word that never waits leaves after eight cycles
  logic running;

  assign running = rst_q & out_ready;

  assert property (@(posedge clk) disable iff (!rst_q)
    $past(in_valid & in_ready & rst_q, 8) & $past(running, 7) & $past(running, 6) & $past(running, 5)
    & $past(running, 4) & $past(running, 3) & $past(running, 2) & $past(running, 1) |-> out_valid)
    else $error("derotator latency above eight cycles");

endmodule
