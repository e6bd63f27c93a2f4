// Configuration, status and event registers, and the sequence commands
module control_registers #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        creg_valid,
  input  logic        creg_write,
  input  logic [11:2] creg_addr,
  // Bits above a register's field are ignored here; the staging register takes all 32
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] creg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        creg_done,
  output logic [31:0] creg_rdata,
  output logic [8:0]  cfg_sf_intervals,
  output logic [20:0] cfg_threshold,
  output logic [4:0]  cfg_kp_shift,
  output logic [4:0]  cfg_ki_shift,
  output logic        stage_write,
  output logic [2:0]  stage_index,
  input  logic [31:0] stage_rdata,
  output logic        seq_commit,
  output logic [5:0]  seq_commit_addr,
  output logic        seq_arm,
  output logic        seq_activate,
  input  logic        seq_busy,
  input  logic        lock,
  input  logic        bank_valid,
  input  logic        current_bank,
  input  logic        next_armed,
  input  logic        switch_ignored,
  input  logic        switch_pending,
  input  logic        lock_lost,
  input  logic        lanes_running,
  input  logic        lane_flush,
  input  logic        lane_overflow,
  input  logic        drop_event
);

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_EVENTS       = 10'h002;
  localparam logic [9:0] WORD_DROP_COUNT   = 10'h003;
  localparam logic [9:0] WORD_SF_INTERVALS = 10'h004;
  localparam logic [9:0] WORD_THRESHOLD    = 10'h005;
  localparam logic [9:0] WORD_LOOP_GAIN    = 10'h006;
  localparam logic [9:0] WORD_HEADER_LAGS  = 10'h007;
  localparam logic [9:0] WORD_SEQ_COMMIT   = 10'h008;
  localparam logic [9:0] WORD_SEQ_COMMAND  = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h4347_4E31;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Access decode
  logic [9:0] word;
  logic       stage_access;
  logic       write;
  logic       command_write;
  logic       command_wait;

  assign word = creg_addr[11:2];
  assign stage_access = (creg_addr[11:5] == 7'h02);
  assign write = creg_valid & creg_write;
  assign command_write = write & ((word == WORD_SEQ_COMMIT) | (word == WORD_SEQ_COMMAND));

  // The staging word is picked by the held address, which stays put for the whole access
  assign stage_index = creg_addr[4:2];

  // Read data
  logic [31:0] read_value;
  logic [5:0]  events;
  logic [15:0] drop_count;
  logic        read_clk;

  always_comb begin
    read_value = 32'd0;
    if (stage_access) begin
      read_value = stage_rdata;
    end else begin
      case (word)
        WORD_ID:           read_value = ID_VALUE;
        WORD_STATUS:       read_value = {26'd0, lanes_running, switch_pending, next_armed,
                                         current_bank & bank_valid, bank_valid, lock};
        WORD_EVENTS:       read_value = {26'd0, events};
        WORD_DROP_COUNT:   read_value = {16'd0, drop_count};
        WORD_SF_INTERVALS: read_value = {23'd0, cfg_sf_intervals};
        WORD_THRESHOLD:    read_value = {11'd0, cfg_threshold};
        WORD_LOOP_GAIN:    read_value = {19'd0, cfg_ki_shift, 3'd0, cfg_kp_shift};
        WORD_HEADER_LAGS:  read_value = 32'(LAGS);
        default:           read_value = 32'd0;
      endcase
    end
  end

  // Held until the next access, because the register side samples it late
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (creg_valid),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    creg_rdata <= read_value;
  end

  // Completion, with sequence commands waiting out a pending switch
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      creg_done <= 1'b0;
      command_wait <= 1'b0;
      seq_commit <= 1'b0;
      seq_arm <= 1'b0;
      seq_activate <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      creg_done <= (creg_valid & ~command_write) | (command_wait & ~seq_busy);
      stage_write <= write & stage_access;
      if (command_wait && !seq_busy) begin
        command_wait <= 1'b0;
        seq_commit <= 1'b0;
        seq_arm <= 1'b0;
        seq_activate <= 1'b0;
      end else if (command_write) begin
        command_wait <= 1'b1;
        seq_commit <= (word == WORD_SEQ_COMMIT);
        seq_arm <= (word == WORD_SEQ_COMMAND) & creg_wdata[0];
        seq_activate <= (word == WORD_SEQ_COMMAND) & creg_wdata[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_write) begin
      seq_commit_addr <= creg_wdata[5:0];
    end
  end

  // Configuration
  logic [8:0] sf_clamped;
  logic       threshold_clk;

  assign sf_clamped = (creg_wdata[8:0] < 9'd4)   ? 9'd4
                    : (creg_wdata[8:0] > 9'd415) ? 9'd415
                    : creg_wdata[8:0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_sf_intervals <= 9'd415;
      cfg_kp_shift <= 5'd0;
      cfg_ki_shift <= 5'd8;
    end else if (write) begin
      if (word == WORD_SF_INTERVALS) begin
        cfg_sf_intervals <= sf_clamped;
      end
      if (word == WORD_LOOP_GAIN) begin
        cfg_kp_shift <= creg_wdata[4:0];
        cfg_ki_shift <= creg_wdata[12:8];
      end
    end
  end

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((write && word == WORD_THRESHOLD) || !rst_q),
    .test_enable (scan_en),
    .gclk        (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    cfg_threshold <= rst_q ? creg_wdata[20:0] : 21'h10000;
  end

  // Sticky events; an event in the cycle of its clear stays set, and a core reset leaves its own event set
  logic [5:0] event_set;
  logic [5:0] event_clear;

  assign event_set = {1'b0, lock_lost, drop_event, switch_ignored, lane_overflow, lane_flush};
  assign event_clear = (write && word == WORD_EVENTS) ? creg_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      events <= 6'b100000;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // Dropped words, saturating; a drop in the cycle of a clear counts after it
  logic drop_clear;
  logic drop_clk;

  assign drop_clear = write && word == WORD_DROP_COUNT;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_event || drop_clear || !rst_q),
    .test_enable (scan_en),
    .gclk        (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!rst_q) begin
      drop_count <= 16'd0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, drop_event};
    end else if (drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
