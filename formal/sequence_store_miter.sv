// Sequence store against mutant 98, in which the enable of bank 1 is high on every
// cycle out of reset. The macros have no contents here. Both copies must write the
// same words to the same addresses, and at every rd_valid both must have taken
// their read data in the cycle before, from a read of the same bank at the same
// address. Equal read data follows, and no reader takes it without rd_valid.
module sequence_store_miter #(
  parameter int QUALIFIED = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stage_write,
  input  logic [2:0]  stage_index,
  input  logic [31:0] stage_data,
  input  logic        commit,
  input  logic [5:0]  commit_addr,
  input  logic        arm,
  input  logic        activate,
  input  logic        beam_switch,
  input  logic        lock,
  input  logic        dwell_open,
  input  logic        dwell_closed,
  input  logic        hdr_req,
  input  logic [5:0]  hdr_addr,
  input  logic        pil_req,
  input  logic [5:0]  pil_addr,
  output logic        legal,
  output logic        same,
  output logic        invariant
);

  logic [31:0]  rtl_stage_rdata;
  logic         rtl_busy;
  logic         rtl_bank_valid;
  logic         rtl_current_bank;
  logic         rtl_next_armed;
  logic         rtl_switch_pending;
  logic         rtl_switch_ignored;
  logic         rtl_swapped;
  logic         rtl_hdr_gnt;
  logic         rtl_pil_gnt;
  logic         rtl_rd_valid;
  logic [255:0] rtl_rd_data;
  logic [31:0]  mutant_stage_rdata;
  logic         mutant_busy;
  logic         mutant_bank_valid;
  logic         mutant_current_bank;
  logic         mutant_next_armed;
  logic         mutant_switch_pending;
  logic         mutant_switch_ignored;
  logic         mutant_swapped;
  logic         mutant_hdr_gnt;
  logic         mutant_pil_gnt;
  logic         mutant_rd_valid;
  logic [255:0] mutant_rd_data;

  sequence_store u_rtl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .stage_write    (stage_write),
    .stage_index    (stage_index),
    .stage_data     (stage_data),
    .stage_rdata    (rtl_stage_rdata),
    .commit         (commit),
    .commit_addr    (commit_addr),
    .arm            (arm),
    .activate       (activate),
    .busy           (rtl_busy),
    .beam_switch    (beam_switch),
    .lock           (lock),
    .dwell_open     (dwell_open),
    .dwell_closed   (dwell_closed),
    .bank_valid     (rtl_bank_valid),
    .current_bank   (rtl_current_bank),
    .next_armed     (rtl_next_armed),
    .switch_pending (rtl_switch_pending),
    .switch_ignored (rtl_switch_ignored),
    .swapped        (rtl_swapped),
    .hdr_req        (hdr_req),
    .hdr_addr       (hdr_addr),
    .hdr_gnt        (rtl_hdr_gnt),
    .pil_req        (pil_req),
    .pil_addr       (pil_addr),
    .pil_gnt        (rtl_pil_gnt),
    .rd_valid       (rtl_rd_valid),
    .rd_data        (rtl_rd_data)
  );

  sequence_store_mutant_98 u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .stage_write    (stage_write),
    .stage_index    (stage_index),
    .stage_data     (stage_data),
    .stage_rdata    (mutant_stage_rdata),
    .commit         (commit),
    .commit_addr    (commit_addr),
    .arm            (arm),
    .activate       (activate),
    .busy           (mutant_busy),
    .beam_switch    (beam_switch),
    .lock           (lock),
    .dwell_open     (dwell_open),
    .dwell_closed   (dwell_closed),
    .bank_valid     (mutant_bank_valid),
    .current_bank   (mutant_current_bank),
    .next_armed     (mutant_next_armed),
    .switch_pending (mutant_switch_pending),
    .switch_ignored (mutant_switch_ignored),
    .swapped        (mutant_swapped),
    .hdr_req        (hdr_req),
    .hdr_addr       (hdr_addr),
    .hdr_gnt        (mutant_hdr_gnt),
    .pil_req        (pil_req),
    .pil_addr       (pil_addr),
    .pil_gnt        (mutant_pil_gnt),
    .rd_valid       (mutant_rd_valid),
    .rd_data        (mutant_rd_data)
  );

  // Registers that the mutation leaves alone
  logic [7:0] stage_equal;

  for (genvar n = 0; n < 8; n++) begin : g_stage
    assign stage_equal[n] = (u_rtl.g_stage[n].word == u_mutant.g_stage[n].word)
                         && (u_rtl.g_stage[n].u_gate.u_icg.enable_latch == u_mutant.g_stage[n].u_gate.u_icg.enable_latch);
  end

  logic shared_equal;

  assign shared_equal = (&stage_equal)
                     && (u_rtl.rst_q == u_mutant.rst_q)
                     && (u_rtl.strobe_pin == u_mutant.strobe_pin)
                     && (u_rtl.strobe_last == u_mutant.strobe_last)
                     && (u_rtl.switch_pending == u_mutant.switch_pending)
                     && (u_rtl.next_armed == u_mutant.next_armed)
                     && (u_rtl.current_bank == u_mutant.current_bank)
                     && (u_rtl.bank_valid == u_mutant.bank_valid)
                     && (u_rtl.swapped == u_mutant.swapped)
                     && (u_rtl.switch_ignored == u_mutant.switch_ignored)
                     && (u_rtl.hdr_gnt == u_mutant.hdr_gnt)
                     && (u_rtl.pil_gnt == u_mutant.pil_gnt)
                     && (u_rtl.read_return == u_mutant.read_return)
                     && (u_rtl.rd_valid == u_mutant.rd_valid)
                     && (u_rtl.bank_ce[0] == u_mutant.bank_ce[0])
                     && (u_rtl.bank_we == u_mutant.bank_we)
                     && (u_rtl.bank_addr == u_mutant.bank_addr)
                     && (u_rtl.read_bank == u_mutant.read_bank)
                     && (u_rtl.u_dwell[0].read_done == u_mutant.u_dwell[0].read_done);

  // Writes of both copies
  logic writes_same;

  assign writes_same = ((u_rtl.bank_ce & u_rtl.bank_we) == (u_mutant.bank_ce & u_mutant.bank_we))
                    && (u_rtl.bank_addr == u_mutant.bank_addr)
                    && (u_rtl.staging == u_mutant.staging);

  // Read data taken in the cycle before, by bank
  logic [1:0] rtl_taken;
  logic [1:0] mutant_taken;

  always_ff @(posedge clk) begin
    rtl_taken <= {u_rtl.u_dwell[1].read_done, u_rtl.u_dwell[0].read_done};
    mutant_taken <= {u_mutant.u_dwell[1].read_done, u_mutant.u_dwell[0].read_done};
  end

  // Without the rd_valid qualifier every cycle counts, and the mutant's extra reads show
  logic read_same;

  assign read_same = QUALIFIED ? (!rtl_rd_valid || (rtl_taken[u_rtl.read_bank[2]] && mutant_taken[u_mutant.read_bank[2]]))
                               : (rtl_taken == mutant_taken);

  // The mutant reads bank 1 whenever the design does
  logic bank1_related;

  assign bank1_related = (!u_rtl.u_dwell[1].read_done || u_mutant.u_dwell[1].read_done)
                      && (!(u_rtl.read_return && u_rtl.read_bank[1]) || u_rtl.u_dwell[1].read_done)
                      && (!(u_rtl.read_return && !u_rtl.read_bank[1]) || u_rtl.u_dwell[0].read_done);

  // Both copies start in one state and are reset first
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  logic start_equal;

  assign start_equal = shared_equal
                    && (u_rtl.bank_ce[1] == u_mutant.bank_ce[1])
                    && (u_rtl.u_dwell[1].read_done == u_mutant.u_dwell[1].read_done);

  assign legal = (cycle != 2'd0 || start_equal) && (cycle >= 2'd2 || !rst_n);

  assign same = (cycle != 2'd3)
             || (rtl_stage_rdata == mutant_stage_rdata
                 && rtl_busy == mutant_busy
                 && rtl_bank_valid == mutant_bank_valid
                 && rtl_current_bank == mutant_current_bank
                 && rtl_next_armed == mutant_next_armed
                 && rtl_switch_pending == mutant_switch_pending
                 && rtl_switch_ignored == mutant_switch_ignored
                 && rtl_swapped == mutant_swapped
                 && rtl_hdr_gnt == mutant_hdr_gnt
                 && rtl_pil_gnt == mutant_pil_gnt
                 && rtl_rd_valid == mutant_rd_valid
                 && writes_same
                 && read_same);

  assign invariant = (cycle != 2'd3) || (shared_equal && bank1_related);

endmodule
