// Cygnus-DEMOD: superframe pilot-tracking demodulator, top level
module cygnus_demod #(
  parameter int HEADER_LAGS = 64
) (
  // lanes
  input  logic [11:0]  lane_i_data,
  input  logic         lane_i_valid,
  input  logic         fwd_clk_i,
  input  logic [11:0]  lane_q_data,
  input  logic         lane_q_valid,
  input  logic         fwd_clk_q,

  // symbols to the demapper
  output logic [63:0]  sym_data,
  output logic         sym_valid,
  input  logic         sym_ready,

  // return-link bus
  input  logic [255:0] return_in,
  output logic [255:0] return_out,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // beam switch strobe
  input  logic         beam_switch,

  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

  // Clock selection for shift mode
  logic core_clk_m;
  logic fwd_clk_i_m;
  logic fwd_clk_q_m;
  logic reg_clk_m;

  clock_mux u_core_clk_mux  (.clk_func(core_clk),  .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(core_clk_m));
  clock_mux u_fwd_i_clk_mux (.clk_func(fwd_clk_i), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(fwd_clk_i_m));
  clock_mux u_fwd_q_clk_mux (.clk_func(fwd_clk_q), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(fwd_clk_q_m));
  clock_mux u_reg_clk_mux   (.clk_func(reg_clk),   .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(reg_clk_m));

  // Reset synchronizers
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic core_rst_n_reg;
  logic reg_rst_n_core;
  logic lane_i_hold;
  logic lane_q_hold;
  logic lane_i_rst_n;
  logic lane_q_rst_n;

  reset_sync u_core_rst_sync     (.clk(core_clk_m),  .rst_in_n(core_rst_n),                .scan_mode(scan_mode), .rst_out_n(core_rst_n_sync));
  reset_sync u_reg_rst_sync      (.clk(reg_clk_m),   .rst_in_n(reg_rst_n),                 .scan_mode(scan_mode), .rst_out_n(reg_rst_n_sync));
  reset_sync u_core_rst_reg_sync (.clk(reg_clk_m),   .rst_in_n(core_rst_n),                .scan_mode(scan_mode), .rst_out_n(core_rst_n_reg));
  reset_sync u_reg_rst_core_sync (.clk(core_clk_m),  .rst_in_n(reg_rst_n),                 .scan_mode(scan_mode), .rst_out_n(reg_rst_n_core));
  reset_sync u_lane_i_rst_sync   (.clk(fwd_clk_i_m), .rst_in_n(core_rst_n & ~lane_i_hold), .scan_mode(scan_mode), .rst_out_n(lane_i_rst_n));
  reset_sync u_lane_q_rst_sync   (.clk(fwd_clk_q_m), .rst_in_n(core_rst_n & ~lane_q_hold), .scan_mode(scan_mode), .rst_out_n(lane_q_rst_n));

  // Lane I
  logic        lane_i_wr_en;
  logic [23:0] lane_i_wr_word;
  logic        lane_i_rd_en;
  logic        lane_i_rd_valid;
  logic [23:0] lane_i_rd_word;
  logic        lane_i_ready;
  logic        lane_i_overflow;
  logic        lane_i_dead;
  logic        lane_i_flush;
  logic        lane_i_fault;

  lane_capture u_lane_capture_i (
    .clk       (fwd_clk_i_m),
    .rst_n     (lane_i_rst_n),
    .data_in   (lane_i_data),
    .valid_in  (lane_i_valid),
    .wr_en     (lane_i_wr_en),
    .wr_word   (lane_i_wr_word),
    .fault     (lane_i_fault)
  );

  lane_fifo u_lane_fifo_i (
    .wr_clk    (fwd_clk_i_m),
    .wr_rst_n  (lane_i_rst_n),
    .wr_en     (lane_i_wr_en),
    .wr_word   (lane_i_wr_word),
    .wr_fault  (lane_i_fault),
    .rd_clk    (core_clk_m),
    .rd_rst_n  (core_rst_n_sync),
    .scan_en   (scan_en),
    .flush     (lane_i_flush),
    .lane_hold (lane_i_hold),
    .ready     (lane_i_ready),
    .rd_en     (lane_i_rd_en),
    .rd_valid  (lane_i_rd_valid),
    .rd_word   (lane_i_rd_word),
    .overflow  (lane_i_overflow),
    .dead      (lane_i_dead)
  );

  // Lane Q
  logic        lane_q_wr_en;
  logic [23:0] lane_q_wr_word;
  logic        lane_q_rd_en;
  logic        lane_q_rd_valid;
  logic [23:0] lane_q_rd_word;
  logic        lane_q_ready;
  logic        lane_q_overflow;
  logic        lane_q_dead;
  logic        lane_q_flush;
  logic        lane_q_fault;

  lane_capture u_lane_capture_q (
    .clk       (fwd_clk_q_m),
    .rst_n     (lane_q_rst_n),
    .data_in   (lane_q_data),
    .valid_in  (lane_q_valid),
    .wr_en     (lane_q_wr_en),
    .wr_word   (lane_q_wr_word),
    .fault     (lane_q_fault)
  );

  lane_fifo u_lane_fifo_q (
    .wr_clk    (fwd_clk_q_m),
    .wr_rst_n  (lane_q_rst_n),
    .wr_en     (lane_q_wr_en),
    .wr_word   (lane_q_wr_word),
    .wr_fault  (lane_q_fault),
    .rd_clk    (core_clk_m),
    .rd_rst_n  (core_rst_n_sync),
    .scan_en   (scan_en),
    .flush     (lane_q_flush),
    .lane_hold (lane_q_hold),
    .ready     (lane_q_ready),
    .rd_en     (lane_q_rd_en),
    .rd_valid  (lane_q_rd_valid),
    .rd_word   (lane_q_rd_word),
    .overflow  (lane_q_overflow),
    .dead      (lane_q_dead)
  );

  // Sample pairing
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        stream_restart;

  sample_pairing u_sample_pairing (
    .clk            (core_clk_m),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .i_ready        (lane_i_ready),
    .i_rd_valid     (lane_i_rd_valid),
    .i_rd_word      (lane_i_rd_word),
    .i_rd_en        (lane_i_rd_en),
    .i_overflow     (lane_i_overflow),
    .i_dead         (lane_i_dead),
    .i_flush        (lane_i_flush),
    .q_ready        (lane_q_ready),
    .q_rd_valid     (lane_q_rd_valid),
    .q_rd_word      (lane_q_rd_word),
    .q_rd_en        (lane_q_rd_en),
    .q_overflow     (lane_q_overflow),
    .q_dead         (lane_q_dead),
    .q_flush        (lane_q_flush),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .stream_restart (stream_restart)
  );

  // Configuration and status
  logic [8:0]  cfg_sf_intervals;
  logic [20:0] cfg_threshold;
  logic [4:0]  cfg_kp_shift;
  logic [4:0]  cfg_ki_shift;

  // Interpolator and timing loop
  logic        nco_strobe;
  logic [7:0]  nco_mu;
  logic        ted_valid;
  logic [9:0]  ted_on_i;
  logic [9:0]  ted_on_q;
  logic [9:0]  ted_mid_i;
  logic [9:0]  ted_mid_q;
  logic        sym_in_valid;
  logic [9:0]  sym_in_i;
  logic [9:0]  sym_in_q;

  interpolator u_interpolator (
    .clk            (core_clk_m),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .restart        (stream_restart),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .nco_strobe     (nco_strobe),
    .nco_mu         (nco_mu),
    .ted_valid      (ted_valid),
    .ted_on_i       (ted_on_i),
    .ted_on_q       (ted_on_q),
    .ted_mid_i      (ted_mid_i),
    .ted_mid_q      (ted_mid_q),
    .sym_valid      (sym_in_valid),
    .sym_i          (sym_in_i),
    .sym_q          (sym_in_q)
  );

  timing_loop u_timing_loop (
    .clk            (core_clk_m),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .restart        (stream_restart),
    .smp_valid      (smp_valid),
    .lanes_running  (lane_i_ready & lane_q_ready),
    .kp_shift       (cfg_kp_shift),
    .ki_shift       (cfg_ki_shift),
    .ted_valid      (ted_valid),
    .ted_on_i       (ted_on_i),
    .ted_on_q       (ted_on_q),
    .ted_mid_i      (ted_mid_i),
    .ted_mid_q      (ted_mid_q),
    .nco_strobe     (nco_strobe),
    .nco_mu         (nco_mu)
  );

  // Sequence store
  logic         seq_hdr_req;
  logic [5:0]   seq_hdr_addr;
  logic         seq_hdr_gnt;
  logic         seq_pil_req;
  logic [5:0]   seq_pil_addr;
  logic         seq_pil_gnt;
  logic         seq_rd_valid;
  logic [255:0] seq_rd_data;
  logic         seq_bank_valid;
  logic         seq_current_bank;
  logic         seq_next_armed;
  logic         seq_switch_pending;
  logic         seq_switch_ignored;
  logic         seq_swapped;
  logic         dwell_closed;

  // Register requests in the core domain
  logic         creg_valid;
  logic         creg_write;
  logic [11:2]  creg_addr;
  logic [31:0]  creg_wdata;
  logic         creg_done;
  logic [31:0]  creg_rdata;
  logic         stage_write;
  logic [2:0]   stage_index;
  logic [31:0]  stage_rdata;
  logic         seq_commit;
  logic [5:0]   seq_commit_addr;
  logic         seq_arm;
  logic         seq_activate;
  logic         seq_busy;

  // Header detection and superframe timing
  logic        lock;
  logic        lock_lost;
  logic        pos_valid;
  logic [9:0]  pos_i;
  logic [9:0]  pos_q;
  logic [8:0]  pos_interval;
  logic [10:0] pos_offset;
  logic        pos_locked;

  header_detector #(.LAGS(HEADER_LAGS)) u_header_detector (
    .clk            (core_clk_m),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .restart        (stream_restart),
    .search_restart (seq_swapped),
    .bank_valid     (seq_bank_valid),
    .sf_intervals   (cfg_sf_intervals),
    .threshold      (cfg_threshold),
    .sym_valid      (sym_in_valid),
    .sym_i          (sym_in_i),
    .sym_q          (sym_in_q),
    .seq_req        (seq_hdr_req),
    .seq_addr       (seq_hdr_addr),
    .seq_gnt        (seq_hdr_gnt),
    .seq_rd_valid   (seq_rd_valid),
    .seq_rd_data    (seq_rd_data),
    .lock           (lock),
    .lock_lost      (lock_lost),
    .pos_valid      (pos_valid),
    .pos_i          (pos_i),
    .pos_q          (pos_q),
    .pos_locked     (pos_locked),
    .pos_interval   (pos_interval),
    .pos_offset     (pos_offset)
  );

  // Pilot estimation and smoothing
  logic        dwell_open;
  logic        dwell_accept;
  logic [5:0]  close_intervals;
  logic        est_valid;
  logic [15:0] est_phase;
  logic        est_close;
  logic        desc_valid;
  logic [5:0]  desc_index;
  logic [23:0] desc_phase;
  logic [13:0] desc_step;

  pilot_estimator u_pilot_estimator (
    .clk            (core_clk_m),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .restart        (stream_restart),
    .pos_valid      (pos_valid),
    .pos_i          (pos_i),
    .pos_q          (pos_q),
    .pos_locked     (pos_locked),
    .pos_interval   (pos_interval),
    .pos_offset     (pos_offset),
    .dwell_accept   (dwell_accept),
    .dwell_closed   (dwell_closed),
    .seq_req        (seq_pil_req),
    .seq_addr       (seq_pil_addr),
    .seq_gnt        (seq_pil_gnt),
    .seq_rd_valid   (seq_rd_valid),
    .seq_rd_data    (seq_rd_data),
    .est_valid      (est_valid),
    .est_phase      (est_phase),
    .est_close      (est_close)
  );

  phase_smoother u_phase_smoother (
    .clk             (core_clk_m),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .est_valid       (est_valid),
    .est_phase       (est_phase),
    .est_close       (est_close),
    .close_intervals (close_intervals),
    .desc_valid      (desc_valid),
    .desc_index      (desc_index),
    .desc_phase      (desc_phase),
    .desc_step       (desc_step)
  );

  // Symbol buffer, derotation and output
  logic        drop_event;
  logic        rot_valid;
  logic        rot_ready;
  logic [63:0] rot_word;
  logic        rot_first;
  logic [23:0] rot_phase;
  logic [13:0] rot_step;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_word;

  symbol_buffer u_symbol_buffer (
    .clk             (core_clk_m),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .restart         (stream_restart),
    .pos_valid       (pos_valid),
    .pos_i           (pos_i),
    .pos_q           (pos_q),
    .pos_locked      (pos_locked),
    .pos_interval    (pos_interval),
    .pos_offset      (pos_offset),
    .switch_pending  (seq_switch_pending),
    .dwell_open      (dwell_open),
    .dwell_closed    (dwell_closed),
    .dwell_accept    (dwell_accept),
    .close_intervals (close_intervals),
    .drop_event      (drop_event),
    .desc_valid      (desc_valid),
    .desc_index      (desc_index),
    .desc_phase      (desc_phase),
    .desc_step       (desc_step),
    .rot_valid       (rot_valid),
    .rot_ready       (rot_ready),
    .rot_word        (rot_word),
    .rot_first       (rot_first),
    .rot_phase       (rot_phase),
    .rot_step        (rot_step)
  );

  derotator u_derotator (
    .clk        (core_clk_m),
    .rst_n      (core_rst_n_sync),
    .scan_en    (scan_en),
    .in_valid   (rot_valid),
    .in_ready   (rot_ready),
    .in_word    (rot_word),
    .in_first   (rot_first),
    .in_phase   (rot_phase),
    .in_step    (rot_step),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_word   (out_word)
  );

  symbol_output u_symbol_output (
    .clk        (core_clk_m),
    .rst_n      (core_rst_n_sync),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_ready   (out_ready),
    .in_word    (out_word),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready)
  );

  // Sequence memories
  sequence_store u_sequence_store (
    .clk             (core_clk_m),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .stage_write     (stage_write),
    .stage_index     (stage_index),
    .stage_data      (creg_wdata),
    .stage_rdata     (stage_rdata),
    .commit          (seq_commit),
    .commit_addr     (seq_commit_addr),
    .arm             (seq_arm),
    .activate        (seq_activate),
    .busy            (seq_busy),
    .beam_switch     (beam_switch),
    .lock            (lock),
    .dwell_open      (dwell_open),
    .dwell_closed    (dwell_closed),
    .bank_valid      (seq_bank_valid),
    .current_bank    (seq_current_bank),
    .next_armed      (seq_next_armed),
    .switch_pending  (seq_switch_pending),
    .switch_ignored  (seq_switch_ignored),
    .swapped         (seq_swapped),
    .hdr_req         (seq_hdr_req),
    .hdr_addr        (seq_hdr_addr),
    .hdr_gnt         (seq_hdr_gnt),
    .pil_req         (seq_pil_req),
    .pil_addr        (seq_pil_addr),
    .pil_gnt         (seq_pil_gnt),
    .rd_valid        (seq_rd_valid),
    .rd_data         (seq_rd_data)
  );

  // Registers
  register_port u_register_port (
    .reg_clk        (reg_clk_m),
    .reg_rst_n      (reg_rst_n_sync),
    .core_rst_n_reg (core_rst_n_reg),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk_m),
    .core_rst_n     (core_rst_n_sync),
    .reg_rst_n_core (reg_rst_n_core),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_done      (creg_done),
    .creg_rdata     (creg_rdata)
  );

  control_registers #(.LAGS(HEADER_LAGS)) u_control_registers (
    .clk             (core_clk_m),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .creg_valid      (creg_valid),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr),
    .creg_wdata      (creg_wdata),
    .creg_done       (creg_done),
    .creg_rdata      (creg_rdata),
    .cfg_sf_intervals(cfg_sf_intervals),
    .cfg_threshold   (cfg_threshold),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .stage_write     (stage_write),
    .stage_index     (stage_index),
    .stage_rdata     (stage_rdata),
    .seq_commit      (seq_commit),
    .seq_commit_addr (seq_commit_addr),
    .seq_arm         (seq_arm),
    .seq_activate    (seq_activate),
    .seq_busy        (seq_busy),
    .lock            (lock),
    .bank_valid      (seq_bank_valid),
    .current_bank    (seq_current_bank),
    .next_armed      (seq_next_armed),
    .switch_ignored  (seq_switch_ignored),
    .switch_pending  (seq_switch_pending),
    .lock_lost       (lock_lost),
    .lanes_running   (lane_i_ready & lane_q_ready),
    .lane_flush      (stream_restart),
    .lane_overflow   (lane_i_overflow | lane_q_overflow),
    .drop_event      (drop_event)
  );

  // Return-link bus
  return_bus_pipe u_return_bus_pipe (
    .clk        (core_clk_m),
    .bus_in     (return_in),
    .bus_out    (return_out)
  );

endmodule
