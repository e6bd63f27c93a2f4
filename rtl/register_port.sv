// Register port. The register side and the core exchange a request level and
// an acknowledge level, each through a two-flop synchronizer, in a four-phase
// handshake, and the address and data cross as held registers. After any reset
// a side moves only once the other side's level reads 0, so a level left over
// from a short reset of either side can never start a second access.
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n_reg,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  // Registers are whole words, so the byte offset is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n_core,
  output logic        creg_valid,
  output logic        creg_write,
  output logic [11:2] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_done,
  input  logic [31:0] creg_rdata
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // ---------------------------------------------------------------------------
  // Register side

  logic reg_side_rst_n;
  logic ack_q;
  logic take_request;
  logic finish_request;
  logic hold_clk;
  logic rdata_clk;

  // Both synchronized resets act without the usual extra register: with it, an
  // acknowledge could still rise in the reg_clk cycle after a core reset began
  assign reg_side_rst_n = reg_rst_n & core_rst_n_reg;

  // Synchronizers are never reset, so each side reads the other's true level
  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign take_request = reg_side_rst_n & reg_req & ~request & ~ack_q & ~acknowledge_seen;
  assign finish_request = reg_side_rst_n & request & acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      request <= 1'b0;
      ack_q <= 1'b0;
    end else if (take_request) begin
      request <= 1'b1;
    end else if (finish_request) begin
      request <= 1'b0;
      ack_q <= 1'b1;
    end else if (ack_q && !reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // The flop clears an edge after the reset asserts, so the port gates it at once
  assign reg_ack = ack_q & reg_side_rst_n;

  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (take_request),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    creg_write <= reg_write;
    creg_addr <= reg_addr[11:2];
    creg_wdata <= reg_wdata;
  end

  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (finish_request),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= creg_rdata;
  end

  // ---------------------------------------------------------------------------
  // Core side

  logic core_rst_q;
  logic reg_rst_q;
  logic armed;
  logic in_flight;
  logic owner;
  logic take;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
    reg_rst_q <= reg_rst_n_core;
  end

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // A request is taken once the level has been seen low since the last access or reset
  assign take = request_seen & armed & ~acknowledge & ~in_flight & ~creg_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q || !reg_rst_q) begin
      creg_valid <= 1'b0;
      armed <= 1'b0;
      owner <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      creg_valid <= take;
      if (take) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end
      if (creg_valid) begin
        owner <= 1'b1;
      end else if (creg_done) begin
        owner <= 1'b0;
      end
      if (!request_seen) begin
        acknowledge <= 1'b0;
      end else if (creg_done && owner) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // An access abandoned by a register-side reset still runs to its end in the
  // core, and no new one starts before that
  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      in_flight <= 1'b0;
    end else if (creg_valid) begin
      in_flight <= 1'b1;
    end else if (creg_done) begin
      in_flight <= 1'b0;
    end
  end

endmodule
