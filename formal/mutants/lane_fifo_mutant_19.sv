// MUTANT 19 of the sign-off mutation check, for the formal miter only. A copy of
// the lane FIFO whose clock-alive synchronizer is the mutant synchronizer.
// Dual-clock FIFO of eight words from one lane's forwarded clock to the core,
// with Gray pointers. A word that arrives while the FIFO is full is dropped and
// sets a sticky fault flag, and so does a capture fault. The core trusts the
// write side only after a reset handshake: it holds the lane in reset until the
// write side reports it, then releases it and waits for the report to clear, so
// a stopped forwarded clock can never leave it reading stale pointers. A
// clock-alive toggle tells the core when the forwarded clock stops.
module lane_fifo_mutant_19 (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [23:0] wr_word,
  input  logic        wr_fault,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  input  logic        flush,
  output logic        lane_hold,
  output logic        ready,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [23:0] rd_word,
  output logic        overflow,
  output logic        dead
);

  localparam int DEAD_CYCLES = 64;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Write side
  logic [3:0]  rd_gray;
  logic        wr_rst_q;
  logic [3:0]  wr_ptr;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_wr;
  logic        wr_full;
  logic        wr_accept;
  logic        wr_fault_flag;
  logic        wr_in_reset;
  logic        wr_alive;
  logic [23:0] mem [8];

  always_ff @(posedge wr_clk) begin
    wr_rst_q <= wr_rst_n;
  end

  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (.clk(wr_clk), .rst_n(wr_rst_q), .d(rd_gray), .q(rd_gray_wr));

  assign wr_full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign wr_accept = wr_en & ~wr_full;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_q) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      wr_fault_flag <= 1'b0;
      wr_in_reset <= 1'b1;
      wr_alive <= 1'b0;
    end else begin
      if (wr_accept) begin
        wr_ptr <= wr_ptr + 4'd1;
        wr_gray <= to_gray(wr_ptr + 4'd1);
      end
      wr_fault_flag <= wr_fault_flag | (wr_en & wr_full) | wr_fault;
      wr_in_reset <= 1'b0;
      wr_alive <= ~wr_alive;
    end
  end

  // Storage, one clock gate per word
  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_clk;
    logic [23:0] word;

    clock_gate u_word_gate (
      .clk         (wr_clk),
      .enable      (wr_accept & wr_rst_q & (wr_ptr[2:0] == 3'(w))),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_word;
    end

    assign mem[w] = word;
  end

  // Crossings into the core
  logic       rd_rst_q;
  logic [3:0] wr_gray_rd;
  logic       in_reset_rd;
  logic       alive_rd;

  always_ff @(posedge rd_clk) begin
    rd_rst_q <= rd_rst_n;
  end

  sync_2ff #(.WIDTH(4)) u_wr_gray_sync  (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_gray),     .q(wr_gray_rd));
  sync_2ff #(.WIDTH(1)) u_in_reset_sync (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_in_reset), .q(in_reset_rd));
  sync_2ff_mutant_19 #(.WIDTH(1)) u_alive_sync (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_alive),    .q(alive_rd));
  sync_2ff #(.WIDTH(1)) u_fault_sync    (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_fault_flag), .q(overflow));

  // Reset handshake: hold, wait for the report, release, wait for it to clear
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_q || flush) begin
      lane_hold <= 1'b1;
      ready <= 1'b0;
    end else if (lane_hold) begin
      lane_hold <= ~in_reset_rd;
    end else if (!ready) begin
      ready <= ~in_reset_rd;
    end
  end

  // Read side, empty until the lane is ready
  logic [3:0] rd_ptr;
  logic       rd_load;
  logic       word_out_clk;

  assign rd_load = ready & (rd_gray != wr_gray_rd) & (~rd_valid | rd_en);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_q || !ready) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_ptr <= rd_ptr + 4'd1;
      rd_gray <= to_gray(rd_ptr + 4'd1);
      rd_valid <= 1'b1;
    end else if (rd_en) begin
      rd_valid <= 1'b0;
    end
  end

  clock_gate u_read_gate (.clk(rd_clk), .enable(rd_load), .test_enable(scan_en), .gclk(word_out_clk));

  // The word was written before its pointer crossed, so it is stable here
  always_ff @(posedge word_out_clk) begin
    rd_word <= mem[rd_ptr[2:0]];
  end

  // Clock-alive monitor, counting only while the lane is ready
  logic       alive_last;
  logic [6:0] still_cycles;

  always_ff @(posedge rd_clk) begin
    alive_last <= alive_rd;
  end

  always_ff @(posedge rd_clk) begin
    if (!ready || alive_rd != alive_last) begin
      still_cycles <= '0;
      dead <= 1'b0;
    end else if (still_cycles != 7'(DEAD_CYCLES)) begin
      still_cycles <= still_cycles + 7'd1;
      dead <= (still_cycles == 7'(DEAD_CYCLES - 1));
    end
  end

endmodule
