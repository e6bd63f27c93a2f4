// Pilot estimator. While locked, it fetches the known field bits of the next
// interval and the first SOSF bits from the sequence store ahead of use. Each
// field of an open dwell is correlated over its 36 symbols, and a field whose
// symbols all arrived in the dwell goes through a seven-stage CORDIC for its phase.
// The dwell's close follows the same pipeline, so it arrives after the last phase.
module pilot_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,

  input  logic         pos_valid,
  input  logic [9:0]   pos_i,
  input  logic [9:0]   pos_q,
  input  logic         pos_locked,
  input  logic [8:0]   pos_interval,
  input  logic [10:0]  pos_offset,

  input  logic         dwell_accept,
  input  logic         dwell_closed,

  output logic         seq_req,
  output logic [5:0]   seq_addr,
  input  logic         seq_gnt,
  input  logic         seq_rd_valid,
  input  logic [255:0] seq_rd_data,

  output logic         est_valid,
  output logic [15:0]  est_phase,
  output logic         est_close
);

  localparam int CORDIC_STAGES = 7;

  localparam logic [15:0] ANGLE [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // Iterations done in each CORDIC stage, after iteration 0 and the fold of X < 0
  localparam int FIRST_ITERATION [CORDIC_STAGES+1] = '{1, 2, 4, 6, 8, 10, 12, 14};

  typedef struct packed {
    logic signed [18:0] x;
    logic signed [18:0] y;
    logic [15:0]        z;
  } vector_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Field bits

  logic        locked;
  logic [8:0]  interval;
  logic        forget;
  logic        sosf_valid;
  logic [35:0] sosf_bits;
  logic        pilot_valid;
  logic [8:0]  pilot_interval;
  logic [35:0] pilot_bits;
  logic [8:0]  fetch_interval;
  logic [5:0]  fetch_addr;
  logic [2:0]  fetch_slot;
  logic [6:0]  fetch_quotient;

  // Bits held from the current bank are forgotten whenever lock is lost
  assign forget = restart | (pos_valid & ~pos_locked);

  always_ff @(posedge clk) begin
    if (!rst_q || forget) begin
      locked <= 1'b0;
    end else if (pos_valid) begin
      locked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_valid & pos_locked) begin
      interval <= pos_interval;
    end
  end

  // The field of interval k + 1 sits in word 2 + k div 7, slot k mod 7. For k
  // below 512, k div 7 is (k x 293) >> 11.
  assign fetch_quotient = 7'((18'(interval) * 18'd293) >> 11);

  always_ff @(posedge clk) begin
    fetch_interval <= interval + 9'd1;
    fetch_addr <= 6'd2 + 6'(fetch_quotient);
    fetch_slot <= 3'(interval - 9'(fetch_quotient) * 9'd7);
  end

  // ---------------------------------------------------------------------------
  // Sequence store reads

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETURN
  } fetch_t;

  fetch_t      fetch_state;
  logic        fetch_sosf;
  logic        fetch_stale;
  logic [8:0]  fetch_target;
  logic [2:0]  fetch_target_slot;
  logic [1:0]  return_delay;
  logic        want_sosf;
  logic        want_pilot;
  logic [35:0] fetched;

  assign want_sosf  = locked & ~sosf_valid;
  assign want_pilot = locked & ~(pilot_valid & (pilot_interval == fetch_interval));

  // Word slot
  always_comb begin
    fetched = '0;
    for (int s = 0; s < 7; s++) begin
      if (fetch_target_slot == 3'(s)) begin
        fetched = seq_rd_data[36 * s +: 36];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fetch_state <= IDLE;
      seq_req <= 1'b0;
      return_delay <= '0;
    end else begin
      return_delay <= {return_delay[0], seq_req & seq_gnt};
      case (fetch_state)
        IDLE: begin
          if (want_sosf | want_pilot) begin
            fetch_state <= REQUEST;
            seq_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (seq_gnt) begin
            fetch_state <= RETURN;
            seq_req <= 1'b0;
          end
        end
        default: begin
          if (return_delay[1]) begin
            fetch_state <= IDLE;
          end
        end
      endcase
    end
  end

  logic request_gclk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((fetch_state == IDLE) & (want_sosf | want_pilot)),
    .test_enable (scan_en),
    .gclk        (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    fetch_sosf <= want_sosf;
    fetch_target <= fetch_interval;
    fetch_target_slot <= want_sosf ? 3'd0 : fetch_slot;
    seq_addr <= want_sosf ? 6'd0 : fetch_addr;
  end

  // A fetch that was under way when lock went is dropped on return
  always_ff @(posedge clk) begin
    if (fetch_state == IDLE) begin
      fetch_stale <= 1'b0;
    end else if (forget) begin
      fetch_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || forget) begin
      sosf_valid <= 1'b0;
      pilot_valid <= 1'b0;
    end else if (return_delay[1] & seq_rd_valid & ~fetch_stale) begin
      if (fetch_sosf) begin
        sosf_valid <= 1'b1;
      end else begin
        pilot_valid <= 1'b1;
      end
    end
  end

  logic store_gclk;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (return_delay[1]),
    .test_enable (scan_en),
    .gclk        (store_gclk)
  );

  always_ff @(posedge store_gclk) begin
    if (fetch_sosf) begin
      sosf_bits <= fetched;
    end else begin
      pilot_bits <= fetched;
      pilot_interval <= fetch_target;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: u, v and the field bit of each symbol

  logic               field_start;
  logic               bits_ready;
  logic [35:0]        start_bits;
  logic [35:1]        field_bits;
  logic               symbol_gclk;
  logic               symbol_valid;
  logic signed [10:0] sum_u;
  logic signed [10:0] sum_v;
  logic               symbol_bit;
  logic               symbol_first;
  logic               symbol_last;
  logic               symbol_field;
  logic               symbol_bits_ready;

  assign field_start = pos_offset == 11'd0;
  assign start_bits  = (pos_interval == 9'd0) ? sosf_bits : pilot_bits;
  assign bits_ready  = (pos_interval == 9'd0) ? sosf_valid : pilot_valid & (pilot_interval == pos_interval);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= pos_valid;
    end
  end

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (pos_valid),
    .test_enable (scan_en),
    .gclk        (symbol_gclk)
  );

  always_ff @(posedge symbol_gclk) begin
    sum_u <= 11'($signed(pos_i)) + 11'($signed(pos_q));
    sum_v <= 11'($signed(pos_q)) - 11'($signed(pos_i));
    symbol_bit <= field_start ? start_bits[0] : field_bits[1];
    symbol_first <= field_start;
    symbol_last <= pos_offset == 11'd35;
    symbol_field <= pos_offset < 11'd36;
    symbol_bits_ready <= bits_ready;
    field_bits <= field_start ? start_bits[35:1] : {1'b0, field_bits[35:2]};
  end

  // ---------------------------------------------------------------------------
  // Stage 2: correlation sums X and Y

  logic               field_active;
  logic               field_done;
  logic               take_symbol;
  logic               sum_gclk;
  logic signed [16:0] sum_x;
  logic signed [16:0] sum_y;
  logic signed [16:0] next_x;
  logic signed [16:0] next_y;
  logic               fold;
  logic               toward;
  logic signed [16:0] term_x;
  logic signed [16:0] term_y;

  assign take_symbol = symbol_valid & dwell_accept & symbol_field;
  assign term_x = symbol_bit ? -17'(sum_u) : 17'(sum_u);
  assign term_y = symbol_bit ? -17'(sum_v) : 17'(sum_v);

  // A field counts only when every one of its symbols was taken into the dwell
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      field_active <= 1'b0;
      field_done <= 1'b0;
    end else begin
      field_done <= take_symbol & symbol_last & field_active;
      if (restart | dwell_closed | (symbol_valid & ~dwell_accept)) begin
        field_active <= 1'b0;
      end else if (take_symbol & symbol_first) begin
        field_active <= symbol_bits_ready;
      end
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (take_symbol),
    .test_enable (scan_en),
    .gclk        (sum_gclk)
  );

  assign next_x = (symbol_first ? 17'sd0 : sum_x) + term_x;
  assign next_y = (symbol_first ? 17'sd0 : sum_y) + term_y;

  // The fold of X < 0 and the direction of iteration 0 are taken with the sums
  always_ff @(posedge sum_gclk) begin
    sum_x <= next_x;
    sum_y <= next_y;
    fold <= next_x < 0;
    toward <= (next_x < 0) ? (next_y <= 0) : (next_y >= 0);
  end

  // ---------------------------------------------------------------------------
  // CORDIC vectoring

  logic [CORDIC_STAGES:1] stage_valid;
  logic [CORDIC_STAGES:0] close_delay;
  vector_t                stage [1:CORDIC_STAGES];
  vector_t                start;

  // The fold of X < 0 and iteration 0 pick one of four sums of X and Y, so that
  // they take a single adder in stage 1.
  always_comb begin
    logic signed [18:0] x;
    logic signed [18:0] y;

    x = 19'(sum_x);
    y = 19'(sum_y);
    case ({fold, toward})
      2'b01: begin
        start.x = x + y;
        start.y = y - x;
        start.z = 16'd8192;
      end
      2'b00: begin
        start.x = x - y;
        start.y = y + x;
        start.z = 16'd57344;
      end
      2'b11: begin
        start.x = -x - y;
        start.y = x - y;
        start.z = 16'd40960;
      end
      default: begin
        start.x = y - x;
        start.y = -x - y;
        start.z = 16'd24576;
      end
    endcase
  end

  // The close marker moves alongside the field phases
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stage_valid <= '0;
      close_delay <= '0;
    end else begin
      stage_valid <= {stage_valid[CORDIC_STAGES-1:1], field_done};
      close_delay <= {close_delay[CORDIC_STAGES-1:0], dwell_closed};
    end
  end

  for (genvar k = 1; k <= CORDIC_STAGES; k++) begin : g_cordic
    logic    stage_gclk;
    logic    stage_load;
    vector_t previous;
    vector_t next;
    vector_t value;

    if (k == 1) begin : g_head
      assign stage_load = field_done;
      assign previous = start;
    end else begin : g_tail
      assign stage_load = stage_valid[k-1];
      assign previous = stage[k-1];
    end

    always_comb begin
      next = previous;
      for (int i = FIRST_ITERATION[k-1]; i < FIRST_ITERATION[k]; i++) begin
        next = vector(next, i);
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gclk        (stage_gclk)
    );

    always_ff @(posedge stage_gclk) begin
      value <= next;
    end

    assign stage[k] = value;
  end

  assign est_valid = stage_valid[CORDIC_STAGES];
  assign est_phase = stage[CORDIC_STAGES].z;
  assign est_close = close_delay[CORDIC_STAGES];

  function automatic vector_t vector(input vector_t value, input int i);
    vector_t next;

    if (value.y >= 0) begin
      next.x = value.x + (value.y >>> i);
      next.y = value.y - (value.x >>> i);
      next.z = value.z + ANGLE[i];
    end else begin
      next.x = value.x - (value.y >>> i);
      next.y = value.y + (value.x >>> i);
      next.z = value.z - ANGLE[i];
    end
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks

  // Correlator and CORDIC budget: the field's last symbol gives its phase 2 + 7 cycles later
  assert property (@(posedge clk) disable iff (!rst_q)
    $past(symbol_valid & dwell_accept & symbol_last & field_active & rst_q, 8) & $past(rst_q, 7) & $past(rst_q, 6)
    & $past(rst_q, 5) & $past(rst_q, 4) & $past(rst_q, 3) & $past(rst_q, 2) & $past(rst_q, 1) |-> est_valid)
    else $error("estimator latency above nine cycles");

  assert property (@(posedge clk) disable iff (!rst_q)
    take_symbol & symbol_first |-> symbol_bits_ready)
    else $error("field bits not fetched in time");

endmodule
