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
--- a/tb/meet_runs.svh
+++ b/tb/meet_runs.svh
@@ -129,10 +129,15 @@
   int  meet_valid_edges = 3;
   int  meet_running_delay = 2;
 
-  // Cycles from a flush to the rise of lanes_running, for each lag of lane Q, since lane Q's reset handshake
-  // runs on its own clock. meet_started_delay stands in for a lag that no trial has used yet.
-  int  meet_started_delay = 20;
-  int  meet_started_delays [MEET_LAGS] = '{default: -1};
+  // After a flush the core holds both write sides for a fixed number of core cycles, each lane is released by
+  // the second of its rising edges after the hold falls, and lanes_running rises a fixed number of cycles
+  // after the first core edge that follows the later lane's release. The trials learn the pair: for each
+  // hold length from 0 to MEET_HOLD_MAX, meet_hold_started keeps the cycles from that edge to the rise that
+  // every trial so far agreed on, -1 before the first trial and -2 once two trials disagreed.
+  // meet_started_delay is the calibration's cycles from the flush to the rise, for its note.
+  localparam int MEET_HOLD_MAX = 8;
+  int  meet_hold_started [MEET_HOLD_MAX + 1] = '{default: -1};
+  int  meet_started_delay = -1;
   int  meet_started_rounds = 4;
 
   task automatic meet_count_cycles();
@@ -872,6 +877,56 @@
       meet_flush_high = flush_edge - fall_time;
   endfunction
 
+  // Time of the later lane's release after a flush whose cycle starts at flush_edge, for a hold of `hold` core
+  // cycles and lane Q lagging lane I by `lag`
+  function automatic realtime meet_lanes_released(realtime flush_edge, int hold, real lag);
+    realtime hold_fall = flush_edge + hold * core_period_ns;
+    realtime latest = 0.0;
+    for (int lane = 0; lane < 2; lane++) begin
+      realtime origin = LANE_ORIGIN + (lane == 0 ? lane_shift_ps / 1000.0 : lag);
+      realtime first = origin + 2.0 * lane_slot_ns * ($floor((hold_fall - origin) / (2.0 * lane_slot_ns)) + 1.0);
+      if (first + 2.0 * lane_slot_ns > latest)
+        latest = first + 2.0 * lane_slot_ns;
+    end
+    return latest;
+  endfunction
+
+  // Distance from `moment` to the nearest point of a grid of `period` through `origin`
+  function automatic real meet_grid_distance(realtime moment, realtime origin, real period);
+    real phase = moment - origin - period * $floor((moment - origin) / period);
+    return phase < period - phase ? phase : period - phase;
+  endfunction
+
+  // Learns the hold and release delays from a trial whose flush and lanes_running rise were seen
+  function automatic void meet_learn_started(longint flush, longint started, real lag);
+    for (int hold = 0; hold <= MEET_HOLD_MAX; hold++) begin
+      realtime released = meet_lanes_released(meet_time_of(flush), hold, lag);
+      int cycles = int'((meet_time_of(started) - meet_edge_after(released)) / core_period_ns);
+      if (meet_hold_started[hold] == -1)
+        meet_hold_started[hold] = cycles;
+      else if (meet_hold_started[hold] != cycles)
+        meet_hold_started[hold] = -2;
+    end
+  endfunction
+
+  // Start of the cycle in which lanes_running is predicted to rise after a flush cycle starting at flush_edge,
+  // with the shortest hold that every trial agreed on; `near` is set when the hold's fall or the release lies
+  // within 0.02 ns of an edge that decides it. 0.0 when no hold agrees with every trial.
+  function automatic realtime meet_started_time(realtime flush_edge, real lag, output bit near);
+    realtime released;
+    near = 1'b0;
+    for (int hold = 0; hold <= MEET_HOLD_MAX; hold++)
+      if (meet_hold_started[hold] >= 0) begin
+        realtime hold_fall = flush_edge + hold * core_period_ns;
+        released = meet_lanes_released(flush_edge, hold, lag);
+        near = meet_grid_distance(hold_fall, LANE_ORIGIN + lane_shift_ps / 1000.0, 2.0 * lane_slot_ns) < 0.02
+               || meet_grid_distance(hold_fall, LANE_ORIGIN + lag, 2.0 * lane_slot_ns) < 0.02
+               || meet_grid_distance(released, meet_edge_time, core_period_ns) < 0.02;
+        return meet_edge_after(released) + meet_hold_started[hold] * core_period_ns;
+      end
+    return 0.0;
+  endfunction
+
   // Register start on either phase of reg_clk, lag of lane Q and even fall slot predicted to put the request
   // `target` cycles after the flush, after the fall of lanes_running for a STATUS read, or after its rise for a
   // lanes_started clear. The register and lane clocks share one 2 ns grid, so the lag of lane Q gives the
