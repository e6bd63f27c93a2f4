// Symbol buffer against mutant 102, in which a pending switch no longer closes the
// dwell at the symbol that completes a word. Each copy has its own model of the
// sequence store's switch_pending, which rises on a free request and falls when
// the copy's dwell has closed. Positions advance by one symbol per pos_valid. A
// lock that is lost, restarted or ended by a bank swap does not come back within
// the check's depth, because the detector needs a whole header pass for it.
// Words are not compared, because the macros have no contents here. The script
// starts every register at zero, so that both copies start in one state.
module symbol_buffer_miter #(
  parameter int CLOSE_OUTPUTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        pos_valid,
  input  logic [9:0]  pos_i,
  input  logic [9:0]  pos_q,
  input  logic        pos_locked,
  input  logic [8:0]  pos_interval,
  input  logic [10:0] pos_offset,
  input  logic        switch_request,
  input  logic        desc_valid,
  input  logic [5:0]  desc_index,
  input  logic [23:0] desc_phase,
  input  logic [13:0] desc_step,
  input  logic        rot_ready,
  output logic        legal,
  output logic        same,
  output logic        invariant
);

  logic        rtl_switch_pending;
  logic        rtl_dwell_open;
  logic        rtl_dwell_closed;
  logic        rtl_dwell_accept;
  logic [5:0]  rtl_close_intervals;
  logic        rtl_drop_event;
  logic        rtl_rot_valid;
  logic [63:0] rtl_rot_word;
  logic        rtl_rot_first;
  logic [23:0] rtl_rot_phase;
  logic [13:0] rtl_rot_step;
  logic        mutant_switch_pending;
  logic        mutant_dwell_open;
  logic        mutant_dwell_closed;
  logic        mutant_dwell_accept;
  logic [5:0]  mutant_close_intervals;
  logic        mutant_drop_event;
  logic        mutant_rot_valid;
  logic [63:0] mutant_rot_word;
  logic        mutant_rot_first;
  logic [23:0] mutant_rot_phase;
  logic [13:0] mutant_rot_step;

  symbol_buffer u_rtl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .restart         (restart),
    .pos_valid       (pos_valid),
    .pos_i           (pos_i),
    .pos_q           (pos_q),
    .pos_locked      (pos_locked),
    .pos_interval    (pos_interval),
    .pos_offset      (pos_offset),
    .switch_pending  (rtl_switch_pending),
    .dwell_open      (rtl_dwell_open),
    .dwell_closed    (rtl_dwell_closed),
    .dwell_accept    (rtl_dwell_accept),
    .close_intervals (rtl_close_intervals),
    .drop_event      (rtl_drop_event),
    .desc_valid      (desc_valid),
    .desc_index      (desc_index),
    .desc_phase      (desc_phase),
    .desc_step       (desc_step),
    .rot_valid       (rtl_rot_valid),
    .rot_ready       (rot_ready),
    .rot_word        (rtl_rot_word),
    .rot_first       (rtl_rot_first),
    .rot_phase       (rtl_rot_phase),
    .rot_step        (rtl_rot_step)
  );

  symbol_buffer_mutant_102 u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .restart         (restart),
    .pos_valid       (pos_valid),
    .pos_i           (pos_i),
    .pos_q           (pos_q),
    .pos_locked      (pos_locked),
    .pos_interval    (pos_interval),
    .pos_offset      (pos_offset),
    .switch_pending  (mutant_switch_pending),
    .dwell_open      (mutant_dwell_open),
    .dwell_closed    (mutant_dwell_closed),
    .dwell_accept    (mutant_dwell_accept),
    .close_intervals (mutant_close_intervals),
    .drop_event      (mutant_drop_event),
    .desc_valid      (desc_valid),
    .desc_index      (desc_index),
    .desc_phase      (desc_phase),
    .desc_step       (desc_step),
    .rot_valid       (mutant_rot_valid),
    .rot_ready       (rot_ready),
    .rot_word        (mutant_rot_word),
    .rot_first       (mutant_rot_first),
    .rot_phase       (mutant_rot_phase),
    .rot_step        (mutant_rot_step)
  );

  // Switch pending as the sequence store keeps it, one per copy
  logic rtl_swap;
  logic mutant_swap;

  assign rtl_swap = rtl_switch_pending & (~rtl_dwell_open | rtl_dwell_closed);
  assign mutant_swap = mutant_switch_pending & (~mutant_dwell_open | mutant_dwell_closed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtl_switch_pending <= 1'b0;
      mutant_switch_pending <= 1'b0;
    end else begin
      rtl_switch_pending <= rtl_swap ? 1'b0 : (rtl_switch_pending | switch_request);
      mutant_switch_pending <= mutant_swap ? 1'b0 : (mutant_switch_pending | switch_request);
    end
  end

  // Symbol positions
  logic [8:0]  last_interval;
  logic [10:0] last_offset;
  logic        positioned = 1'b0;
  logic        position_next;

  always_ff @(posedge clk) begin
    if (pos_valid) begin
      last_interval <= pos_interval;
      last_offset <= pos_offset;
      positioned <= 1'b1;
    end
  end

  assign position_next = !positioned || restart
                      || (last_offset == 11'd1475 ? (pos_offset == 11'd0 && pos_interval == last_interval + 9'd1)
                                                  : (pos_offset == last_offset + 11'd1 && pos_interval == last_interval));

  // Interval count of the design's last close, for the mutant's close
  logic [5:0] closed_intervals;

  always_ff @(posedge clk) begin
    if (rtl_dwell_closed) begin
      closed_intervals <= rtl_close_intervals;
    end
  end

  // Lock after a loss, a restart or a swap
  logic was_locked = 1'b0;
  logic relock_blocked = 1'b0;

  always_ff @(posedge clk) begin
    if (pos_valid && pos_locked) begin
      was_locked <= 1'b1;
    end
    if (restart || rtl_swap || mutant_swap || (pos_valid && !pos_locked && was_locked)) begin
      relock_blocked <= 1'b1;
    end
  end

  // Both copies are reset at the start, and only then
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign legal = (cycle >= 2'd2 ? rst_n : !rst_n)
              && (!pos_valid || (pos_offset <= 11'd1475 && position_next))
              && (!relock_blocked || !pos_locked);

  assign same = (cycle != 2'd3)
             || ((!CLOSE_OUTPUTS || (rtl_dwell_open == mutant_dwell_open && rtl_dwell_closed == mutant_dwell_closed))
                 && rtl_dwell_accept == mutant_dwell_accept
                 && (!mutant_dwell_closed || (rtl_dwell_closed ? rtl_close_intervals : closed_intervals) == mutant_close_intervals)
                 && rtl_drop_event == mutant_drop_event
                 && rtl_rot_valid == mutant_rot_valid
                 && (!rtl_rot_valid || (rtl_rot_first == mutant_rot_first
                                        && rtl_rot_phase == mutant_rot_phase
                                        && rtl_rot_step == mutant_rot_step)));

  assign invariant = 1'b1;

endmodule
