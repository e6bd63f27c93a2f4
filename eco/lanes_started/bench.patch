diff --git a/tb/cygnus_demod_tb.sv b/tb/cygnus_demod_tb.sv
index 51c12ff..8c5d11d 100644
--- a/tb/cygnus_demod_tb.sv
+++ b/tb/cygnus_demod_tb.sv
@@ -16,7 +16,7 @@ module cygnus_demod_tb;
   localparam logic [11:0] ADDR_SEQ_COMMAND  = 12'h024;
   localparam logic [11:0] ADDR_STAGE0       = 12'h040;
 
-  localparam logic [31:0] ID_VALUE           = 32'h4347_4E31;
+  localparam logic [31:0] ID_VALUE           = 32'h4347_4E32;
   localparam logic [31:0] SF_INTERVALS_RESET = 32'd415;
   localparam logic [31:0] THRESHOLD_RESET    = 32'h0001_0000;
   localparam logic [31:0] LOOP_GAIN_RESET    = 32'h0000_0800;
@@ -26,6 +26,7 @@ module cygnus_demod_tb;
   localparam logic [31:0] STATUS_MASK        = 32'h0000_003F;
   localparam logic [31:0] EVENTS_MASK        = 32'h0000_001F;
   localparam logic [31:0] CORE_RESET_EVENT   = 32'h0000_0020;
+  localparam logic [31:0] LANES_STARTED_EVENT = 32'h0000_0040;
   localparam logic [31:0] DROP_COUNT_MASK    = 32'h0000_FFFF;
   localparam logic [31:0] ALL_BITS           = 32'hFFFF_FFFF;
 
@@ -45,6 +46,7 @@ module cygnus_demod_tb;
   localparam int SWITCH_IGNORED = 2;
   localparam int WORDS_DROPPED  = 3;
   localparam int LOCK_LOST      = 4;
+  localparam int LANES_STARTED  = 6;
 
   // Event records of params.hex
   localparam int EVENT_SWITCH         = 1;
@@ -140,7 +142,7 @@ module cygnus_demod_tb;
   // Run configuration
   string test_name = "";
   string vector_name = "";
-  string case_dir  = "build/loop_range_src/tests/cases";
+  string case_dir  = "build/lanes_started_src/tests/cases";
   real   core_period_ns = 0.941;
   bit    use_activate = 1'b0;
   int    errors = 0;
@@ -277,6 +279,17 @@ module cygnus_demod_tb;
   logic [31:0] programmed_threshold = THRESHOLD_RESET;
   logic [31:0] programmed_loop_gain = LOOP_GAIN_RESET;
 
+  // lanes_started as far as the register reads tell it, with started_known low while a start may be under way.
+  // The lanes count as stopped after a core reset, a STATUS read of lanes_running low, or an EVENTS read that
+  // shows the flush that the bench caused, and as running again once STATUS shows it. While lanes_held is
+  // high a forwarded clock stays stopped, so the lanes cannot start.
+  bit  started_known = 1'b0;
+  bit  started_value = 1'b0;
+  bit  lanes_down = 1'b1;
+  bit  flush_coming = 1'b0;
+  bit  cleared_while_down = 1'b0;
+  bit  lanes_held = 1'b0;
+
   // Lane timeline. The edge of slot k is at LANE_ORIGIN + lane_shift_ps + k slots on lane I (rising for even
   // k), and at LANE_ORIGIN + q_lag_ns + k slots on lane Q. Data and valid change half a slot before each edge.
   // A lane Q that leads lane I by d is driven 2 - d behind it, carrying the sample of slot k + q_shift (2).
@@ -676,6 +689,7 @@ module cygnus_demod_tb;
       fail($sformatf("reg_ack stays high after the access to 0x%03h", address));
     access_count++;
     access_time_total += $realtime - start;
+    track_lanes_started(write, address, data, read_data);
   endtask
 
   task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
@@ -744,6 +758,11 @@ module cygnus_demod_tb;
 
 
   function automatic void note_core_reset();
+    lanes_down = 1'b1;
+    flush_coming = 1'b0;
+    cleared_while_down = 1'b0;
+    started_known = lanes_held;
+    started_value = 1'b0;
     current_bank = -1;
     next_bank = 0;
     next_armed = 1'b0;
@@ -755,6 +774,77 @@ module cygnus_demod_tb;
     programmed_loop_gain = LOOP_GAIN_RESET;
   endfunction
 