@@ -881,21 +936,35 @@
     realtime first = meet_reg_fall_after($realtime + 120.0);
     real middle = (meet_flush_low + meet_flush_high) / 2.0;
     real best_error = 1000.0;
+    bit near;
     start = first;
     fall_slot = 0;
     lag = MEET_LAG_FIRST;
     for (int choice = 0; choice < 2 * MEET_LAGS; choice++) begin
       realtime candidate = first + 8.0 * (choice % 2);
       real candidate_lag = MEET_LAG_FIRST + MEET_LAG_STEP * (choice / 2);
-      int started = meet_started_delays[choice / 2] >= 0 ? meet_started_delays[choice / 2] : meet_started_delay;
-      realtime wanted = meet_presented(candidate) - (target + (kind == 2 ? meet_running_delay : 0)
-                                                     + (kind == 3 ? started : 0)) * core_period_ns;
-      int center = 2 * int'($floor((wanted - middle - candidate_lag - LANE_ORIGIN + 0.5) / 2.0));
+      realtime wanted = meet_presented(candidate) - (target + (kind == 2 ? meet_running_delay : 0)) * core_period_ns;
+      realtime ahead = 0.0;
+      int center;
+      if (kind == 3) begin
+        ahead = meet_started_time(meet_edge_after($realtime), candidate_lag, near);
+        ahead = ahead == 0.0 ? MEET_HOLD_MAX * core_period_ns : ahead - meet_edge_after($realtime);
+      end
+      center = 2 * int'($floor((wanted - ahead - middle - candidate_lag - LANE_ORIGIN + 0.5) / 2.0));
       for (int slot_number = center - 4; slot_number <= center + 4; slot_number += 2) begin
         realtime fall_time = meet_slot_time(slot_number) + candidate_lag;
-        real error = (meet_edge_after(fall_time + middle) - wanted) / core_period_ns;
+        realtime flush_edge = meet_edge_after(fall_time + middle);
+        realtime predicted = flush_edge;
+        real error;
+        if (kind == 3) begin
+          predicted = meet_started_time(flush_edge, candidate_lag, near);
+          if (predicted == 0.0)
+            predicted = flush_edge + MEET_HOLD_MAX * core_period_ns;
+        end
+        error = (predicted - wanted) / core_period_ns;
         error = error < 0.0 ? -error : error;
-        if (meet_edge_after(fall_time + meet_flush_low) != meet_edge_after(fall_time + meet_flush_high - 0.001))
+        if (meet_edge_after(fall_time + meet_flush_low) != meet_edge_after(fall_time + meet_flush_high - 0.001)
+            || (kind == 3 && near))
           error += 0.5;
         if (error < best_error) begin
           best_error = error;
@@ -951,8 +1020,7 @@
       end
     meet_learn_flush(meet_slot_time(fall_slot) + lag, flush);
     if (meet_event_set[LANES_STARTED] > flush)
