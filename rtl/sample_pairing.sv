// Pairs the I and Q lane words into complex samples. With both lanes ready and
// a word in each FIFO, it reads both and sends the rising-edge pair and then the
// falling-edge pair on consecutive cycles. A dead lane or a lane fault (an
// overflow or a lost valid) while both lanes are ready flushes both lanes and
// restarts the stream.
module sample_pairing (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              i_ready,
  input  logic              i_rd_valid,
  input  logic [23:0]       i_rd_word,
  output logic              i_rd_en,
  input  logic              i_overflow,
  input  logic              i_dead,
  output logic              i_flush,
  input  logic              q_ready,
  input  logic              q_rd_valid,
  input  logic [23:0]       q_rd_word,
  output logic              q_rd_en,
  input  logic              q_overflow,
  input  logic              q_dead,
  output logic              q_flush,
  output logic              smp_valid,
  output logic signed [11:0] smp_i,
  output logic signed [11:0] smp_q,
  output logic              stream_restart
);

  // Reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Lane faults while both lanes run, masked by the flush pulse until ready falls
  logic running;
  logic fault;

  assign running = i_ready & q_ready;
  assign fault = running & ~stream_restart & (i_dead | q_dead | i_overflow | q_overflow);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stream_restart <= 1'b0;
    end else begin
      stream_restart <= fault;
    end
  end

  assign i_flush = stream_restart;
  assign q_flush = stream_restart;

  // Pairing
  logic        second_half;
  logic        take;
  logic [11:0] low_i;
  logic [11:0] low_q;

  assign take = running & ~fault & ~stream_restart & ~second_half & i_rd_valid & q_rd_valid;
  assign i_rd_en = take;
  assign q_rd_en = take;

  always_ff @(posedge clk) begin
    if (!rst_q || fault) begin
      second_half <= 1'b0;
      smp_valid <= 1'b0;
    end else begin
      second_half <= take;
      smp_valid <= take | second_half;
    end
  end

  logic sample_clk;
  logic low_clk;

  clock_gate u_sample_gate (.clk(clk), .enable(take | second_half), .test_enable(scan_en), .gclk(sample_clk));
  clock_gate u_low_gate    (.clk(clk), .enable(take),               .test_enable(scan_en), .gclk(low_clk));

  always_ff @(posedge sample_clk) begin
    smp_i <= take ? i_rd_word[23:12] : low_i;
    smp_q <= take ? q_rd_word[23:12] : low_q;
  end

  always_ff @(posedge low_clk) begin
    low_i <= i_rd_word[11:0];
    low_q <= q_rd_word[11:0];
  end

endmodule
