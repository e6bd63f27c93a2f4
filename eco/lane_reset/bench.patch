--- a/tb/cygnus_demod_tb.sv
+++ b/tb/cygnus_demod_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] ADDR_SEQ_COMMAND  = 12'h024;
   localparam logic [11:0] ADDR_STAGE0       = 12'h040;
 
-  localparam logic [31:0] ID_VALUE           = 32'h4347_4E32;
+  localparam logic [31:0] ID_VALUE           = 32'h4347_4E33;
   localparam logic [31:0] SF_INTERVALS_RESET = 32'd415;
   localparam logic [31:0] THRESHOLD_RESET    = 32'h0001_0000;
   localparam logic [31:0] LOOP_GAIN_RESET    = 32'h0000_0800;
@@ -108,6 +108,19 @@
   // lane Q has sent its last samples and carries filler
   localparam longint LANE_I_MOVE_PS = 6000;
 
+  // Forwarded clocks idle through a core reset start 1 to 4 us after its release, and at power-up up to 5 ns
+  // apart. Lane Q's phase keeps 0.1 ns clear of lane I's slots, where the bench hands it its samples.
+  localparam longint IDLE_START_MIN_PS  = 1000000;
+  localparam longint IDLE_START_SPAN_PS = 3000000;
+  localparam longint IDLE_APART_PS      = 4900;
+  localparam longint IDLE_Q_CLEAR_PS    = 100;
+
+  // Fault with a stopped clock behind it: valid falls after this many samples, fwd_clk_q stops 1 to 8 of its
+  // edges later, and the core reset follows the stop
+  localparam int  FAULT_SAMPLES        = 200;
+  localparam real FAULT_RESET_AFTER_NS = 300.0;
+  localparam real FAULT_RESET_NS       = 20.0;
+
   // Ports of the design
   logic [11:0]  lane_i_data  = '0;
   logic         lane_i_valid = 1'b0;
@@ -142,7 +155,7 @@
   // Run configuration
   string test_name = "";
   string vector_name = "";
-  string case_dir  = "build/lanes_started_src/tests/cases";
+  string case_dir  = "build/lane_reset_src/tests/cases";
   real   core_period_ns = 0.941;
   bit    use_activate = 1'b0;
   int    errors = 0;
@@ -327,6 +340,13 @@
   int  next_event = 0;
   int  stop_gap_words = 0;
 
+  // Clocks idle from power-up (STOP_LANE_I, STOP_LANE_Q or both), and the fault trial before a segment: its
+  // first FAULT_SAMPLES samples, played once without events, then valid low
+  int  idle_clocks = 0;
+  bit  fault_trial = 1'b0;
+  int  fault_edges = 8;
+  bit  play_trial = 1'b0;
+
   // Register port, strobes, stalls and loads
   semaphore port_lock = new(1);
   int access_count = 0;
@@ -1084,7 +1104,8 @@
           lane_i_valid = 1'b1;
           lane_i_data = value[23:12];
           driven_position = position_key(play_segment, sample);
-          fire_events(play_segment, sample);
+          if (!play_trial)
+            fire_events(play_segment, sample);
         end else if (sample >= play_length) begin
           lane_i_valid = play_fill_i && sample - play_length >= play_pause_i;
         end
@@ -1107,7 +1128,7 @@
           i_clock_request = 1'b0;
           i_clock_on = 1'b0;
         end
-        if (sample == play_length) begin
+        if (sample == play_length && !play_trial) begin
           segment_finish_time = $realtime;
           segments_finished++;
         end
