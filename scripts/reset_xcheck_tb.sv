// Four-state reset check of the control outputs, for the RTL or a netlist
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_EVENTS    = 12'h008;
  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h018;

  // Every address that reads a register, STAGE0 to STAGE7 last
  localparam int REGISTERS = 18;
  localparam logic [11:0] READ_ADDRESSES [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C};
  localparam string READ_NAMES [REGISTERS] = '{
    "ID", "STATUS", "EVENTS", "DROP_COUNT", "SF_INTERVALS", "THRESHOLD", "LOOP_GAIN", "HEADER_LAGS",
    "SEQ_COMMIT", "SEQ_COMMAND", "STAGE0", "STAGE1", "STAGE2", "STAGE3", "STAGE4", "STAGE5", "STAGE6",
    "STAGE7"};
  localparam logic [31:0] EVENTS_CORE_RESET = 32'h0000_0020;
  localparam int LANES_RUNNING_BIT = 5;

  // ID by release, from +id_value (releases 1.0 to 3.1 by default)
  logic [31:0] id_value = 32'h4347_4E31;
  initial void'($value$plusargs("id_value=%h", id_value));

  // Reset has acted once every running domain has seen a few edges with its reset asserted: 100 ns
  // are at least 106 core cycles, 50 lane cycles and 12 register cycles.
  localparam real RESET_ACTED_NS = 100.0;
  localparam real END_NS = 3200.0;
  localparam int  ACK_TIMEOUT_CYCLES = 24;

  // Forwarded clocks named by +idle_clocks (i, q or iq) stay low from power-up until IDLE_END_NS,
  // 3.8 us after the core reset ends. The lanes must then run within READY_READS reads of STATUS.
  localparam real IDLE_END_NS = 4000.0;
  localparam real IDLE_AFTER_START_NS = 1000.0;
  localparam int  READY_READS = 10;

  string idle_clocks = "";
  bit    idle_i;
  bit    idle_q;
  bit    fwd_i_run;
  bit    fwd_q_run;
  string idle_name;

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
    wait (fwd_i_run);
    forever #1.0 fwd_clk_i = ~fwd_clk_i;
  end

  initial begin
    #1.35;
    wait (fwd_q_run);
    forever #1.0 fwd_clk_q = ~fwd_clk_q;
  end

  initial begin
    #0.9;
    forever #4.0 reg_clk = ~reg_clk;
  end

  // Lanes: data changes between edges, valid is low for the first 100 samples after each core reset,
  // counted once both forwarded clocks run
  int lane_samples = 0;

  always @(posedge fwd_clk_i or negedge fwd_clk_i) begin
    #0.5;
    lane_samples = core_rst_n && fwd_q_run ? lane_samples + 1 : 0;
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
  int transfers = 0;
  int register_reads = 0;
  int unknown_reads [string];
  string first_fault = "";
  string first_read_fault = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_fault = $sformatf("%0.3f ns: %s", $realtime, message);
    if (errors <= 10)
      $display("reset_xcheck: %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void fail_read(string message);
    if (first_read_fault == "")
      first_read_fault = $sformatf("%0.3f ns: %s", $realtime, message);
    fail(message);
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
    transfers++;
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

  // Every register once. While a forwarded clock is idle only the core reset event may be set and
  // the lanes must not run.
  logic [31:0] last_events;
  logic [31:0] last_status;

  task automatic read_registers(string when, bit idle);
    logic [31:0] value;
    for (int index = 0; index < REGISTERS; index++) begin
      transfer(1'b0, READ_ADDRESSES[index], 32'd0, value);
      register_reads++;
      if (READ_ADDRESSES[index] == ADDR_EVENTS)
        last_events = value;
      if (READ_ADDRESSES[index] == ADDR_STATUS)
        last_status = value;
      if ($isunknown(value)) begin
        unknown_reads[READ_NAMES[index]]++;
        fail_read($sformatf("%s reads %h %s", READ_NAMES[index], value, when));
      end else if (READ_ADDRESSES[index] == ADDR_ID && value !== id_value) begin
        fail_read($sformatf("ID reads %h %s", value, when));
      end else if (idle && READ_ADDRESSES[index] == ADDR_EVENTS && value !== EVENTS_CORE_RESET) begin
        fail_read($sformatf("EVENTS reads %h %s, not %h", value, when, EVENTS_CORE_RESET));
      end else if (idle && READ_ADDRESSES[index] == ADDR_STATUS && value[LANES_RUNNING_BIT] !== 1'b0) begin
        fail_read($sformatf("STATUS reads %h %s, lanes_running set", value, when));
      end
    end
  endtask

  // STATUS until lanes_running reads 1; the time of that read, or 0 when it never does
  task automatic wait_for_lanes(string when, output real running_ns);
    logic [31:0] value;
    running_ns = 0.0;
    for (int reads = 0; reads < READY_READS && running_ns == 0.0; reads++) begin
      transfer(1'b0, ADDR_STATUS, 32'd0, value);
      register_reads++;
      if ($isunknown(value)) begin
        unknown_reads["STATUS"]++;
        fail_read($sformatf("STATUS reads %h %s", value, when));
      end else if (value[LANES_RUNNING_BIT]) begin
        running_ns = $realtime;
      end
    end
    if (running_ns == 0.0)
      fail_read($sformatf("lanes_running not 1 in %0d reads of STATUS %s", READY_READS, when));
  endtask

  task automatic wait_until(real time_ns);
    if ($realtime < time_ns)
      #(time_ns - $realtime);
  endtask

  function automatic string fault_counts();
    string counts;
    counts = "";
    foreach (unknown[output_name])
      counts = {counts, $sformatf(" %s on %0d edges,", output_name, unknown[output_name])};
    foreach (unknown_reads[register_name])
      counts = {counts, $sformatf(" %s in %0d reads,", register_name, unknown_reads[register_name])};
    return counts == "" ? " nothing," : counts;
  endfunction

  function automatic string known_summary();
    return $sformatf("sym_valid known on %0d core edges, reg_ack on %0d register edges, reg_rdata at %0d acknowledges, return_out on %0d edges, %0d register reads known; sym_data checked on %0d valid words",
                     core_checks, reg_checks, acknowledges, return_checks, register_reads, valid_words);
  endfunction

  // Sequence with every clock running: both resets from the start, then traffic, accesses and each
  // reset alone
  task automatic run_clocks_running();
    logic [31:0] value;
    #200.0;
    core_rst_n = 1'b1;
    #30.0;
    reg_rst_n = 1'b1;

    #400.0;
    read_registers("after the first reset", 1'b0);
    transfer(1'b1, ADDR_LOOP_GAIN, 32'h0000_0305, value);
    transfer(1'b0, ADDR_LOOP_GAIN, 32'd0, value);
    if (value !== 32'h0000_0305)
      fail_read($sformatf("LOOP_GAIN reads %h after writing 00000305", value));

    #300.0;
    core_rst_n = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    #400.0;
    read_registers("after a core reset", 1'b0);

    #200.0;
    reg_rst_n = 1'b0;
    #50.0;
    reg_rst_n = 1'b1;
    #200.0;
    read_registers("after a register reset", 1'b0);

    // Missing acknowledges make the sequence run late, and a negative delay would never end
    wait_until(END_NS);
  endtask

  // Sequence with forwarded clocks idle from power-up through the core reset and for microseconds
  // after it, then started
  real started_ns = 0.0;
  real running_ns = 0.0;
  logic [31:0] idle_events;
  logic [31:0] idle_status;

  task automatic run_clocks_idle();
    #200.0;
    core_rst_n = 1'b1;
    #30.0;
    reg_rst_n = 1'b1;

    #400.0;
    read_registers({"with ", idle_name}, 1'b1);
    wait_until(IDLE_END_NS - 1000.0);
    read_registers({"with ", idle_name, " late in the idle time"}, 1'b1);
    idle_events = last_events;
    idle_status = last_status;

    wait_until(IDLE_END_NS);
    started_ns = $realtime;
    if (idle_i)
      fwd_i_run = 1'b1;
    if (idle_q)
      fwd_q_run = 1'b1;
    wait_for_lanes({"after the idle clocks started at ", $sformatf("%0.0f ns", $realtime)}, running_ns);
    read_registers("after the idle clocks started", 1'b0);
    wait_until(IDLE_END_NS + IDLE_AFTER_START_NS);
  endtask

  // Idle clocks are chosen at time 0, ahead of the first forwarded edge at 0.6 ns
  initial begin
    void'($value$plusargs("idle_clocks=%s", idle_clocks));
    idle_i = idle_clocks == "i" || idle_clocks == "iq";
    idle_q = idle_clocks == "q" || idle_clocks == "iq";
    fwd_i_run = !idle_i;
    fwd_q_run = !idle_q;
    idle_name = idle_i && idle_q ? "fwd_clk_i and fwd_clk_q idle" : idle_i ? "fwd_clk_i idle" : "fwd_clk_q idle";
    if (idle_clocks != "" && !idle_i && !idle_q) begin
      $display("FAIL reset_xcheck: +idle_clocks=%s names neither i nor q", idle_clocks);
      $fatal(1);
    end

    if (idle_clocks == "")
      run_clocks_running();
    else
      run_clocks_idle();

    if (errors == 0 && core_checks > 0 && reg_checks > 0 && transfers > 0 && acknowledges == transfers) begin
      if (idle_clocks == "")
        $display("PASS reset_xcheck: clocks running: %s", known_summary());
      else
        $display("PASS reset_xcheck: %s to %0.0f ns: EVENTS %h and STATUS %h while idle, lanes_running read %0.0f ns after the start; %s",
                 idle_name, started_ns, idle_events, idle_status, running_ns - started_ns, known_summary());
      $finish;
    end
    $display("FAIL reset_xcheck: %s: unknown after reset acted:%s %0d faults in all, first at %s, first bad read at %s, %0d of %0d acknowledges",
             idle_clocks == "" ? "clocks running" : idle_name, fault_counts(), errors,
             first_fault == "" ? "none" : first_fault, first_read_fault == "" ? "none" : first_read_fault,
             acknowledges, transfers);
    $fatal(1);
  end

endmodule
