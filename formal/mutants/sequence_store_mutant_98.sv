// MUTANT 98 of the sign-off mutation check, for the formal miter only. A copy of
// the sequence store with one change, marked where it is made.
// Sequence store. Two banks hold the sequences of the current and the next
// dwell. Register writes fill a staging register that commits to the next
// bank, and an accepted beam switch or activate command swaps the banks once
// the open dwell has closed. Reads of the current bank are shared by the header
// detector, which goes first, and the pilot estimator.
module sequence_store_mutant_98 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stage_write,
  input  logic [2:0]   stage_index,
  input  logic [31:0]  stage_data,
  output logic [31:0]  stage_rdata,
  input  logic         commit,
  input  logic [5:0]   commit_addr,
  input  logic         arm,
  input  logic         activate,
  output logic         busy,
  input  logic         beam_switch,
  input  logic         lock,
  input  logic         dwell_open,
  input  logic         dwell_closed,
  output logic         bank_valid,
  output logic         current_bank,
  output logic         next_armed,
  output logic         switch_pending,
  output logic         switch_ignored,
  output logic         swapped,
  input  logic         hdr_req,
  input  logic [5:0]   hdr_addr,
  output logic         hdr_gnt,
  input  logic         pil_req,
  input  logic [5:0]   pil_addr,
  output logic         pil_gnt,
  output logic         rd_valid,
  output logic [255:0] rd_data
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Staging register

  logic [255:0] staging;

  for (genvar n = 0; n < 8; n++) begin : g_stage
    logic        stage_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage_write && stage_index == 3'(n)) || !rst_q),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      word <= rst_q ? stage_data : 32'd0;
    end

    assign staging[32*n +: 32] = word;
  end

  assign stage_rdata = staging[32*stage_index +: 32];

  // ---------------------------------------------------------------------------
  // Beam switch, commands and swap

  logic strobe_pin;
  logic strobe_last;
  logic switch_edge;
  logic perform;
  logic armed_now;
  logic switch_accept;
  logic switch_reject;
  logic activate_accept;
  logic activate_reject;
  logic swap;

  // Strobe registered at the pin, then edge detected
  always_ff @(posedge clk) begin
    strobe_pin <= beam_switch;
    strobe_last <= strobe_pin;
  end

  // A strobe edge holds off register commands for its cycle, so it is judged first
  assign switch_edge = strobe_pin & ~strobe_last & rst_q;
  assign busy = switch_edge | switch_pending;
  assign perform = ~busy;

  // An arm and an activate in one write act in that order
  assign armed_now = next_armed | (perform & arm);

  assign switch_accept = switch_edge & ~switch_pending & next_armed;
  assign switch_reject = switch_edge & ~switch_accept;
  assign activate_accept = perform & activate & armed_now & ~lock;
  assign activate_reject = perform & activate & ~(armed_now & ~lock);

  // A dwell can only open while no switch is pending, so one seen open here stays
  // open until it closes
  assign swap = switch_pending & (~dwell_open | dwell_closed);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      switch_pending <= 1'b0;
      next_armed <= 1'b0;
      current_bank <= 1'b1;
      bank_valid <= 1'b0;
      swapped <= 1'b0;
      switch_ignored <= 1'b0;
    end else begin
      swapped <= swap;
      switch_ignored <= switch_reject | activate_reject;
      if (swap) begin
        switch_pending <= 1'b0;
        next_armed <= 1'b0;
        current_bank <= ~current_bank;
        bank_valid <= 1'b1;
      end else begin
        if (switch_accept || activate_accept) begin
          switch_pending <= 1'b1;
        end
        if (perform && commit) begin
          next_armed <= 1'b0;
        end else if (perform && arm) begin
          next_armed <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read port and bank access

  logic         hdr_grant;
  logic         pil_grant;
  logic [5:0]   read_addr;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [11:0]  bank_addr;
  logic [511:0] bank_rdata;
  logic         read_return;
  logic [2:0]   read_bank;

  // A requester keeps its request up in the cycle of its grant, so that cycle is masked
  assign hdr_grant = hdr_req & ~hdr_gnt & bank_valid;
  assign pil_grant = pil_req & ~pil_gnt & bank_valid & ~hdr_grant;
  assign read_addr = hdr_grant ? hdr_addr : pil_addr;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hdr_gnt <= 1'b0;
      pil_gnt <= 1'b0;
      read_return <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      hdr_gnt <= hdr_grant;
      pil_gnt <= pil_grant;
      read_return <= hdr_gnt | pil_gnt;
      rd_valid <= read_return;
    end
  end

  // Reads go to the current bank and commits to the next one, so both can
  // happen in one cycle
  for (genvar b = 0; b < 2; b++) begin : g_access
    logic read_here;
    logic write_here;

    assign read_here = (hdr_grant | pil_grant) & (current_bank == 1'(b));
    assign write_here = perform & commit & (current_bank != 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= (b == 1) ? 1'b1 : (read_here | write_here);  // mutant 98: bank 1 enable stuck at 1
        bank_we[b] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here || write_here) begin
        bank_addr[6*b +: 6] <= write_here ? commit_addr : read_addr;
      end
    end
  end

  sram_64x256 u_dwell [1:0] (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (staging),
    .rdata (bank_rdata)
  );

  // Bank of the read whose data is on the wrappers' outputs
  always_ff @(posedge clk) begin
    read_bank <= {read_bank[1:0], current_bank};
  end

  assign rd_data = read_bank[2] ? bank_rdata[511:256] : bank_rdata[255:0];

  // ---------------------------------------------------------------------------
  // Checks

  assert property (@(posedge clk) disable iff (!rst_q) !(hdr_gnt && pil_gnt));

  // Commits wait while a switch is pending, so the next bank never changes under a write
  assert property (@(posedge clk) disable iff (!rst_q) !(swap && perform && commit));

  assert property (@(posedge clk) disable iff (!rst_q) rd_valid == $past(hdr_gnt || pil_gnt, 2));

endmodule
