// Header detector. Passes of LAGS correlators test consecutive start positions
// against the SOSF bits, on slots tied to the free-running symbol count, and a
// running peak takes each correlator's metric as it finishes. The positions
// leave as the symbol stream delayed by the decision latency, so a lock or a
// lost lock always lands right after the pass's last symbol. While locked,
// correlator 0 checks the header of every superframe.
module header_detector #(
  parameter int LAGS = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               search_restart,
  input  logic               bank_valid,
  input  logic [8:0]         sf_intervals,
  input  logic [20:0]        threshold,
  input  logic               sym_valid,
  input  logic signed [9:0]  sym_i,
  input  logic signed [9:0]  sym_q,
  output logic               seq_req,
  output logic [5:0]         seq_addr,
  input  logic               seq_gnt,
  input  logic               seq_rd_valid,
  input  logic [255:0]       seq_rd_data,
  output logic               lock,
  output logic               lock_lost,
  output logic               pos_valid,
  output logic signed [9:0]  pos_i,
  output logic signed [9:0]  pos_q,
  output logic               pos_locked,
  output logic [8:0]         pos_interval,
  output logic [10:0]        pos_offset
);

  localparam int SOSF_LENGTH = 270;
  localparam int PERIOD = SOSF_LENGTH + LAGS;
  localparam int INTERVAL = 1476;
  localparam int SEARCH_LAST = LAGS + 268;
  localparam int CHECK_LAST = SOSF_LENGTH - 1;
  localparam int INDEX_WIDTH = $clog2(LAGS);

  // Symbols reach the position stage after exactly the decision latency
  localparam int DELAY = 5;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic kill;

  assign kill = restart | search_restart;

  // ---------------------------------------------------------------------------
  // SOSF bits of the current bank

  logic [SOSF_LENGTH-1:0] sosf;
  logic [255:0]           sosf_low;
  logic [SOSF_LENGTH-257:0] sosf_high;
  logic                   loaded;
  logic                   track1_valid;
  logic                   track1_word;
  logic                   track2_valid;
  logic                   track2_word;
  logic                   word0_arrived;
  logic                   word1_arrived;
  logic                   sosf_clk;
  logic                   seq_addr_word;

  assign seq_addr = {5'd0, seq_addr_word};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      seq_req <= 1'b0;
      seq_addr_word <= 1'b0;
      loaded <= 1'b0;
    end else if (search_restart) begin
      seq_req <= 1'b1;
      seq_addr_word <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (seq_gnt) begin
        seq_req <= ~seq_addr_word;
        seq_addr_word <= 1'b1;
      end
      if (word1_arrived) begin
        loaded <= 1'b1;
      end
    end
  end

  // Reads in flight belong to this unit only if granted to it
  always_ff @(posedge clk) begin
    if (!rst_q || search_restart) begin
      track1_valid <= 1'b0;
      track2_valid <= 1'b0;
    end else begin
      track1_valid <= seq_gnt;
      track2_valid <= track1_valid;
    end
  end

  always_ff @(posedge clk) begin
    track1_word <= seq_addr_word;
    track2_word <= track1_word;
  end

  assign word0_arrived = seq_rd_valid & track2_valid & ~track2_word;
  assign word1_arrived = seq_rd_valid & track2_valid & track2_word;

  clock_gate u_sosf_gate (
    .clk         (clk),
    .enable      (word0_arrived),
    .test_enable (scan_en),
    .gclk        (sosf_clk)
  );

  always_ff @(posedge sosf_clk) begin
    sosf_low <= seq_rd_data;
  end

  always_ff @(posedge clk) begin
    if (word1_arrived) begin
      sosf_high <= seq_rd_data[SOSF_LENGTH-257:0];
    end
  end

  assign sosf = {sosf_high, sosf_low};

  // ---------------------------------------------------------------------------
  // Search schedule on the free-running symbol count

  logic [19:0] sf_length;
  logic [19:0] frame_last;
  logic [19:0] slot_limit;
  logic [19:0] frame_count;
  logic [8:0]  slot_wait;
  logic        frame_end;
  logic        slot_open;

  // A search frame is N + L symbols long and holds a pass every 270 + L symbols
  // while a whole pass fits in its first N symbols, so the windows move by L
  // against the superframe from one frame to the next
  always_ff @(posedge clk) begin
    sf_length <= 20'(sf_intervals) * 20'(INTERVAL);
    frame_last <= sf_length + 20'(LAGS - 1);
    slot_limit <= sf_length - 20'(PERIOD);
  end

  assign frame_end = (frame_count == frame_last);

  logic schedule_clk;

  clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (sym_valid | restart | ~rst_q),
    .test_enable (scan_en),
    .gclk        (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (!rst_q || restart) begin
      frame_count <= '0;
      slot_wait <= '0;
    end else begin
      frame_count <= frame_end ? 20'd0 : frame_count + 20'd1;
      slot_wait <= frame_end ? 9'd0 : (slot_wait == 9'd0) ? 9'(PERIOD - 1) : slot_wait - 9'd1;
    end
  end

  assign slot_open = (slot_wait == 9'd0) && (frame_count <= slot_limit);

  // ---------------------------------------------------------------------------
  // Pass control

  logic       pass_on;
  logic       pass_check;
  logic [8:0] step;
  logic [8:0] step_next;
  logic [8:0] step_now;
  logic       check_now;
  logic       step_last;
  logic       start_search;
  logic       start_check;
  logic       take;
  logic       code_now;
  logic       drop_pending;
  logic       missed_once;
  logic [19:0] next_position;

  // Decisions, defined with the peak stage below
  logic lock_found;
  logic check_hit;
  logic check_miss;
  logic lock_drop;

  // A pass may start speculatively after a check that could be the second miss
  assign start_search = ~pass_on & slot_open & bank_valid & loaded & (~lock | drop_pending);
  assign start_check = ~pass_on & lock & (next_position == 20'd0);
  assign take = sym_valid & ~kill & (pass_on | start_search | start_check);

  assign check_now = pass_on ? pass_check : start_check;
  assign step_next = step + 9'd1;
  assign step_now = pass_on ? step_next : 9'd0;
  assign step_last = check_now ? (step_now == 9'(CHECK_LAST)) : (step_now == 9'(SEARCH_LAST));
  assign code_now = ~pass_on ? sosf[0] : (step_next < 9'(SOSF_LENGTH)) ? sosf[step_next] : 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_q || kill || lock_found || check_hit) begin
      pass_on <= 1'b0;
    end else if (take) begin
      pass_on <= ~step_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pass_check <= check_now;
      step <= step_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || kill || (check_hit | check_miss)) begin
      drop_pending <= 1'b0;
    end else if (take && step_last && check_now && missed_once) begin
      drop_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol delay line and correlator inputs

  logic [DELAY:1]     delay_valid;
  logic signed [9:0]  delay_i [1:DELAY];
  logic signed [9:0]  delay_q [1:DELAY];
  logic signed [9:0]  input_i;
  logic signed [9:0]  input_q;
  logic signed [10:0] sum_u;
  logic signed [10:0] sum_v;
  logic               input_clk;

  always_ff @(posedge clk) begin
    if (!rst_q || restart) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], sym_valid};
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_i <= sym_i;
    input_q <= sym_q;
    sum_u <= 11'(sym_i) + 11'(sym_q);
    sum_v <= 11'(sym_q) - 11'(sym_i);
  end

  assign delay_i[1] = input_i;
  assign delay_q[1] = input_q;

  for (genvar k = 2; k <= DELAY; k++) begin : g_delay
    logic              stage_clk;
    logic signed [9:0] stage_i;
    logic signed [9:0] stage_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_valid[k-1]),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_i <= delay_i[k-1];
      stage_q <= delay_q[k-1];
    end

    assign delay_i[k] = stage_i;
    assign delay_q[k] = stage_q;
  end

  // Stage 1 controls
  logic                   s1_valid;
  logic                   s1_check;
  logic                   s1_first;
  logic                   s1_code;
  logic                   s1_read;
  logic                   s1_last;
  logic [INDEX_WIDTH-1:0] s1_index;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s1_check <= check_now;
      s1_first <= ~pass_on;
      s1_code <= code_now;
      s1_read <= (step_now >= 9'(CHECK_LAST));
      s1_last <= step_last;
      s1_index <= INDEX_WIDTH'(step_now - 9'(CHECK_LAST));
    end
  end

  // ---------------------------------------------------------------------------
  // Correlator array

  logic                    array_clk;
  logic                    corr0_clk;
  logic [LAGS-1:0]         corr_start;
  logic [LAGS-1:0]         corr_code;
  logic [LAGS-1:1]         start_token;
  logic [LAGS-1:1]         code_token;
  logic signed [19:0]      corr_x [LAGS];
  logic signed [19:0]      corr_y [LAGS];

  // The header check runs correlator 0 alone
  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (s1_valid & ~s1_check),
    .test_enable (scan_en),
    .gclk        (array_clk)
  );

  clock_gate u_corr0_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gclk        (corr0_clk)
  );

  // Correlator j sees the start mark and code bit of step n - j
  assign corr_start = {start_token, s1_first};
  assign corr_code = {code_token, s1_code};

  always_ff @(posedge array_clk) begin
    start_token <= corr_start[LAGS-2:0];
    code_token <= corr_code[LAGS-2:0];
  end

  for (genvar j = 0; j < LAGS; j++) begin : g_corr
    logic signed [19:0] base_x;
    logic signed [19:0] base_y;
    logic [10:0]        term_u;
    logic [10:0]        term_v;
    logic signed [19:0] next_x;
    logic signed [19:0] next_y;
    logic signed [19:0] sum_x;
    logic signed [19:0] sum_y;
    logic               corr_clk;

    // Subtract as the complement plus a carry in
    assign base_x = corr_start[j] ? 20'sd0 : corr_x[j];
    assign base_y = corr_start[j] ? 20'sd0 : corr_y[j];
    assign term_u = sum_u ^ {11{corr_code[j]}};
    assign term_v = sum_v ^ {11{corr_code[j]}};
    assign next_x = base_x + {{9{term_u[10]}}, term_u} + 20'(corr_code[j]);
    assign next_y = base_y + {{9{term_v[10]}}, term_v} + 20'(corr_code[j]);

    if (j == 0) begin : g_clk0
      assign corr_clk = corr0_clk;
    end else begin : g_clk
      assign corr_clk = array_clk;
    end

    always_ff @(posedge corr_clk) begin
      sum_x <= next_x;
      sum_y <= next_y;
    end

    assign corr_x[j] = sum_x;
    assign corr_y[j] = sum_y;
  end

  // ---------------------------------------------------------------------------
  // Readout, metric and peak

  logic                   s2_read;
  logic                   s2_last;
  logic                   s2_check;
  logic [INDEX_WIDTH-1:0] s2_index;
  logic                   s3_read;
  logic                   s3_last;
  logic                   s3_check;
  logic [INDEX_WIDTH-1:0] s3_index;
  logic                   s4_read;
  logic                   s4_last;
  logic                   s4_check;
  logic [INDEX_WIDTH-1:0] s4_index;
  logic signed [19:0]     out_x;
  logic signed [19:0]     out_y;
  logic [19:0]            magnitude_x;
  logic [19:0]            magnitude_y;
  logic [20:0]            metric;
  logic [20:0]            best;
  logic [INDEX_WIDTH-1:0] best_index;
  logic                   take_peak;
  logic                   metric_passes;
  logic                   best_passes;
  logic                   dec_valid;
  logic                   dec_check;
  logic                   dec_pass;
  logic [INDEX_WIDTH-1:0] dec_index;
  logic                   readout_clk;
  logic                   metric_clk;
  logic                   peak_clk;

  always_ff @(posedge clk) begin
    if (!rst_q || kill) begin
      s2_read <= 1'b0;
      s3_read <= 1'b0;
      s4_read <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      s2_read <= s1_valid & s1_read;
      s3_read <= s2_read;
      s4_read <= s3_read;
      dec_valid <= s4_read & s4_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_last <= s1_last;
    s2_check <= s1_check;
    s2_index <= s1_index;
    s3_last <= s2_last;
    s3_check <= s2_check;
    s3_index <= s2_index;
    s4_last <= s3_last;
    s4_check <= s3_check;
    s4_index <= s3_index;
  end

  // Correlator j is read in the cycle after its last step, before it can step again
  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (s2_read),
    .test_enable (scan_en),
    .gclk        (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    out_x <= corr_x[s2_index];
    out_y <= corr_y[s2_index];
  end

  // |X| + |Y| as the ones' complements plus both signs
  assign magnitude_x = out_x ^ {20{out_x[19]}};
  assign magnitude_y = out_y ^ {20{out_y[19]}};

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (s3_read),
    .test_enable (scan_en),
    .gclk        (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric <= 21'(magnitude_x) + 21'(magnitude_y) + 21'(out_x[19]) + 21'(out_y[19]);
  end

  // Strictly greater keeps the lowest index on a tie
  assign take_peak = (s4_index == '0) || (metric > best);
  assign metric_passes = (metric >= threshold);
  assign best_passes = (best >= threshold);

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (s4_read & ~s4_check & take_peak),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    best <= metric;
    best_index <= s4_index;
  end

  always_ff @(posedge clk) begin
    dec_check <= s4_check;
    dec_pass <= (s4_check || take_peak) ? metric_passes : best_passes;
    dec_index <= take_peak ? s4_index : best_index;
  end

  assign lock_found = dec_valid & ~dec_check & dec_pass;
  assign check_hit = dec_valid & dec_check & dec_pass;
  assign check_miss = dec_valid & dec_check & ~dec_pass;
  assign lock_drop = check_miss & missed_once;

  // ---------------------------------------------------------------------------
  // Lock and header check

  always_ff @(posedge clk) begin
    if (!rst_q || kill || lock_drop) begin
      lock <= 1'b0;
    end else if (lock_found) begin
      lock <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || kill || lock_found || check_hit || lock_drop) begin
      missed_once <= 1'b0;
    end else if (check_miss) begin
      missed_once <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= lock_drop & ~kill;
    end
  end

  // Superframe position of the next symbol to arrive, for the header check. At
  // a lock the symbols that came after the pass's last one are still in the
  // delay line, so they are counted in.
  logic [19:0] position_step;
  logic [1:0]  symbols_after;

  assign position_step = (next_position + 20'd1 == sf_length) ? 20'd0 : next_position + 20'd1;
  assign symbols_after = 2'(delay_valid[1]) + 2'(delay_valid[2]) + 2'(delay_valid[3])
                       + 2'(delay_valid[4]) + 2'(sym_valid);

  logic next_position_clk;

  clock_gate u_next_position_gate (
    .clk         (clk),
    .enable      (lock_found | (sym_valid & lock)),
    .test_enable (scan_en),
    .gclk        (next_position_clk)
  );

  always_ff @(posedge next_position_clk) begin
    if (lock_found) begin
      next_position <= 20'(SEARCH_LAST + 1) - 20'(dec_index) + 20'(symbols_after);
    end else begin
      next_position <= position_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Position stream

  logic [10:0] offset_next;
  logic [8:0]  interval_next;
  logic        interval_end;

  assign interval_end = (pos_offset == 11'(INTERVAL - 1));
  assign offset_next = interval_end ? 11'd0 : pos_offset + 11'd1;
  assign interval_next = !interval_end ? pos_interval
                       : (pos_interval + 9'd1 == sf_intervals) ? 9'd0 : pos_interval + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pos_valid <= 1'b0;
      pos_locked <= 1'b0;
    end else begin
      pos_valid <= delay_valid[DELAY] & ~restart;
      pos_locked <= delay_valid[DELAY] & lock & ~kill;
    end
  end

  logic symbol_clk;
  logic position_clk;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (delay_valid[DELAY]),
    .test_enable (scan_en),
    .gclk        (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    pos_i <= delay_i[DELAY];
    pos_q <= delay_q[DELAY];
  end

  // The position registers count the last symbol sent; a lock loads the
  // position of the pass's last symbol, which leaves in the same cycle unlocked
  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (lock_found | (delay_valid[DELAY] & lock)),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (lock_found) begin
      pos_interval <= 9'd0;
      pos_offset <= 11'(SEARCH_LAST) - 11'(dec_index);
    end else begin
      pos_interval <= interval_next;
      pos_offset <= offset_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Latency checks

  // Symbols come at least two cycles apart, so a correlator is read before it steps again
  assert property (@(posedge clk) disable iff (!rst_q) sym_valid |=> !sym_valid);

  // Every decision lands on the pass's last symbol at the position stage
  assert property (@(posedge clk) disable iff (!rst_q) dec_valid |-> delay_valid[DELAY]);

  // A granted read returns exactly two cycles later
  assert property (@(posedge clk) disable iff (!rst_q) track2_valid |-> seq_rd_valid);

endmodule