-      meet_started_delays[int'((lag - MEET_LAG_FIRST) / MEET_LAG_STEP)] =
-        int'(meet_event_set[LANES_STARTED] - flush);
+      meet_learn_started(flush, meet_event_set[LANES_STARTED], lag);
     if (kind == 0) begin
       meet_running_delay = fall < 0 ? 0 : int'(fall - flush);
       if (meet_event_set[LANES_STARTED] > flush)
@@ -1033,14 +1101,20 @@
       meet_flush_trial(kind, start, fall_slot, lag);
     end
 
-    // The rise of lanes_running moves by a cycle with the lanes' phase against the core clock, which the plan
-    // does not know, so an offset that both plans missed gets more tries
+    // An offset that both plans missed gets more tries
     for (int round = 0; round < meet_started_rounds; round++)
       for (position = 0; position < meet_span_count; position++)
         if (meet_offsets[MEET_CLEAR_STARTED][position] == 0) begin
           meet_plan_flush(3, position - MEET_SPAN, start, fall_slot, lag);
           meet_flush_trial(3, start, fall_slot, lag);
         end
+    for (int hold = 0; hold <= MEET_HOLD_MAX; hold++)
+      if (meet_hold_started[hold] >= 0) begin
+        note($sformatf({"lanes_running rose %0d cycles after the first core edge that followed both lanes' second ",
+                        "edges after a hold of %0d cycles from the flush, in every lane trial"}, meet_hold_started[hold],
+                       hold));
+        break;
+      end
     meet_report(MEET_EVENTS_CASES, MEET_EVENTS_SWEPT);
   endtask
 
--- a/tb/probes.sv
+++ b/tb/probes.sv
@@ -91,8 +91,20 @@
 // after which the next change of a stopped lane's synchronized clock-alive bit ends the stop, and the time at
 // which every stopped clock is back. The probe samples in the middle of every core cycle, as the lane FIFOs'
 // monitors count on the rising edge.
+//
+// A stopped lane that a flush has made unready before its clock comes back holds its write side in reset.
+// The first edge back then resets the clock-alive bit to 0, which ends the stop as the core counts it if
+// the bit stood at 1. If it stood at 0, the bit first changes at the third edge that finds the lane's hold
+// low, once two edges have released the reset synchronizer, and the core counts the stop longer by the
+// core edges after the first edge back up to that third edge.
 module clock_stop_probe (
   input logic       core_clk,
+  input logic       fwd_clk_i,
+  input logic       fwd_clk_q,
+  input logic       hold_i,
+  input logic       hold_q,
+  input logic       ready_i,
+  input logic       ready_q,
   input logic       alive_i,
   input logic       alive_q,
   input logic [6:0] still_i,
@@ -122,6 +134,12 @@
   int      still_before [2];
   int      run_length [2];
   int      held [2];
+  logic    held_value [2];
+  realtime first_back [2];
+  bit      ready_back [2];
+  int      released_edges [2];
+  realtime third_released [2];
+  realtime core_edges [$];
   int      flushes;
   realtime flush_time;
   bit      flush_overflow;
@@ -165,8 +183,10 @@
       if (!changed) begin
         run_length[lane]++;
       end else begin
-        if (held[lane] < 0 && counted_after_ps > watch_start_ps && $realtime * 1000.0 > counted_after_ps)
+        if (held[lane] < 0 && counted_after_ps > watch_start_ps && $realtime * 1000.0 > counted_after_ps) begin
           held[lane] = run_length[lane];
+          held_value[lane] = alive_before[lane];
+        end
         run_length[lane] = 0;
       end
       alive_before[lane] = alive[lane];
@@ -197,6 +217,11 @@
     still_before[1] = int'(still_q);
     run_length = '{0, 0};
     held = '{-1, -1};
+    first_back = '{-1.0, -1.0};
+    ready_back = '{1'b1, 1'b1};
+    released_edges = '{0, 0};
+    third_released = '{-1.0, -1.0};
+    core_edges.delete();
     flushes = 0;
     flush_overflow = 1'b0;
     flush_dead = 1'b0;
@@ -219,15 +244,31 @@
 
     for (int lane = 0; lane < 2; lane++)
       if ((lanes & (1 << lane)) != 0) begin
+        int    expected = cycles;
+        string reason = "";
+        if (held[lane] >= 0 && !ready_back[lane]) begin
+          if (held_value[lane] === 1'b1) begin
+            reason = ", unready at its first edge back, which reset the bit from 1";
+          end else if (third_released[lane] < 0.0) begin
+            expected = -1;
+            reason = ", unready at its first edge back with the bit at 0, and no third edge with its hold low seen";
+          end else begin
+            foreach (core_edges[i])
+              if (core_edges[i] > first_back[lane] && core_edges[i] <= third_released[lane])
+                expected++;
+            reason = $sformatf(", unready at its first edge back with the bit at 0, which changed at the third edge with its hold low, %0.3f ns later",
+                               third_released[lane] - first_back[lane]);
+          end
+        end
         if (held[lane] < 0)
           $error("clock_stop_probe: the clock-alive bit of %s did not change after the stop of %s",
                  lane == 0 ? "lane I" : "lane Q", name);
-        else if (held[lane] != cycles)
-          $error("clock_stop_probe: %s stopped for %0d cycles as the core counted them on lane %s, expected %0d",
-                 name, held[lane], lane == 0 ? "I" : "Q", cycles);
+        else if (held[lane] != expected)
+          $error("clock_stop_probe: %s stopped for %0d cycles as the core counted them on lane %s, expected %0d%s",
+                 name, held[lane], lane == 0 ? "I" : "Q", expected, reason);
         else
-          $display("%t  probe: the core saw the clock-alive bit of lane %s held for %0d cycles", $realtime,
-                   lane == 0 ? "I" : "Q", held[lane]);
+          $display("%t  probe: the core saw the clock-alive bit of lane %s held for %0d cycles%s", $realtime,
+                   lane == 0 ? "I" : "Q", held[lane], reason);
       end
 
     if (flushes != 1) begin
@@ -272,6 +313,32 @@
              name, cycles, ALIVE_WINDOW);
   endtask
 
+  // Edges after the stop: each stopped lane's first edge back, whether the lane was ready then, and its third
+  // edge with the hold low; and every core edge, to count those between
+  task automatic lane_edge(int lane, logic hold, logic ready);
+    if (!started || counted_after_ps <= watch_start_ps || $realtime * 1000.0 <= counted_after_ps)
+      return;
+    if (first_back[lane] < 0.0) begin
+      first_back[lane] = $realtime;
+      ready_back[lane] = ready === 1'b1;
+    end
+    if (hold !== 1'b1 && released_edges[lane] < 3) begin
+      released_edges[lane]++;
+      if (released_edges[lane] == 3)
+        third_released[lane] = $realtime;
+    end
+  endtask
+
+  always @(posedge fwd_clk_i)
+    lane_edge(0, hold_i, ready_i);
+
+  always @(posedge fwd_clk_q)
+    lane_edge(1, hold_q, ready_q);
+
+  always @(posedge core_clk)
+    if (started)
+      core_edges.push_back($realtime);
+
   always @(negedge core_clk) begin
     if (watching === 1'b1 && !started) begin
       start();
@@ -293,6 +360,12 @@
 
 bind cygnus_demod_tb clock_stop_probe u_clock_stop_probe (
   .core_clk         (core_clk),
+  .fwd_clk_i        (fwd_clk_i),
+  .fwd_clk_q        (fwd_clk_q),
+  .hold_i           (dut.lane_i_hold),
+  .hold_q           (dut.lane_q_hold),
+  .ready_i          (dut.lane_i_ready),
+  .ready_q          (dut.lane_q_ready),
   .alive_i          (dut.u_lane_fifo_i.alive_rd),
   .alive_q          (dut.u_lane_fifo_q.alive_rd),
   .still_i          (dut.u_lane_fifo_i.still_cycles),
@@ -330,7 +403,7 @@
   localparam logic [21:0] UPPER_LIMIT = 22'h07dfff;
 
   string   test_name = "";
-  string   case_dir = "build/lanes_started_src/tests/cases";
+  string   case_dir = "build/lane_reset_src/tests/cases";
   logic [20:0] model [MAX_SYMBOLS];
   int      segment = -1;
   int      expected = 0;
