// MUTANT 102 of the sign-off mutation check, for the formal miter only. A copy of
// the symbol buffer with one change, marked where it is made.
// Symbol buffer. The writer packs the symbols of an open dwell three to a word,
// appends kept words to a ring of 1,536 words in six single-port banks and keeps
// one table entry per interval with kept words. The reader prefetches up to two
// words of finished intervals and releases each interval to the derotator once
// its descriptor has arrived, one word a cycle, marking the dwell's last word.
// A write always takes its bank, and a read waits one cycle when it collides.
module symbol_buffer_mutant_102 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        pos_valid,
  input  logic [9:0]  pos_i,
  input  logic [9:0]  pos_q,
  input  logic        pos_locked,
  input  logic [8:0]  pos_interval,
  input  logic [10:0] pos_offset,

  input  logic        switch_pending,
  output logic        dwell_open,
  output logic        dwell_closed,
  output logic        dwell_accept,
  output logic [5:0]  close_intervals,
  output logic        drop_event,

  input  logic        desc_valid,
  input  logic [5:0]  desc_index,
  input  logic [23:0] desc_phase,
  input  logic [13:0] desc_step,

  output logic        rot_valid,
  input  logic        rot_ready,
  output logic [63:0] rot_word,
  output logic        rot_first,
  output logic [23:0] rot_phase,
  output logic [13:0] rot_step
);

  localparam logic [10:0] RING_LAST = 11'd1535;
  localparam logic [10:0] RING_WORDS = 11'd1536;
  localparam logic [3:0]  ENTRIES = 4'd8;

  // Latest cycle, after the last symbol of the field of interval i + 2, at which
  // the first word of interval i reaches the derotator: 2 correlator, 7 CORDIC,
  // 4 smoother and 2 buffer cycles. The derotator (8) and the output register (1)
  // follow, which keeps the processing within 24 cycles.
  localparam int FIELD_TO_ROTATOR = 15;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Dwell control

  logic       symbol;
  logic       lost;
  logic       armed;
  logic       open_now;
  logic       stop_now;
  logic       accept;
  logic       complete;
  logic       close;
  logic       interval_start;
  logic [1:0] slot;

  assign symbol   = pos_valid & pos_locked;
  assign lost     = pos_valid & ~pos_locked;
  assign open_now = ~dwell_open & armed & symbol & (pos_offset == 11'd0) & ~switch_pending & ~restart;

  // A switch closes at a word boundary, a lost lock or a restart at once
  assign stop_now = dwell_open & (restart | lost | (switch_pending & (slot == 2'd0)));
  assign accept   = open_now | (dwell_open & ~stop_now & symbol);
  assign complete = dwell_open & ~stop_now & symbol & (slot == 2'd2);
  assign close    = stop_now | (1'b0 & switch_pending & complete);  // mutant 102: dwell_open stuck at 0 in this term
  assign interval_start = accept & (pos_offset == 11'd0);

  // A new dwell needs a new lock
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      armed <= 1'b1;
    end else if (open_now) begin
      armed <= 1'b0;
    end else if (restart | lost) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dwell_open <= 1'b0;
      dwell_closed <= 1'b0;
      dwell_accept <= 1'b0;
    end else begin
      dwell_open <= open_now | (dwell_open & ~close);
      dwell_closed <= close;
      dwell_accept <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || stop_now) begin
      slot <= 2'd0;
    end else if (accept) begin
      slot <= complete ? 2'd0 : slot + 2'd1;
    end
  end

  // Dwell-relative interval number, modulo 64
  logic [5:0] tag;
  logic       settled;

  always_ff @(posedge clk) begin
    if (open_now) begin
      tag <= 6'd0;
      settled <= 1'b0;
    end else if (interval_start) begin
      tag <= tag + 6'd1;
      settled <= settled | (tag == 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      close_intervals <= tag + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Word packing

  logic        first_gclk;
  logic        second_gclk;
  logic [19:0] first_symbol;
  logic [19:0] second_symbol;
  logic        word_pilot;
  logic        word_sosf;
  logic        word_first;
  logic        word_starts;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (accept & (slot == 2'd0)),
    .test_enable (scan_en),
    .gclk        (first_gclk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (accept & (slot == 2'd1)),
    .test_enable (scan_en),
    .gclk        (second_gclk)
  );

  always_ff @(posedge first_gclk) begin
    first_symbol <= {pos_i, pos_q};
    word_pilot <= (pos_interval != 9'd0) & (pos_offset < 11'd36);
    word_sosf <= (pos_interval == 9'd0) & (pos_offset == 11'd0);
    word_first <= open_now;
    word_starts <= pos_offset == 11'd0;
  end

  always_ff @(posedge second_gclk) begin
    second_symbol <= {pos_i, pos_q};
  end

  // ---------------------------------------------------------------------------
  // Drop rule

  logic [10:0] occupancy;
  logic [3:0]  alloc_ptr;
  logic [3:0]  free_ptr;
  logic        ring_full;
  logic        table_full;
  logic        dropping;
  logic        keep;
  logic        drop;
  logic        allocate;
  logic        extend;
  logic        issue;

  assign table_full = (alloc_ptr - free_ptr) == ENTRIES;

  // An interval without a free table entry is dropped like one without room
  assign keep     = complete & ~dropping & ~ring_full & ~(word_starts & table_full);
  assign drop     = complete & ~keep;
  assign allocate = keep & word_starts;
  assign extend   = keep & ~word_starts;

  always_ff @(posedge clk) begin
    if (!rst_q || interval_start) begin
      dropping <= 1'b0;
    end else if (drop) begin
      dropping <= 1'b1;
    end
  end

  // The full flag is kept as a register, off the path from the position stream
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drop_event <= 1'b0;
      occupancy <= '0;
      ring_full <= 1'b0;
    end else begin
      drop_event <= drop;
      if (keep & ~issue) begin
        occupancy <= occupancy + 11'd1;
        ring_full <= occupancy == RING_WORDS - 11'd1;
      end else if (issue & ~keep) begin
        occupancy <= occupancy - 11'd1;
        ring_full <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage

  logic        write_gclk;
  logic        write_pending;
  logic [10:0] write_ptr;
  logic [10:0] write_addr;
  logic [62:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_pending <= 1'b0;
      write_ptr <= '0;
    end else begin
      write_pending <= keep;
      if (keep) begin
        write_ptr <= (write_ptr == RING_LAST) ? 11'd0 : write_ptr + 11'd1;
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_addr <= write_ptr;
    write_word <= {word_first, word_sosf, word_pilot, pos_i, pos_q, second_symbol, first_symbol};
  end

  // ---------------------------------------------------------------------------
  // Interval table

  logic [8:0]  entry_last [8];
  logic [5:0]  entry_tag [8];
  logic        entry_final [8];
  logic [23:0] entry_phase [8];
  logic [13:0] entry_step [8];
  logic [3:0]  match_ptr;
  logic [3:0]  issue_ptr;
  logic [2:0]  alloc_index;
  logic [2:0]  last_index;
  logic        filling;
  logic        has_entry;
  logic        match;
  logic        release_entry;

  assign alloc_index = alloc_ptr[2:0];
  assign last_index  = alloc_ptr[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      alloc_ptr <= '0;
      filling <= 1'b0;
    end else begin
      alloc_ptr <= alloc_ptr + {3'd0, allocate};
      if (close) begin
        filling <= 1'b0;
      end else if (allocate) begin
        filling <= 1'b1;
      end else if (interval_start) begin
        filling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      has_entry <= 1'b0;
    end else if (allocate) begin
      has_entry <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_last[alloc_index] <= 9'd0;
      entry_tag[alloc_index] <= tag;
    end else if (extend) begin
      entry_last[last_index] <= entry_last[last_index] + 9'd1;
    end
  end

  // The final flag marks the dwell's last entry, which then carries the dwell end
  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_final[alloc_index] <= close;
    end else if (close & has_entry) begin
      entry_final[last_index] <= 1'b1;
    end
  end

  // Descriptors come in interval order, and one whose interval kept no word finds
  // no entry with its number and is dropped.
  assign match = desc_valid & (match_ptr != alloc_ptr) & (entry_tag[match_ptr[2:0]] == desc_index);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      match_ptr <= '0;
    end else if (match) begin
      match_ptr <= match_ptr + 4'd1;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_gclk;
    logic [23:0] phase;
    logic [13:0] step;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (match & (match_ptr[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      phase <= desc_phase;
      step <= desc_step;
    end

    assign entry_phase[e] = phase;
    assign entry_step[e] = step;
  end

  // ---------------------------------------------------------------------------
  // Read issue

  logic [8:0]  issue_word;
  logic [10:0] read_ptr;
  logic [1:0]  reserved;
  logic        entry_waiting;
  logic        entry_done;
  logic        last_word;
  logic        end_known;
  logic        collision;
  logic        load;

  // An entry is read once the writer has moved past its interval. Its last word
  // waits until the reader knows whether the dwell goes on.
  assign entry_waiting = issue_ptr != alloc_ptr;
  assign entry_done    = (issue_ptr + 4'd1 != alloc_ptr) | ~filling;
  assign last_word     = issue_word == entry_last[issue_ptr[2:0]];
  assign end_known     = entry_final[issue_ptr[2:0]] | (issue_ptr + 4'd1 != alloc_ptr);
  assign collision     = write_pending & (write_addr[10:8] == read_ptr[10:8]);

  // At most two words are read ahead of the output register. Counting the word
  // that leaves in this cycle keeps one read a cycle going.
  assign issue = entry_waiting & entry_done & ((reserved != 2'd2) | load) & ~collision & (~last_word | end_known);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {1'b0, issue} - {1'b0, load};
    end
  end

  logic issue_gclk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue | ~rst_q),
    .test_enable (scan_en),
    .gclk        (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    if (!rst_q) begin
      issue_ptr <= '0;
      issue_word <= '0;
      read_ptr <= '0;
    end else begin
      issue_word <= last_word ? 9'd0 : issue_word + 9'd1;
      issue_ptr <= issue_ptr + {3'd0, last_word};
      read_ptr <= (read_ptr == RING_LAST) ? 11'd0 : read_ptr + 11'd1;
    end
  end

  // Read returns two cycles after issue
  logic [1:0] read_valid;
  logic [2:0] read_bank [2];
  logic       read_first [2];
  logic       read_last [2];
  logic       read_end [2];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= read_ptr[10:8];
    read_first[0] <= issue_word == 9'd0;
    read_last[0] <= last_word;
    read_end[0] <= last_word & entry_final[issue_ptr[2:0]];
    read_bank[1] <= read_bank[0];
    read_first[1] <= read_first[0];
    read_last[1] <= read_last[0];
    read_end[1] <= read_end[0];
  end

  // ---------------------------------------------------------------------------
  // Banks

  logic [5:0]   bank_ce;
  logic [5:0]   bank_we;
  logic [47:0]  bank_addr;
  logic [383:0] bank_rdata;

  for (genvar b = 0; b < 6; b++) begin : g_bank
    assign bank_we[b] = write_pending & (write_addr[10:8] == 3'(b));
    assign bank_ce[b] = bank_we[b] | (issue & (read_ptr[10:8] == 3'(b)));
    assign bank_addr[8*b +: 8] = bank_we[b] ? write_addr[7:0] : read_ptr[7:0];
  end

  sram_256x64 u_bank [5:0] (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata ({1'b0, write_word}),
    .rdata (bank_rdata)
  );

  logic [62:0] read_data;

  // Bit 63 of every bank word is written as zero and left unread
  always_comb begin
    read_data = '0;
    for (int b = 0; b < 6; b++) begin
      if (read_bank[1] == 3'(b)) begin
        read_data = bank_rdata[64*b +: 63];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch queue

  logic [62:0] queue_word [2];
  logic        queue_first [2];
  logic        queue_last [2];
  logic        queue_end [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        queue_empty;
  logic        push;
  logic [62:0] head_word;
  logic        head_first;
  logic        head_last;
  logic        head_end;

  // A returning word goes straight to the output register when nothing waits
  assign queue_empty = queue_count == 2'd0;
  assign push = read_valid[1] & ~(load & queue_empty);

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic        queue_gclk;
    logic [62:0] word;
    logic        first;
    logic        last;
    logic        dwell_end;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_tail == 1'(k))),
      .test_enable (scan_en),
      .gclk        (queue_gclk)
    );

    always_ff @(posedge queue_gclk) begin
      word <= read_data;
      first <= read_first[1];
      last <= read_last[1];
      dwell_end <= read_end[1];
    end

    assign queue_word[k] = word;
    assign queue_first[k] = first;
    assign queue_last[k] = last;
    assign queue_end[k] = dwell_end;
  end

  assign head_word  = queue_empty ? read_data : queue_word[queue_head];
  assign head_first = queue_empty ? read_first[1] : queue_first[queue_head];
  assign head_last  = queue_empty ? read_last[1] : queue_last[queue_head];
  assign head_end   = queue_empty ? read_end[1] : queue_end[queue_head];

  // The head word belongs to the oldest entry, which needs its descriptor
  assign load = (~queue_empty | read_valid[1]) & (free_ptr != match_ptr) & (~rot_valid | rot_ready);
  assign release_entry = load & head_last;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
      free_ptr <= '0;
    end else begin
      queue_tail <= queue_tail ^ push;
      queue_head <= queue_head ^ (load & ~queue_empty);
      queue_count <= queue_count + {1'b0, push} - {1'b0, load & ~queue_empty};
      free_ptr <= free_ptr + {3'd0, release_entry};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register

  logic rot_gclk;

  clock_gate u_rot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (rot_gclk)
  );

  always_ff @(posedge rot_gclk) begin
    rot_word <= {head_end, head_word};
    rot_first <= head_first;
    rot_phase <= entry_phase[free_ptr[2:0]];
    rot_step <= entry_step[free_ptr[2:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= load | (rot_valid & ~rot_ready);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks

  // Smoothing delay and processing budget, seen from the position stream. It is
  // counted when the reader is idle and waits for exactly this interval.
  logic                      waiting_for_field;
  logic [FIELD_TO_ROTATOR:1] field_wait;

  assign waiting_for_field = ~rot_valid & (free_ptr != alloc_ptr) & (free_ptr == match_ptr)
                           & (entry_tag[free_ptr[2:0]] == tag - 6'd2);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      field_wait <= '0;
    end else begin
      field_wait <= {field_wait[FIELD_TO_ROTATOR-1:1], accept & (pos_offset == 11'd35) & settled & waiting_for_field};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_q) field_wait[FIELD_TO_ROTATOR] |-> rot_valid & rot_first)
    else $error("first word of an interval missed the processing budget");

  assert property (@(posedge clk) disable iff (!rst_q) issue |-> occupancy != 11'd0)
    else $error("read from an empty ring");

  assert property (@(posedge clk) disable iff (!rst_q) push |-> queue_count != 2'd2)
    else $error("prefetch queue overrun");

  assert property (@(posedge clk) disable iff (!rst_q) open_now |-> (match_ptr == alloc_ptr))
    else $error("dwell opened before the previous dwell's descriptors arrived");

endmodule