+  // A flush that the bench has caused, and a stopped clock that runs again
+  function automatic void note_flush_coming();
+    if (!lanes_down)
+      flush_coming = 1'b1;
+    if (!lanes_held && !started_value)
+      started_known = 1'b0;
+  endfunction
+
+  function automatic void note_lanes_free();
+    lanes_held = 1'b0;
+    if (!started_value)
+      started_known = 1'b0;
+  endfunction
+
+  // The lanes run and lanes_started has just been cleared, as the caller has seen
+  function automatic void note_lanes_settled();
+    lanes_down = 1'b0;
+    flush_coming = 1'b0;
+    cleared_while_down = 1'b0;
+    started_known = 1'b1;
+    started_value = 1'b0;
+  endfunction
+
+  // Every STATUS and EVENTS access passes here. A read of lanes_started is checked wherever its value is known.
+  function automatic void track_lanes_started(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] value);
+    logic [9:0] word = address[11:2];
+    if (!write && word == ADDR_STATUS[11:2]) begin
+      if (value[LANES_RUNNING] === 1'b0) begin
+        lanes_down = 1'b1;
+        flush_coming = 1'b0;
+        if (!lanes_held && !started_value)
+          started_known = 1'b0;
+      end else if (value[LANES_RUNNING] === 1'b1 && lanes_down) begin
+        lanes_down = 1'b0;
+        started_known = !cleared_while_down;
+        started_value = 1'b1;
+        cleared_while_down = 1'b0;
+      end
+    end
+    if (!write && word == ADDR_EVENTS[11:2]) begin
+      if (started_known && value[LANES_STARTED] !== started_value)
+        fail($sformatf("EVENTS reads %h, but lanes_started (EVENTS[6]) must be %0d: %s", value, started_value,
+                       started_value ? "the lanes were seen running again since it was last cleared"
+                                     : "the lanes have not started since it was cleared or reset"));
+      if (value[LANE_FLUSH] === 1'b1 && flush_coming) begin
+        lanes_down = 1'b1;
+        flush_coming = 1'b0;
+      end
+    end
+    if (write && word == ADDR_EVENTS[11:2] && data[LANES_STARTED]) begin
+      started_known = lanes_held || !(lanes_down || flush_coming);
+      started_value = 1'b0;
+      cleared_while_down = cleared_while_down || (lanes_down && !lanes_held);
+    end
+  endfunction
+
+  // Once the lanes run again after a stop, lanes_started must be set, and a written 1 must clear it
+  task automatic clear_lanes_started(string when);
+    logic [31:0] status;
+    int polls = 0;
+    do begin
+      reg_read(ADDR_STATUS, status);
+      polls++;
+    end while (status[LANES_RUNNING] !== 1'b1 && polls < FLUSH_POLLS);
+    if (status[LANES_RUNNING] !== 1'b1)
+      fail($sformatf("lanes_running still low in %0d reads of STATUS %s", polls, when));
+    reg_expect(ADDR_EVENTS, LANES_STARTED_EVENT, LANES_STARTED_EVENT, {"lanes_started ", when});
+    reg_write_word(ADDR_EVENTS, LANES_STARTED_EVENT);
+    reg_expect(ADDR_EVENTS, 0, LANES_STARTED_EVENT, {"lanes_started after its clear ", when});
+  endtask
+
   function automatic void note_swap();
     current_bank = next_bank;
     next_bank = 1 - current_bank;
@@ -940,6 +1030,9 @@ module cygnus_demod_tb;
       if (data !== programmed_threshold)
         fail($sformatf("THRESHOLD reads %h right after a register port reset, expected %h", data, programmed_threshold));
     end
+    reg_read(ADDR_EVENTS, data);
+    if (data[LANES_STARTED] !== 1'b0)
+      fail($sformatf("EVENTS reads %h after a register port reset in mid-traffic, with lanes_started set", data));
   endtask
 
   function automatic longint position_key(int segment, int sample);
@@ -1194,6 +1287,7 @@ module cygnus_demod_tb;
   // Core reset and its register set-up
 
   task automatic after_core_reset(bit first_access_done);
+    bit clock_stopped = !i_clock_on || !q_clock_on;
     if (first_access_done)
       reg_write_word(ADDR_LOOP_GAIN, loop_gain);
     else
@@ -1210,12 +1304,17 @@ module cygnus_demod_tb;
     reg_write_word(ADDR_SEQ_COMMAND, COMMAND_ACTIVATE);
     note_swap();
     reg_expect(ADDR_STATUS, expected_status(1'b0, 1'b0), status_mask(1'b1, 1'b0), "STATUS after the core reset");
-    reg_expect(ADDR_EVENTS, CORE_RESET_EVENT, EVENTS_MASK | CORE_RESET_EVENT, "EVENTS after the core reset");
+    // With a forwarded clock stopped through the reset the lanes cannot start, so lanes_started must read 0
+    reg_expect(ADDR_EVENTS, CORE_RESET_EVENT,
+               EVENTS_MASK | CORE_RESET_EVENT | (clock_stopped ? LANES_STARTED_EVENT : 32'd0), "EVENTS after the core reset");
+    if (clock_stopped && i_clock_on && q_clock_on)
+      fail("EVENTS after the core reset was read after the stopped clock came back, so lanes_started was not judged");
     reg_write_word(ADDR_EVENTS, CORE_RESET_EVENT);
     reg_expect(ADDR_EVENTS, 0, EVENTS_MASK | CORE_RESET_EVENT, "EVENTS after clearing the core-reset event");
     reg_expect(ADDR_DROP_COUNT, 0, DROP_COUNT_MASK, "DROP_COUNT after the core reset");
     reg_expect(ADDR_STAGE0 + 12'h1C, 0, ALL_BITS, "STAGE7 after the core reset");
     check_programmed("after the core reset");
+    clear_lanes_started("after the core reset");
     setups_running--;
   endtask
 
@@ -1282,6 +1381,8 @@ module cygnus_demod_tb;
       note($sformatf("fwd_clk_q stopped for %0d ns, with a core reset in the middle", stop_ns));
     else
       note($sformatf("fwd_clk_q stopped for %0d ns, lane I still valid", stop_ns));
+    lanes_held = 1'b1;
+    note_flush_coming();
     events_required[LANE_FLUSH] = 1'b1;
     events_required[LANE_OVERFLOW] = 1'b1;
     lock_may_drop = 1'b1;
@@ -1316,7 +1417,10 @@ module cygnus_demod_tb;
     // Both clocks run again from the first even slot, and the 64 samples of valid low count from there
     #(stopped + stop_ns - $realtime);
     q_clock_request = 1'b1;
+    note_lanes_free();
     begin_segment(segment + 1, even_slot_after(2) + RESTART_LOW_SAMPLES + q_shift);
+    if (!with_reset)
+      clear_lanes_started("after fwd_clk_q came back");
   endtask
 
 
@@ -1371,6 +1475,7 @@ module cygnus_demod_tb;
     last_rise[0] = slot_ps(rise_slot);
     last_rise[1] = last_rise[0] + lag_ps;
     note($sformatf("%s stopped for %0d cycles, expecting %s", stopped_clocks(lanes), cycles, outcomes[outcome]));
+    note_flush_coming();
 
     // Lane I comes back after a whole number of words where one gives the length. Otherwise it comes back as
     // lane Q always does, one half cycle after the core edge that gives the length.
@@ -1446,6 +1551,7 @@ module cygnus_demod_tb;
     restart_slot = int'((both_back - slot_ps(0)) / 1000) + 2 + RESTART_LOW_SAMPLES;
     restart_slot += restart_slot % 2;
     begin_segment(segment + 1, even_slot_after(2) > restart_slot ? even_slot_after(2) : restart_slot);
+    clear_lanes_started($sformatf("after the stop of %s for %0d cycles", stopped_clocks(lanes), cycles));
   endtask
 
   // Converter restart with both clocks running. When one lane drops valid first, the other keeps valid
@@ -1458,6 +1564,7 @@ module cygnus_demod_tb;
     events_required[LANE_FLUSH] = 1'b1;
     events_required[LANE_OVERFLOW] = 1'b1;
     events_allowed[LOCK_LOST] = 1'b1;
+    note_flush_coming();
 
     if (lane == BOTH_LANES) begin
       note("converter restart, valid low on both lanes");
@@ -1478,6 +1585,7 @@ module cygnus_demod_tb;
     clear_events(32'h1F);
     if (lane != BOTH_LANES)
       begin_segment(segment + 1, even_slot_after(2) + RESTART_LOW_SAMPLES + q_shift);
+    clear_lanes_started("after the converter restart");
   endtask
 
   function automatic bit starts_interval(int index_in_block);
@@ -1724,6 +1832,7 @@ module cygnus_demod_tb;
       reg_expect(ADDR_STAGE0 + 12'(4 * n), 0, ALL_BITS, $sformatf("STAGE%0d %s", n, when));
     reg_expect(12'h028, 0, ALL_BITS, {"unmapped 0x028 ", when});
     reg_expect(ADDR_STATUS, expected_status(1'b0, 1'b1), status_mask(1'b1, 1'b1), {"STATUS ", when});
+    reg_expect(ADDR_EVENTS, CORE_RESET_EVENT | LANES_STARTED_EVENT, ALL_BITS, {"EVENTS with the lanes running ", when});
   endtask
 
   function automatic logic [31:0] stage_pattern(int n);
@@ -1770,6 +1879,15 @@ module cygnus_demod_tb;
     reg_write_word(ADDR_LOOP_GAIN, 32'hFFFF_FFFF);
     reg_expect(ADDR_LOOP_GAIN, LOOP_GAIN_MASK, LOOP_GAIN_MASK, "LOOP_GAIN after writing all ones");
 
+    // lanes_started stays through a written 0 and through 1s on the other bits
+    reg_write_word(ADDR_EVENTS, 32'h0);
+    reg_expect(ADDR_EVENTS, CORE_RESET_EVENT | LANES_STARTED_EVENT, ALL_BITS,
+               "EVENTS after writing 0 with lanes_started set");
+    reg_write_word(ADDR_EVENTS, ~LANES_STARTED_EVENT);
+    reg_expect(ADDR_EVENTS, LANES_STARTED_EVENT, ALL_BITS, "EVENTS after writing 1 to every bit but lanes_started");
+    reg_write_word(ADDR_EVENTS, LANES_STARTED_EVENT);
+    reg_expect(ADDR_EVENTS, 0, ALL_BITS, "EVENTS after clearing lanes_started");
+
     // Activate with no bank armed is ignored and flagged, and EVENTS clears only where 1 is written
     reg_write_word(ADDR_SEQ_COMMAND, COMMAND_ACTIVATE);
     reg_expect(ADDR_STATUS, expected_status(1'b0, 1'b1), status_mask(1'b1, 1'b1), "STATUS after activate with no bank armed");
@@ -1860,6 +1978,7 @@ module cygnus_demod_tb;
     note($sformatf("one register access takes about %0d reg_clk cycles", span - 2));
     for (int offset = 0; offset <= span; offset++)
       reset_during_access(1'b0, offset);
+    reg_expect(ADDR_EVENTS, 0, ALL_BITS, "EVENTS after the register port resets");
     for (int offset = 0; offset <= span; offset++)
       reset_during_access(1'b1, offset);
 
@@ -1995,13 +2114,14 @@ module cygnus_demod_tb;
     // fwd_clk_q runs again with valid low on both lanes, so both lanes finish their reset handshake and run
     // but never arm
     q_clock_request = 1'b1;
+    note_lanes_free();
     do begin
       reg_read(ADDR_STATUS, status);
       polls++;
     end while (status[LANES_RUNNING] !== 1'b1 && polls < SCAN_POLLS);
     reg_expect(ADDR_STATUS, expected_status(1'b0, 1'b1), status_mask(1'b1, 1'b1), "STATUS before scan_mode");
     reg_write_word(ADDR_EVENTS, EVENTS_MASK | CORE_RESET_EVENT);
-    reg_expect(ADDR_EVENTS, 0, EVENTS_MASK | CORE_RESET_EVENT, "EVENTS before scan_mode");
+    reg_expect(ADDR_EVENTS, LANES_STARTED_EVENT, ALL_BITS, "EVENTS before scan_mode");
     reg_write_word(ADDR_STAGE0 + 12'h0C, SCAN_PATTERN);
     reg_write_word(ADDR_SF_INTERVALS, 32'd100);
 
@@ -2031,7 +2151,9 @@ module cygnus_demod_tb;
     // A lane whose clock mux lost scan_clk would be declared dead after 64 cycles and flushed
     repeat (SCAN_CYCLES) @(posedge scan_clk);
     reg_expect(ADDR_STATUS, expected_status(1'b0, 1'b1), status_mask(1'b1, 1'b1), "STATUS in scan_mode");
-    reg_expect(ADDR_EVENTS, 0, EVENTS_MASK | CORE_RESET_EVENT, "EVENTS in scan_mode");
+    reg_expect(ADDR_EVENTS, LANES_STARTED_EVENT, ALL_BITS, "EVENTS in scan_mode");
+    reg_write_word(ADDR_EVENTS, LANES_STARTED_EVENT);
+    reg_expect(ADDR_EVENTS, 0, ALL_BITS, "EVENTS after clearing lanes_started in scan_mode");
     if (return_edges - first_edge < SCAN_CYCLES)
       fail($sformatf("return bus checked on only %0d scan_clk edges", return_edges - first_edge));
     note($sformatf("return_out followed return_in on %0d scan_clk edges", return_edges - first_edge));
@@ -2144,6 +2266,7 @@ module cygnus_demod_tb;
     load_next_bank(0);
     arm_next_bank();
     start_bank(use_activate);
+    clear_lanes_started("before the stream");
 
     fork
       switch_helper();
@@ -2181,6 +2304,7 @@ module cygnus_demod_tb;
     end
     stream_end_time = segment_finish_time;
     stimulus_done = 1'b1;
+    lanes_held = 1'b1;
     note("stimulus done, valid low and fwd_clk_q stopped");
     events_required[LANE_FLUSH] = 1'b1;
     events_required[LANE_OVERFLOW] = 1'b1;
diff --git a/tb/meet_runs.svh b/tb/meet_runs.svh
index 3256ef5..64bc841 100644
--- a/tb/meet_runs.svh
+++ b/tb/meet_runs.svh
@@ -17,7 +17,8 @@
   localparam int MEET_DROP_CLEAR       = 13;
   localparam int MEET_EDGE_BOTH        = 14;
   localparam int MEET_EDGE_WRITE       = 15;
-  localparam int MEET_CASES            = 16;
+  localparam int MEET_CLEAR_STARTED    = 16;
+  localparam int MEET_CASES            = 17;
 
   // Cases that each run must hit in one cycle, and those whose sweep must reach every offset from -3 to 3
   localparam bit [MEET_CASES-1:0] MEET_SWITCH_CASES = (1 << MEET_EDGE_ARM) | (1 << MEET_EDGE_COMMIT)
@@ -27,9 +28,9 @@
     | (1 << MEET_EDGE_ACTIVATE) | (1 << MEET_STAGE_PENDING) | (1 << MEET_STATUS_READ) | (1 << MEET_EDGE_BOTH)
     | (1 << MEET_EDGE_WRITE);
   localparam bit [MEET_CASES-1:0] MEET_EVENTS_CASES = (1 << MEET_CLEAR_IGNORED) | (1 << MEET_EVENTS_READ)
-    | (1 << MEET_CLEAR_FLUSH) | (1 << MEET_STATUS_READ);
+    | (1 << MEET_CLEAR_FLUSH) | (1 << MEET_STATUS_READ) | (1 << MEET_CLEAR_STARTED);
   localparam bit [MEET_CASES-1:0] MEET_EVENTS_SWEPT = (1 << MEET_CLEAR_IGNORED) | (1 << MEET_EVENTS_READ)
-    | (1 << MEET_CLEAR_FLUSH) | (1 << MEET_STATUS_READ);
+    | (1 << MEET_CLEAR_FLUSH) | (1 << MEET_STATUS_READ) | (1 << MEET_CLEAR_STARTED);
   localparam bit [MEET_CASES-1:0] MEET_DROP_CASES = (1 << MEET_DROP_CLEAR) | (1 << MEET_CLEAR_DROPPED);
   localparam bit [MEET_CASES-1:0] MEET_PENDING_CASES = (1 << MEET_COMMIT_PENDING) | (1 << MEET_EDGE_PENDING);
 
@@ -77,6 +78,7 @@
       MEET_DROP_CLEAR:       return "DROP_COUNT clear against a drop";
       MEET_EDGE_BOTH:        return "SEQ_COMMAND 3 against a beam_switch edge";
       MEET_EDGE_WRITE:       return "other write against a beam_switch edge";
+      MEET_CLEAR_STARTED:    return "lanes_started clear against its event";
       default:               return "unknown";
     endcase
   endfunction
@@ -86,12 +88,12 @@
   realtime meet_edge_time = 0.0;
   realtime meet_fall_time = 0.0;
   logic [5:0] meet_status_history [MEET_HISTORY];
-  logic [5:0] meet_events_history [MEET_HISTORY];
+  logic [6:0] meet_events_history [MEET_HISTORY];
   longint meet_edges [$];
   longint meet_swaps [$];
   longint meet_status_changes [$];
   longint meet_drops [$];
-  longint meet_event_set [6];
+  longint meet_event_set [7];
   longint meet_presented_cycle = -1;
   longint meet_read_cycle = -1;
   logic [9:0] meet_read_word;
@@ -127,6 +129,12 @@
   int  meet_valid_edges = 3;
   int  meet_running_delay = 2;
 
+  // Cycles from a flush to the rise of lanes_running, for each lag of lane Q, since lane Q's reset handshake
+  // runs on its own clock. meet_started_delay stands in for a lag that no trial has used yet.
+  int  meet_started_delay = 20;
+  int  meet_started_delays [MEET_LAGS] = '{default: -1};
+  int  meet_started_rounds = 4;
+
   task automatic meet_count_cycles();
     forever begin
       @(posedge core_clk);
@@ -149,8 +157,8 @@
     int now_index;
     int last_index;
     logic [5:0] status_now;
-    logic [5:0] events_now;
-    logic [5:0] set_now;
+    logic [6:0] events_now;
+    logic [6:0] set_now;
     bit access_now;
     bit write_now;
     bit pending_now;
@@ -173,6 +181,10 @@
       word_now = dut.u_control_registers.creg_addr;
       data_now = dut.u_control_registers.creg_wdata;
 
+      // lanes_started is taken as the rise of lanes_running, as STATUS shows it, and not from the event logic
+      set_now[LANES_STARTED] = status_now[LANES_RUNNING] === 1'b1
+                               && meet_status_history[last_index][LANES_RUNNING] === 1'b0;
+
       // A read meets a change when the value differs in the next cycle
       if (status_now !== meet_status_history[last_index]) begin
         meet_status_changes.push_back(cycle - 1);
@@ -200,6 +212,8 @@
             meet_hits[MEET_CLEAR_IGNORED]++;
           if (data_now[WORDS_DROPPED] && set_now[WORDS_DROPPED])
             meet_hits[MEET_CLEAR_DROPPED]++;
+          if (data_now[LANES_STARTED] && set_now[LANES_STARTED])
+            meet_hits[MEET_CLEAR_STARTED]++;
         end
         if (write_now && word_now == WORD_DROP_COUNT) begin
           meet_drop_clear_cycle = cycle;
@@ -270,7 +284,7 @@
           meet_hits[MEET_STAGE_PENDING]++;
       end
 
-      for (int bit_index = 0; bit_index < 6; bit_index++)
+      for (int bit_index = 0; bit_index < 7; bit_index++)
         if (set_now[bit_index])
           meet_event_set[bit_index] = cycle;
       if (dut.u_control_registers.drop_event)
@@ -477,15 +491,16 @@
   endfunction
 
   function automatic void meet_check_read(logic [31:0] value, longint cycle, bit events, string what);
-    logic [5:0] held;
+    logic [6:0] held;
     if (cycle < 0) begin
       fail({what, ": the monitor saw no access"});
       return;
     end
-    held = events ? meet_events_history[int'(cycle % MEET_HISTORY)] : meet_status_history[int'(cycle % MEET_HISTORY)];
-    if (value[5:0] !== held)
+    held = events ? meet_events_history[int'(cycle % MEET_HISTORY)]
+                  : {1'b0, meet_status_history[int'(cycle % MEET_HISTORY)]};
+    if (value[6:0] !== held)
       fail($sformatf("%s: the access returned %h, but the register held %h in the cycle of the access", what,
-                     value[5:0], held));
+                     value[6:0], held));
   endfunction
 
   // A held command is performed in the cycle after the swap at the earliest, and its acknowledge follows. At the
@@ -827,6 +842,7 @@
     play_length = MEET_BURST;
     play_first_slot = fall_slot - MEET_BURST;
     play_segment = 0;
+    note_flush_coming();
   endfunction
 
   // Lane Q's source reads the lag once for the data of a slot and again for its edge, so a new lag is set only
@@ -857,8 +873,9 @@
   endfunction
 
   // Register start on either phase of reg_clk, lag of lane Q and even fall slot predicted to put the request
-  // `target` cycles after the flush, or after the fall of lanes_running for a STATUS read. The register and lane
-  // clocks share one 2 ns grid, so the lag of lane Q gives the fractions of a core cycle between them.
+  // `target` cycles after the flush, after the fall of lanes_running for a STATUS read, or after its rise for a
+  // lanes_started clear. The register and lane clocks share one 2 ns grid, so the lag of lane Q gives the
+  // fractions of a core cycle between them.
   function automatic void meet_plan_flush(input int kind, input int target, output realtime start,
                                           output int fall_slot, output real lag);
     realtime first = meet_reg_fall_after($realtime + 120.0);
@@ -870,7 +887,9 @@
     for (int choice = 0; choice < 2 * MEET_LAGS; choice++) begin
       realtime candidate = first + 8.0 * (choice % 2);
       real candidate_lag = MEET_LAG_FIRST + MEET_LAG_STEP * (choice / 2);
-      realtime wanted = meet_presented(candidate) - (target + (kind == 2 ? meet_running_delay : 0)) * core_period_ns;
+      int started = meet_started_delays[choice / 2] >= 0 ? meet_started_delays[choice / 2] : meet_started_delay;
+      realtime wanted = meet_presented(candidate) - (target + (kind == 2 ? meet_running_delay : 0)
+                                                     + (kind == 3 ? started : 0)) * core_period_ns;
       int center = 2 * int'($floor((wanted - middle - candidate_lag - LANE_ORIGIN + 0.5) / 2.0));
       for (int slot_number = center - 4; slot_number <= center + 4; slot_number += 2) begin
         realtime fall_time = meet_slot_time(slot_number) + candidate_lag;
@@ -888,7 +907,7 @@
     end
   endfunction
 
-  // kind 0 calibrates, 1 clears lane_flush, 2 reads STATUS
+  // kind 0 calibrates, 1 clears lane_flush, 2 reads STATUS, 3 clears lanes_started
   task automatic meet_flush_trial(int kind, realtime start, int fall_slot, real lag);
     logic [31:0] value;
     logic [31:0] events;
@@ -908,6 +927,8 @@
       @(negedge reg_clk);
       if (kind == 1)
         meet_transfer(1'b1, ADDR_EVENTS, 32'd1 << LANE_FLUSH, 1'b1, value);
+      else if (kind == 3)
+        meet_transfer(1'b1, ADDR_EVENTS, LANES_STARTED_EVENT, 1'b1, value);
       else
         meet_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, value);
       port_lock.put(1);
@@ -929,13 +950,19 @@
           rise = meet_status_changes[i];
       end
     meet_learn_flush(meet_slot_time(fall_slot) + lag, flush);
+    if (meet_event_set[LANES_STARTED] > flush)
+      meet_started_delays[int'((lag - MEET_LAG_FIRST) / MEET_LAG_STEP)] =
+        int'(meet_event_set[LANES_STARTED] - flush);
     if (kind == 0) begin
       meet_running_delay = fall < 0 ? 0 : int'(fall - flush);
-      note($sformatf("lane flush %0.1f to %0.1f ns after valid falls on lane Q, lanes_running falls %0d cycles later",
-                     meet_flush_low, meet_flush_high, meet_running_delay));
+      if (meet_event_set[LANES_STARTED] > flush)
+        meet_started_delay = int'(meet_event_set[LANES_STARTED] - flush);
+      note($sformatf({"lane flush %0.1f to %0.1f ns after valid falls on lane Q, lanes_running falls %0d cycles ",
+                      "later and rises %0d cycles after the flush"}, meet_flush_low, meet_flush_high,
+                     meet_running_delay, meet_started_delay));
     end
 
-    request_cycle = kind == 1 ? meet_clear_cycle : meet_read_cycle;
+    request_cycle = kind == 2 ? meet_read_cycle : meet_clear_cycle;
     if (kind == 1) begin
       offset = meet_offset(request_cycle, flush, "lane_flush clear");
       what = $sformatf("an EVENTS clear %0d cycles after lane_flush was set", offset);
@@ -950,6 +977,13 @@
       meet_check_read(value, request_cycle, 1'b0, what);
       if (value[LANES_RUNNING] !== (offset <= 0 || (rise >= 0 && request_cycle > rise)))
         fail($sformatf("%s returned %h, expected lanes_running %0d", what, value, offset <= 0));
+    end else if (kind == 3) begin
+      offset = meet_offset(request_cycle, meet_event_set[LANES_STARTED], "lanes_started clear");
+      what = $sformatf("an EVENTS clear %0d cycles after lanes_started was set", offset);
+      meet_record(MEET_CLEAR_STARTED, offset);
+      meet_check_read(value, request_cycle, 1'b1, what);
+      if (value[LANES_STARTED] !== (offset > 0))
+        fail($sformatf("%s returned %h, expected lanes_started %0d", what, value, offset > 0));
     end else begin
       what = "a lane flush";
     end
@@ -960,15 +994,20 @@
     if (events[4:0] !== {3'b000, 1'b1, kind != 1 || offset <= 0})
       fail($sformatf("EVENTS after %s reads %h, expected lane_overflow and lane_flush %0d", what, events,
                      kind != 1 || offset <= 0));
-    meet_write(ADDR_EVENTS, 32'h3);
-    meet_check(ADDR_EVENTS, 32'h0, EVENTS_MASK, {"EVENTS cleared after ", what});
+
+    // The lanes started once, so lanes_started is set unless this trial's clear came after its event
+    if (events[LANES_STARTED] !== (kind != 3 || offset <= 0))
+      fail($sformatf("EVENTS after %s reads %h, expected lanes_started %0d", what, events, kind != 3 || offset <= 0));
+    meet_write(ADDR_EVENTS, 32'h3 | LANES_STARTED_EVENT);
+    meet_check(ADDR_EVENTS, 32'h0, EVENTS_MASK | LANES_STARTED_EVENT, {"EVENTS cleared after ", what});
+    note_lanes_settled();
   endtask
 
-  // Lane trials: a calibration, then lane_flush clears and STATUS reads planned for each offset from -3 to 3,
-  // then the sweeps of switch_ignored clears and reads, and then a second plan for any offset that the first
-  // one missed.
+  // Lane trials: a calibration, then lane_flush clears, STATUS reads and lanes_started clears planned for each
+  // offset from -3 to 3, then the sweeps of switch_ignored clears and reads, and then a second plan for any
+  // offset that the first one missed.
   task automatic meet_events_run();
-    int lane_plans = 2 * meet_span_count;
+    int lane_plans = 3 * meet_span_count;
     int ignored_trials = 2 * meet_sweep;
     int plan;
     int position;
@@ -987,11 +1026,21 @@
       position = (plan + lane_plans - 1) % lane_plans;
       kind = plan == 0 ? 0 : position / meet_span_count + 1;
       target = position % meet_span_count - MEET_SPAN;
-      if (plan > lane_plans && meet_offsets[kind == 1 ? MEET_CLEAR_FLUSH : MEET_STATUS_READ][target + MEET_SPAN] > 0)
+      if (plan > lane_plans && meet_offsets[kind == 1 ? MEET_CLEAR_FLUSH : kind == 2 ? MEET_STATUS_READ
+                                            : MEET_CLEAR_STARTED][target + MEET_SPAN] > 0)
         continue;
       meet_plan_flush(kind, target, start, fall_slot, lag);
       meet_flush_trial(kind, start, fall_slot, lag);
     end
+
+    // The rise of lanes_running moves by a cycle with the lanes' phase against the core clock, which the plan
+    // does not know, so an offset that both plans missed gets more tries
+    for (int round = 0; round < meet_started_rounds; round++)
+      for (position = 0; position < meet_span_count; position++)
+        if (meet_offsets[MEET_CLEAR_STARTED][position] == 0) begin
+          meet_plan_flush(3, position - MEET_SPAN, start, fall_slot, lag);
+          meet_flush_trial(3, start, fall_slot, lag);
+        end
     meet_report(MEET_EVENTS_CASES, MEET_EVENTS_SWEPT);
   endtask
 
diff --git a/tb/probes.sv b/tb/probes.sv
index 701be80..d6872bb 100644
--- a/tb/probes.sv
+++ b/tb/probes.sv
@@ -330,7 +330,7 @@ module interpolator_probe (
   localparam logic [21:0] UPPER_LIMIT = 22'h07dfff;
 
   string   test_name = "";
-  string   case_dir = "build/loop_range_src/tests/cases";
+  string   case_dir = "build/lanes_started_src/tests/cases";
   logic [20:0] model [MAX_SYMBOLS];
   int      segment = -1;
   int      expected = 0;
