// Four-state reset check of the control outputs, for the RTL or a netlist
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h018;

  // ID by release, from +id_value (releases 1.0 to 3.1 by default)
  logic [31:0] id_value = 32'h4347_4E31;
  initial void'($value$plusargs("id_value=%h", id_value));

  // Reset has acted once every domain has seen a few edges with its reset asserted: 100 ns
  // are at least 106 core cycles, 50 lane cycles and 12 register cycles.
  localparam real RESET_ACTED_NS = 100.0;
  localparam real END_NS = 3200.0;
  localparam int  ACK_TIMEOUT_CYCLES = 24;

  logic         core_clk = 1'b0;
  logic         fwd_clk_i = 1'b0;
  logic         fwd_clk_q = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [11:0]  lane_i_data = '0;
  logic         lane_i_valid = 1'b0;
  logic [11:0]  lane_q_data = '0;
  logic         lane_q_valid = 1'b0;
  logic         sym_ready = 1'b1;
  logic [255:0] return_in = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         beam_switch = 1'b0;
  wire  [63:0]  sym_data;
  wire          sym_valid;
  wire  [255:0] return_out;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  cygnus_demod dut (
    .lane_i_data  (lane_i_data),
    .lane_i_valid (lane_i_valid),
    .fwd_clk_i    (fwd_clk_i),
    .lane_q_data  (lane_q_data),
    .lane_q_valid (lane_q_valid),
    .fwd_clk_q    (fwd_clk_q),
    .sym_data     (sym_data),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .return_in    (return_in),
    .return_out   (return_out),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .beam_switch  (beam_switch),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Clocks, each with its own phase. The core period comes from the design file, and an odd
  // picosecond goes to the high phase.
  real core_period_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("FAIL reset_xcheck: no +period_ns for core_clk");
      $fatal(1);
    end
    period_ps = int'(core_period_ns * 1000.0);
    #0.3;
    forever begin
      #((period_ps / 2) / 1000.0) core_clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.6;
    forever #1.0 fwd_clk_i = ~fwd_clk_i;
  end

  initial begin
    #1.35;
    forever #1.0 fwd_clk_q = ~fwd_clk_q;
  end

  initial begin
    #0.9;
    forever #4.0 reg_clk = ~reg_clk;
  end

  // Lanes: data changes between edges, valid is low for the first 100 samples after each core reset
  int lane_samples = 0;

  always @(posedge fwd_clk_i or negedge fwd_clk_i) begin
    #0.5;
    lane_samples = core_rst_n ? lane_samples + 1 : 0;
    lane_i_data = $urandom;
    lane_i_valid = lane_samples > 100;
  end

  always @(posedge fwd_clk_q or negedge fwd_clk_q) begin
    #0.5;
    lane_q_data = $urandom;
    lane_q_valid = lane_samples > 100;
  end

  always @(negedge core_clk)
    for (int word = 0; word < 8; word++)
      return_in[32 * word +: 32] = $urandom;

  // Checks
  int errors = 0;
  int unknown [string];
  int core_checks = 0;
  int reg_checks = 0;
  int return_checks = 0;
  int valid_words = 0;
  int acknowledges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("reset_xcheck: %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void fail_unknown(string output_name);
    unknown[output_name]++;
    fail({output_name, " is unknown"});
  endfunction

  always @(negedge core_clk) begin
    if ($realtime > RESET_ACTED_NS) begin
      core_checks++;
      if ($isunknown(sym_valid))
        fail_unknown("sym_valid");
      if (sym_valid === 1'b1) begin
        valid_words++;
        if ($isunknown(sym_data))
          fail_unknown("sym_data");
      end
      return_checks++;
      if ($isunknown(return_out))
        fail_unknown("return_out");
    end
  end

  always @(negedge reg_clk) begin
    if ($realtime > RESET_ACTED_NS) begin
      reg_checks++;
      if ($isunknown(reg_ack))
        fail_unknown("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail_unknown("reg_rdata");
    end
  end

  // Register master
  task automatic wait_for_ack(logic level, output bit seen);
    int cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== level && cycles < ACK_TIMEOUT_CYCLES);
    seen = reg_ack === level;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    bit seen;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_for_ack(1'b1, seen);
    if (seen)
      acknowledges++;
    else
      fail($sformatf("no reg_ack for the access to 0x%03h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    wait_for_ack(1'b0, seen);
    if (!seen)
      fail($sformatf("reg_ack stays high after the access to 0x%03h", address));
  endtask

  task automatic read_id(string when);
    logic [31:0] value;
    transfer(1'b0, ADDR_ID, 32'd0, value);
    if (value !== id_value)
      fail($sformatf("ID reads %h %s", value, when));
  endtask

  // Sequence: both resets from the start, then traffic, accesses and each reset alone
  initial begin
    logic [31:0] value;
    #200.0;
    core_rst_n = 1'b1;
    #30.0;
    reg_rst_n = 1'b1;

    #400.0;
    read_id("after the first reset");
    transfer(1'b1, ADDR_LOOP_GAIN, 32'h0000_0305, value);
    transfer(1'b0, ADDR_LOOP_GAIN, 32'd0, value);
    if (value !== 32'h0000_0305)
      fail($sformatf("LOOP_GAIN reads %h after writing 00000305", value));

    #300.0;
    core_rst_n = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    #400.0;
    read_id("after a core reset");

    #200.0;
    reg_rst_n = 1'b0;
    #50.0;
    reg_rst_n = 1'b1;
    #200.0;
    read_id("after a register reset");

    // Missing acknowledges make the sequence run late, and a negative delay would never end
    if ($realtime < END_NS)
      #(END_NS - $realtime);
    if (errors == 0 && core_checks > 0 && reg_checks > 0 && acknowledges == 5) begin
      $display("PASS reset_xcheck: sym_valid known on %0d core edges, reg_ack on %0d register edges, reg_rdata at %0d acknowledges, return_out on %0d edges; sym_data checked on %0d valid words",
               core_checks, reg_checks, acknowledges, return_checks, valid_words);
      $finish;
    end
    begin
      string counts;
      counts = "";
      foreach (unknown[output_name])
        counts = {counts, $sformatf(" %s on %0d edges,", output_name, unknown[output_name])};
      $display("FAIL reset_xcheck: unknown after reset acted:%s %0d faults in all, %0d of 5 acknowledges",
               counts == "" ? " nothing," : counts, errors, acknowledges);
    end
    $fatal(1);
  end

endmodule
