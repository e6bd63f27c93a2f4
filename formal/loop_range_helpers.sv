// Helper invariants of the loop range proofs (Formal checks, section Release 1.1 loop range)
module loop_range_helpers #(
  parameter int STROBE_GAIN = 1087,
  parameter int LOOP_MAX = 516095,
  parameter int LOOP_MIN = -516096
) (
  input  logic               clk,
  input  logic               clear,
  input  logic               smp_valid,
  input  logic               second_half,
  input  logic [15:0]        read_credit,
  input  logic [13:0]        strobe_credit,
  input  logic               strobe_short,
  input  logic               nco_strobe,
  input  logic [23:0]        eta,
  input  logic signed [21:0] loop_output,
  input  logic [4:0]         flag,
  input  logic [1:0]         queue_count,
  input  logic               sym_new,
  input  logic               sym_valid,
  output logic               holds
);

  localparam int HISTORY = 5;

  function automatic logic [13:0] charge(input logic [13:0] credit, input logic strobe);
    logic [14:0] sum;
    sum = 15'(credit) + 15'(STROBE_GAIN) - (strobe ? 15'd2048 : 15'd0);
    return (sum > 15'd2048) ? 14'd2048 : sum[13:0];
  endfunction

  // Strobe credit of the last five sample steps, one for each stage from strobe_hold to sum1_valid
  logic [13:0] history [HISTORY + 1];

  assign history[0] = strobe_credit;

  always_ff @(posedge clk) begin
    for (int k = 1; k <= HISTORY; k++) begin
      if (clear) begin
        history[k] <= 14'd2048;
      end else if (smp_valid) begin
        history[k] <= history[k-1];
      end
    end
  end

  logic history_ok;

  always_comb begin
    history_ok = 1'b1;
    for (int k = 0; k <= HISTORY; k++) begin
      history_ok &= history[k] <= 14'd2048;
    end
    for (int k = 1; k <= HISTORY; k++) begin
      history_ok &= (15'(history[k]) + 15'(STROBE_GAIN) >= (flag[k-1] ? 15'd2048 : 15'd0))
                 && history[k-1] == charge(history[k], flag[k-1]);
    end
  end

  // Loop clamp and NCO phase
  logic [26:0] phase_held;
  logic [26:0] phase_owed;
  logic        loop_ok;

  assign phase_held = {strobe_credit, 13'd0} + 27'(eta);
  assign phase_owed = (nco_strobe ? 27'h2000000 : 27'h1000000) - 27'(STROBE_GAIN * 8192);
  assign loop_ok = loop_output <= $signed(22'(LOOP_MAX)) && loop_output >= $signed(22'(LOOP_MIN))
                && phase_held >= phase_owed && (!smp_valid || !strobe_short);

  // Queue potential in 1/1024 of V, where V = 9 loses a symbol. It holds only with the
  // read credit at 512 a cycle and 1087 a read, which the proofs set.
  logic [15:0] potential;

  assign potential = 16'd1024 * (16'd2 * (16'(queue_count) + 16'(sym_new)) + 16'(sym_valid))
                   + 16'(history[HISTORY])
                   + 16'(STROBE_GAIN) * (16'(smp_valid) + 16'(second_half))
                   + 16'd2 * 16'(read_credit);

  assign holds = history_ok && loop_ok && potential < 16'd9216;

endmodule