@@ -1314,10 +1335,81 @@
     reg_expect(ADDR_DROP_COUNT, 0, DROP_COUNT_MASK, "DROP_COUNT after the core reset");
     reg_expect(ADDR_STAGE0 + 12'h1C, 0, ALL_BITS, "STAGE7 after the core reset");
     check_programmed("after the core reset");
+
+    // A clock stopped through the reset must run again before the lanes can start
+    wait (!lanes_held);
     clear_lanes_started("after the core reset");
     setups_running--;
   endtask
 
+  // Forwarded clocks idle from power-up through the power-on reset. EVENTS must hold the core reset event alone
+  // and lanes_running stay low while they are idle. Lane I starts 1 to 4 us after the release at a phase drawn
+  // from the seed, and lane Q up to 5 ns before or after it. Valid is low on both lanes from their first edges.
+  task automatic start_idle_clocks(realtime released);
+    longint start_ps = longint'(released * 1000.0) + IDLE_START_MIN_PS + longint'($urandom_range(IDLE_START_SPAN_PS, 0));
+    longint q_start_ps = start_ps;
+    longint first_ps = start_ps;
+    longint residue;
+    int start_slot [2];
+    logic [31:0] status;
+    int polls = 0;
+
+    reg_expect(ADDR_EVENTS, CORE_RESET_EVENT, ALL_BITS, "EVENTS straight after the power-on reset with idle forwarded clocks");
+    reg_expect(ADDR_STATUS, 32'd0, 32'd1 << LANES_RUNNING, "STATUS after the power-on reset with idle forwarded clocks");
+
+    // Lane I's slots move so that a rising edge falls at its start. An idle lane Q takes the phase of its own start.
+    if ((idle_clocks & STOP_LANE_I) != 0) begin
+      move_lane_i(start_ps, (idle_clocks & STOP_LANE_Q) == 0);
+      start_slot[0] = int'((start_ps - slot_ps(0)) / 1000);
+    end
+    if ((idle_clocks & STOP_LANE_Q) != 0) begin
+      if ((idle_clocks & STOP_LANE_I) != 0)
+        q_start_ps += longint'($urandom_range(2 * IDLE_APART_PS, 0)) - IDLE_APART_PS;
+      residue = (q_start_ps - slot_ps(0)) % 2000;
+      if (residue < 0)
+        residue += 2000;
+      if (residue < IDLE_Q_CLEAR_PS) begin
+        q_start_ps += IDLE_Q_CLEAR_PS - residue;
+        residue = IDLE_Q_CLEAR_PS;
+      end else if (residue > 2000 - IDLE_Q_CLEAR_PS) begin
+        q_start_ps -= residue - (2000 - IDLE_Q_CLEAR_PS);
+        residue = 2000 - IDLE_Q_CLEAR_PS;
+      end
+      set_q_lag(int'(residue));
+      start_slot[1] = int'((q_start_ps - residue - slot_ps(0)) / 1000);
+      if (q_start_ps < first_ps)
+        first_ps = q_start_ps;
+    end
+    if ((idle_clocks & STOP_LANE_I) != 0)
+      note($sformatf("fwd_clk_i idle from power-up, starts %0.3f ns after the core reset", start_ps / 1000.0 - released));
+    if ((idle_clocks & STOP_LANE_Q) != 0)
+      note($sformatf("fwd_clk_q idle from power-up, starts %0.3f ns after the core reset, lane Q %0.3f ns behind lane I",
+                     q_start_ps / 1000.0 - released, q_lag_ps() / 1000.0));
+
+    fork
+      if ((idle_clocks & STOP_LANE_I) != 0) begin
+        wait_until_ps(slot_ps(start_slot[0]) - 1000);
+        i_clock_request = 1'b1;
+      end
+      if ((idle_clocks & STOP_LANE_Q) != 0) begin
+        wait_until_ps(slot_ps(start_slot[1]) - 1000);
+        q_clock_request = 1'b1;
+      end
+      begin
+        wait_until_ps(first_ps - 400000);
+        reg_expect(ADDR_EVENTS, CORE_RESET_EVENT, ALL_BITS, "EVENTS before the idle forwarded clocks start");
+        reg_expect(ADDR_STATUS, 32'd0, 32'd1 << LANES_RUNNING, "STATUS before the idle forwarded clocks start");
+      end
+    join
+
+    do begin
+      reg_read(ADDR_STATUS, status);
+      polls++;
+    end while (status[LANES_RUNNING] !== 1'b1 && polls < FLUSH_POLLS);
+    if (status[LANES_RUNNING] !== 1'b1)
+      fail($sformatf("lanes_running still low in %0d reads of STATUS after the idle forwarded clocks started", polls));
+  endtask
+
   task automatic core_reset_between_segments(int segment);
     int lag_ps = segment_end_argument(segment, EVENT_CORE_RESET);
     realtime asserted;
@@ -1418,11 +1510,96 @@
     #(stopped + stop_ns - $realtime);
     q_clock_request = 1'b1;
     note_lanes_free();
-    begin_segment(segment + 1, even_slot_after(2) + RESTART_LOW_SAMPLES + q_shift);
+    if (with_reset && fault_trial) begin
+      wait (setups_running == 0);
+      stop_after_fault(segment + 1);
+    end else begin
+      begin_segment(segment + 1, even_slot_after(2) + RESTART_LOW_SAMPLES + q_shift);
+    end
     if (!with_reset)
       clear_lanes_started("after fwd_clk_q came back");
   endtask
 
+  // A fault with a clock stopped behind it. The segment's first FAULT_SAMPLES samples are played, valid falls on
+  // both lanes, and fwd_clk_q stops fault_edges of its edges later, which is before the flush's lane reset can
+  // reach its write side. A stop after an odd count leaves the clock high. The core reset that follows must
+  // leave EVENTS at its reset value and lanes_running low, whatever that write side holds. fwd_clk_q comes back
+  // 1 to 4 us after the reset, and the segment is then played from its first sample.
+  task automatic stop_after_fault(int segment);
+    int length;
+    int first = even_slot_after(2) + RESTART_LOW_SAMPLES + q_shift;
+    int stop_slot = first + FAULT_SAMPLES - q_shift + fault_edges;
+    longint stop_ps;
+    longint back_ps;
+    int back_slot;
+    realtime released;
+    logic [31:0] data;
+
+    load_lanes(segment, length);
+    play_length = FAULT_SAMPLES;
+    play_stop_q = 1'b0;
+    play_stop_i = 1'b0;
+    play_fill_i = 1'b0;
+    play_fill_q = 1'b0;
+    play_pause_i = 0;
+    play_pause_q = 0;
+    play_trial = 1'b1;
+    play_first_slot = first;
+    play_segment = segment;
+    note($sformatf("segment %0d: its first %0d samples from slot %0d, then fwd_clk_q stops %0d edges after valid falls",
+                   segment, FAULT_SAMPLES, first, fault_edges));
+
+    // The stop takes effect from lane Q's slot stop_slot, which the lane I source hands over half a slot earlier
+    stop_ps = slot_ps(stop_slot);
+    wait_until_ps(stop_ps - 1000);
+    q_clock_request = 1'b0;
+    q_clock_on = 1'b0;
+    lanes_held = 1'b1;
+    note_flush_coming();
+    events_required[LANE_FLUSH] = 1'b1;
+    events_required[LANE_OVERFLOW] = 1'b1;
+
+    // Lane I's fault flushes both lanes
+    wait_until_ps(stop_ps + 40000);
+    reg_read(ADDR_STATUS, data);
+    if (data[LANES_RUNNING] !== 1'b0 || data[LOCKED] !== 1'b0)
+      fail($sformatf("STATUS reads %h after the fault with fwd_clk_q stopped, expected lanes_running and locked low", data));
+    check_events("after the fault with fwd_clk_q stopped");
+    clear_events(32'h1F);
+
+    // Core reset, with the first access raised at its release
+    wait_until_ps(stop_ps + longint'(FAULT_RESET_AFTER_NS * 1000.0));
+    port_lock.get(1);
+    core_rst_n = 1'b0;
+    note_core_reset();
+    #(FAULT_RESET_NS);
+    core_rst_n = 1'b1;
+    core_reset_releases++;
+    released = $realtime;
+    note($sformatf("core reset of %0.0f ns, %0.0f ns after fwd_clk_q stopped", FAULT_RESET_NS, FAULT_RESET_AFTER_NS));
+    reg_transfer(1'b0, ADDR_EVENTS, 32'd0, data, 1'b1);
+    port_lock.put(1);
+    if (data !== CORE_RESET_EVENT)
+      fail($sformatf("EVENTS straight after the core reset with fwd_clk_q stopped after a fault reads %h, expected %h",
+                     data, CORE_RESET_EVENT));
+    reg_expect(ADDR_STATUS, expected_status(1'b0, 1'b0), status_mask(1'b1, 1'b1),
+               "STATUS after the core reset with fwd_clk_q stopped after a fault");
+    setups_running++;
+    fork after_core_reset(1'b1); join_none
+
+    // fwd_clk_q runs again, and valid stays low for the restart's samples
+    back_ps = longint'(released * 1000.0) + IDLE_START_MIN_PS + longint'($urandom_range(IDLE_START_SPAN_PS, 0));
+    back_slot = int'((back_ps - slot_ps(0)) / 1000);
+    back_slot += back_slot % 2;
+    wait_until_ps(slot_ps(back_slot) - 1000);
+    q_clock_request = 1'b1;
+    note_lanes_free();
+    play_trial = 1'b0;
+    note($sformatf("fwd_clk_q back %0.3f ns after the core reset",
+                   (slot_ps(back_slot) + q_lag_ps() + 1000 * q_shift) / 1000.0 - released));
+    begin_segment(segment, even_slot_after(2) + RESTART_LOW_SAMPLES + q_shift);
+  endtask
+
 
   // Literal strings of different lengths are chosen by if, since a conditional operator pads the shorter one
   function automatic string stopped_clocks(int lanes);
@@ -2181,6 +2358,7 @@
   // Run sequence
   initial begin : run
     realtime limit;
+    realtime released;
     int total_samples;
     int length;
     int seed;
@@ -2207,6 +2385,17 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
 
+    // lane_stop powers up with both forwarded clocks idle, and a fault trial follows its stop with a core reset.
+    // +idle_clocks picks other idle clocks, and the seed the edges of the trial's stop.
+    if (test_name == "lane_stop") begin
+      idle_clocks = STOP_LANE_I | STOP_LANE_Q;
+      fault_trial = 1'b1;
+    end
+    void'($value$plusargs("idle_clocks=%d", idle_clocks));
+    fault_edges = 8 - ((seed - 1) % 8 + 8) % 8;
+    i_clock_request = (idle_clocks & STOP_LANE_I) == 0;
+    q_clock_request = (idle_clocks & STOP_LANE_Q) == 0;
+
     foreach (lane_samples[i])
       lane_samples[i] = {1'b1, 24'd0};
 
@@ -2247,6 +2436,7 @@
     reg_rst_n = 1'b1;
     #13.3;
     core_rst_n = 1'b1;
+    released = $realtime;
     first_write_after_reset(ADDR_STAGE0, 32'h0, "the power-on reset");
     repeat (4) @(posedge core_clk);
     outputs_settled = 1'b1;
@@ -2254,6 +2444,8 @@
       meet_run();
       end_run();
     end
+    if (idle_clocks != 0)
+      start_idle_clocks(released);
     check_reset_values("after reset");
 
     if (test_name == "reg_reset") begin
--- a/tb/probes.sv
+++ b/tb/probes.sv
@@ -330,7 +330,7 @@
   localparam logic [21:0] UPPER_LIMIT = 22'h07dfff;
 
   string   test_name = "";
-  string   case_dir = "build/lanes_started_src/tests/cases";
+  string   case_dir = "build/lane_reset_src/tests/cases";
   logic [20:0] model [MAX_SYMBOLS];
   int      segment = -1;
   int      expected = 0;
