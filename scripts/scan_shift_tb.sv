// Scan shift through all 16 chains of a layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 64;

  logic        scan_clk = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Shift mode: every functional clock low, resets inactive
  cygnus_demod dut (
    .lane_i_data  (12'd0),
    .lane_i_valid (1'b0),
    .fwd_clk_i    (1'b0),
    .lane_q_data  (12'd0),
    .lane_q_valid (1'b0),
    .fwd_clk_q    (1'b0),
    .sym_data     (),
    .sym_valid    (),
    .sym_ready    (1'b0),
    .return_in    (256'd0),
    .return_out   (),
    .reg_clk      (1'b0),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .beam_switch  (1'b0),
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int shift_cycles [CHAINS];
  int flops [CHAINS];
  bit pattern [CHAINS][];
  int errors [CHAINS];
  int compared [CHAINS];
  int cycles;
  int longest;
  int shortest;

  // Chain lengths in shift cycles and in flops, from the chain file
  initial begin
    longest = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("cycles%0d=%%d", chain), shift_cycles[chain]) || shift_cycles[chain] < 1
          || !$value$plusargs($sformatf("flops%0d=%%d", chain), flops[chain]) || flops[chain] < shift_cycles[chain]) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $fatal(1);
      end
      longest = shift_cycles[chain] > longest ? shift_cycles[chain] : longest;
      shortest = shift_cycles[chain] < shortest ? shift_cycles[chain] : shortest;
    end
    cycles = 2 * longest + EXTRA_BITS;
  end

  // A different pseudo-random sequence on each chain, so that a chain that reaches another
  // chain's output, or is a flop longer or shorter, fails
  initial begin
    logic [31:0] state;
    #0.1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h1357_9BDF ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      end
    end
  end

  // Shift
  //
  // The clock falls at 10 c + 5 ns and rises at 10 c + 10 ns. Bit c goes in at 10 c + 2.5 ns,
  // just after scan_out has been sampled there, and leaves at cycle c plus the chain's shift
  // cycles. Every scan flop has only QN, so it comes out inverted when the chain has an odd
  // number of flops.
  initial begin
    logic expected;
    #0.2;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(10.0 * cycle + 2.5 - $realtime);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= shift_cycles[chain]) begin
          expected = pattern[chain][cycle - shift_cycles[chain]] ^ flops[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(10.0 * cycle + 5.0 - $realtime);
      scan_clk = 1'b0;
      #5.0;
      scan_clk = 1'b1;
    end

    begin
      string failed;
      int total;
      failed = "";
      total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        total += compared[chain];
        if (errors[chain] > 0 || compared[chain] == 0) begin
          failed = {failed, $sformatf(" %0d", chain)};
          $display("scan_shift: chain %0d of %0d flops: %0d of %0d bits wrong", chain, flops[chain], errors[chain], compared[chain]);
        end
      end
      if (failed == "") begin
        $display("PASS scan_shift: %0d of %0d chains, %0d to %0d shift cycles, %0d bits at scan_out as shifted in",
                 CHAINS, CHAINS, shortest, longest, total);
        $finish;
      end
      $display("FAIL scan_shift: wrong bits at scan_out of chain%s", failed);
      $fatal(1);
    end
  end

endmodule
