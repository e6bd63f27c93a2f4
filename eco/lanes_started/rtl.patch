--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -50,7 +50,7 @@
   localparam logic [9:0] WORD_SEQ_COMMIT   = 10'h008;
   localparam logic [9:0] WORD_SEQ_COMMAND  = 10'h009;
 
-  localparam logic [31:0] ID_VALUE = 32'h4347_4E31;
+  localparam logic [31:0] ID_VALUE = 32'h4347_4E32;
 
   logic rst_q;
 
@@ -75,7 +75,7 @@
 
   // Read data
   logic [31:0] read_value;
-  logic [5:0]  events;
+  logic [6:0]  events;
   logic [15:0] drop_count;
   logic        read_clk;
 
@@ -88,7 +88,7 @@
         WORD_ID:           read_value = ID_VALUE;
         WORD_STATUS:       read_value = {26'd0, lanes_running, switch_pending, next_armed,
                                          current_bank & bank_valid, bank_valid, lock};
-        WORD_EVENTS:       read_value = {26'd0, events};
+        WORD_EVENTS:       read_value = {25'd0, events};
         WORD_DROP_COUNT:   read_value = {16'd0, drop_count};
         WORD_SF_INTERVALS: read_value = {23'd0, cfg_sf_intervals};
         WORD_THRESHOLD:    read_value = {11'd0, cfg_threshold};
@@ -179,15 +179,23 @@
   end
 
   // Sticky events; an event in the cycle of its clear stays set, and a core reset leaves its own event set
-  logic [5:0] event_set;
-  logic [5:0] event_clear;
+  logic [6:0] event_set;
+  logic [6:0] event_clear;
+  logic       lanes_running_q;
+  logic       lanes_started;
 
-  assign event_set = {1'b0, lock_lost, drop_event, switch_ignored, lane_overflow, lane_flush};
-  assign event_clear = (write && word == WORD_EVENTS) ? creg_wdata[5:0] : 6'd0;
+  // lanes_running is low throughout a core reset, so the previous value needs no reset
+  always_ff @(posedge clk) begin
+    lanes_running_q <= lanes_running;
+  end
+
+  assign lanes_started = lanes_running & ~lanes_running_q;
+  assign event_set = {lanes_started, 1'b0, lock_lost, drop_event, switch_ignored, lane_overflow, lane_flush};
+  assign event_clear = (write && word == WORD_EVENTS) ? creg_wdata[6:0] : 7'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_q) begin
-      events <= 6'b100000;
+      events <= 7'b0100000;
     end else begin
       events <= (events & ~event_clear) | event_set;
     end
