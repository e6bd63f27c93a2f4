// Lane FIFO against mutant 19, whose clock-alive synchronizer resets meta to 1 and
// inverts the bit it passes. The read clock is the check's clock and the write
// clock is free.
module lane_fifo_miter #(
  parameter int START_RESET = 1
) (
  input  logic        clk,
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [23:0] wr_word,
  input  logic        wr_fault,
  input  logic        rd_rst_n,
  input  logic        flush,
  input  logic        rd_en,
  output logic        legal,
  output logic        same,
  output logic        invariant
);

  logic        rtl_lane_hold;
  logic        rtl_ready;
  logic        rtl_rd_valid;
  logic [23:0] rtl_rd_word;
  logic        rtl_overflow;
  logic        rtl_dead;
  logic        mutant_lane_hold;
  logic        mutant_ready;
  logic        mutant_rd_valid;
  logic [23:0] mutant_rd_word;
  logic        mutant_overflow;
  logic        mutant_dead;

  lane_fifo u_rtl (
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_en     (wr_en),
    .wr_word   (wr_word),
    .wr_fault  (wr_fault),
    .rd_clk    (clk),
    .rd_rst_n  (rd_rst_n),
    .scan_en   (1'b0),
    .flush     (flush),
    .lane_hold (rtl_lane_hold),
    .ready     (rtl_ready),
    .rd_en     (rd_en),
    .rd_valid  (rtl_rd_valid),
    .rd_word   (rtl_rd_word),
    .overflow  (rtl_overflow),
    .dead      (rtl_dead)
  );

  lane_fifo_mutant_19 u_mutant (
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_en     (wr_en),
    .wr_word   (wr_word),
    .wr_fault  (wr_fault),
    .rd_clk    (clk),
    .rd_rst_n  (rd_rst_n),
    .scan_en   (1'b0),
    .flush     (flush),
    .lane_hold (mutant_lane_hold),
    .ready     (mutant_ready),
    .rd_en     (rd_en),
    .rd_valid  (mutant_rd_valid),
    .rd_word   (mutant_rd_word),
    .overflow  (mutant_overflow),
    .dead      (mutant_dead)
  );

  // Registers that the mutation leaves alone, which must stay equal
  logic [7:0] words_equal;

  for (genvar w = 0; w < 8; w++) begin : g_word
    assign words_equal[w] = (u_rtl.g_word[w].word == u_mutant.g_word[w].word)
                          && (u_rtl.g_word[w].u_word_gate.u_icg.enable_latch == u_mutant.g_word[w].u_word_gate.u_icg.enable_latch);
  end

  logic shared_equal;

  assign shared_equal = (&words_equal)
                     && (u_rtl.wr_rst_q == u_mutant.wr_rst_q)
                     && (u_rtl.wr_ptr == u_mutant.wr_ptr)
                     && (u_rtl.wr_gray == u_mutant.wr_gray)
                     && (u_rtl.wr_fault_flag == u_mutant.wr_fault_flag)
                     && (u_rtl.wr_in_reset == u_mutant.wr_in_reset)
                     && (u_rtl.wr_alive == u_mutant.wr_alive)
                     && (u_rtl.u_rd_gray_sync.meta == u_mutant.u_rd_gray_sync.meta)
                     && (u_rtl.u_rd_gray_sync.sync == u_mutant.u_rd_gray_sync.sync)
                     && (u_rtl.rd_rst_q == u_mutant.rd_rst_q)
                     && (u_rtl.u_wr_gray_sync.meta == u_mutant.u_wr_gray_sync.meta)
                     && (u_rtl.u_wr_gray_sync.sync == u_mutant.u_wr_gray_sync.sync)
                     && (u_rtl.u_in_reset_sync.meta == u_mutant.u_in_reset_sync.meta)
                     && (u_rtl.u_in_reset_sync.sync == u_mutant.u_in_reset_sync.sync)
                     && (u_rtl.u_fault_sync.meta == u_mutant.u_fault_sync.meta)
                     && (u_rtl.u_fault_sync.sync == u_mutant.u_fault_sync.sync)
                     && (u_rtl.lane_hold == u_mutant.lane_hold)
                     && (u_rtl.ready == u_mutant.ready)
                     && (u_rtl.rd_ptr == u_mutant.rd_ptr)
                     && (u_rtl.rd_gray == u_mutant.rd_gray)
                     && (u_rtl.rd_valid == u_mutant.rd_valid)
                     && (u_rtl.rd_word == u_mutant.rd_word)
                     && (u_rtl.u_read_gate.u_icg.enable_latch == u_mutant.u_read_gate.u_icg.enable_latch)
                     && (u_rtl.still_cycles == u_mutant.still_cycles)
                     && (u_rtl.dead == u_mutant.dead);

  // Read-side edges since the synchronizers were last held in reset
  logic [1:0] since_reset = '0;

  always_ff @(posedge clk) begin
    if (!u_rtl.rd_rst_q) begin
      since_reset <= 2'd0;
    end else if (since_reset != 2'd3) begin
      since_reset <= since_reset + 2'd1;
    end
  end

  // The mutant's alive bit is the inverse of the design's once a reset has been
  // through the synchronizer, and the two differ otherwise only while ready is low
  logic alive_related;

  assign alive_related = (u_mutant.u_alive_sync.meta == ~u_rtl.u_alive_sync.meta)
                      && (since_reset == 2'd0 ? (u_rtl.u_alive_sync.sync == 1'b0 && u_mutant.u_alive_sync.sync == 1'b0)
                                              : (u_mutant.u_alive_sync.sync == ~u_rtl.u_alive_sync.sync))
                      && (since_reset == 2'd1 ? (u_rtl.alive_last == 1'b0 && u_mutant.alive_last == 1'b0) : 1'b1)
                      && (since_reset >= 2'd2 ? (u_mutant.alive_last == ~u_rtl.alive_last) : 1'b1)
                      && (since_reset >= 2'd2 || !u_rtl.ready);

  // Both copies start in one state, and the read side is reset first
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  logic start_equal;

  assign start_equal = shared_equal
                    && (u_rtl.u_alive_sync.meta == u_mutant.u_alive_sync.meta)
                    && (u_rtl.u_alive_sync.sync == u_mutant.u_alive_sync.sync)
                    && (u_rtl.alive_last == u_mutant.alive_last);

  assign legal = (cycle != 2'd0 || start_equal) && (cycle >= 2'd2 || !rd_rst_n || !START_RESET);

  assign same = (cycle != 2'd3)
             || (rtl_lane_hold == mutant_lane_hold
                 && rtl_ready == mutant_ready
                 && rtl_rd_valid == mutant_rd_valid
                 && rtl_rd_word == mutant_rd_word
                 && rtl_overflow == mutant_overflow
                 && rtl_dead == mutant_dead);

  // Without the start reset the relation does not hold, and only the outputs are compared
  assign invariant = (cycle != 2'd3) || !START_RESET || (shared_equal && alive_related);

endmodule
