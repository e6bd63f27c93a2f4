--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -50,7 +50,7 @@
   localparam logic [9:0] WORD_SEQ_COMMIT   = 10'h008;
   localparam logic [9:0] WORD_SEQ_COMMAND  = 10'h009;
 
-  localparam logic [31:0] ID_VALUE = 32'h4347_4E32;
+  localparam logic [31:0] ID_VALUE = 32'h4347_4E33;
 
   logic rst_q;
 
--- a/rtl/cygnus_demod.sv
+++ b/rtl/cygnus_demod.sv
@@ -67,13 +67,15 @@
   logic lane_q_hold;
   logic lane_i_rst_n;
   logic lane_q_rst_n;
+  logic lane_i_released;
+  logic lane_q_released;
 
   reset_sync u_core_rst_sync     (.clk(core_clk_m),  .rst_in_n(core_rst_n),                .scan_mode(scan_mode), .rst_out_n(core_rst_n_sync));
   reset_sync u_reg_rst_sync      (.clk(reg_clk_m),   .rst_in_n(reg_rst_n),                 .scan_mode(scan_mode), .rst_out_n(reg_rst_n_sync));
   reset_sync u_core_rst_reg_sync (.clk(reg_clk_m),   .rst_in_n(core_rst_n),                .scan_mode(scan_mode), .rst_out_n(core_rst_n_reg));
   reset_sync u_reg_rst_core_sync (.clk(core_clk_m),  .rst_in_n(reg_rst_n),                 .scan_mode(scan_mode), .rst_out_n(reg_rst_n_core));
-  reset_sync u_lane_i_rst_sync   (.clk(fwd_clk_i_m), .rst_in_n(core_rst_n & ~lane_i_hold), .scan_mode(scan_mode), .rst_out_n(lane_i_rst_n));
-  reset_sync u_lane_q_rst_sync   (.clk(fwd_clk_q_m), .rst_in_n(core_rst_n & ~lane_q_hold), .scan_mode(scan_mode), .rst_out_n(lane_q_rst_n));
+  reset_sync u_lane_i_rst_sync   (.clk(fwd_clk_i_m), .rst_in_n(core_rst_n & ~lane_i_hold), .scan_mode(scan_mode), .rst_out_n(lane_i_rst_n), .released(lane_i_released));
+  reset_sync u_lane_q_rst_sync   (.clk(fwd_clk_q_m), .rst_in_n(core_rst_n & ~lane_q_hold), .scan_mode(scan_mode), .rst_out_n(lane_q_rst_n), .released(lane_q_released));
 
   // Lane I
   logic        lane_i_wr_en;
@@ -100,6 +102,7 @@
   lane_fifo u_lane_fifo_i (
     .wr_clk    (fwd_clk_i_m),
     .wr_rst_n  (lane_i_rst_n),
+    .wr_released (lane_i_released),
     .wr_en     (lane_i_wr_en),
     .wr_word   (lane_i_wr_word),
     .wr_fault  (lane_i_fault),
@@ -141,6 +144,7 @@
   lane_fifo u_lane_fifo_q (
     .wr_clk    (fwd_clk_q_m),
     .wr_rst_n  (lane_q_rst_n),
+    .wr_released (lane_q_released),
     .wr_en     (lane_q_wr_en),
     .wr_word   (lane_q_wr_word),
     .wr_fault  (lane_q_fault),
--- a/rtl/lane_capture.sv
+++ b/rtl/lane_capture.sv
@@ -13,13 +13,6 @@
   output logic        fault
 );
 
-  // Reset
-  logic rst_q;
-
-  always_ff @(posedge clk) begin
-    rst_q <= rst_n;
-  end
-
   // Capture on both edges
   logic [11:0] rise_data;
   logic        rise_valid;
@@ -44,7 +37,7 @@
   assign arm_now = armed | (seen_low & rise_valid);
 
   always_ff @(posedge clk) begin
-    if (!rst_q) begin
+    if (!rst_n) begin
       seen_low <= 1'b0;
       armed <= 1'b0;
     end else begin
@@ -58,7 +51,7 @@
   logic valid_lost;
 
   always_ff @(posedge clk) begin
-    if (!rst_q) begin
+    if (!rst_n) begin
       write_word <= 1'b0;
       valid_lost <= 1'b0;
     end else begin
@@ -67,9 +60,8 @@
     end
   end
 
-  // The reset synchronizer output falls at once, an edge ahead of rst_q, so writes stop as soon as reset is asserted
-  assign wr_en = write_word & rst_n;
-  assign fault = valid_lost & rst_n;
+  assign wr_en = write_word;
+  assign fault = valid_lost;
 
   always_ff @(posedge clk) begin
     wr_word <= {rise_data, fall_data};
--- a/rtl/lane_fifo.sv
+++ b/rtl/lane_fifo.sv
@@ -1,13 +1,15 @@
 // Dual-clock FIFO of eight words from one lane's forwarded clock to the core,
 // with Gray pointers. A word that arrives while the FIFO is full is dropped and
-// sets a sticky fault flag, and so does a capture fault. The core trusts the
-// write side only after a reset handshake: it holds the lane in reset until the
-// write side reports it, then releases it and waits for the report to clear, so
-// a stopped forwarded clock can never leave it reading stale pointers. A
-// clock-alive toggle tells the core when the forwarded clock stops.
+// sets a sticky fault flag, and so does a capture fault. The write side is reset
+// synchronously by the lane's reset synchronizer, which lane_hold clears at once.
+// The core waits until it sees that synchronizer cleared, releases it, and trusts
+// the write side only after two forwarded edges have released it again, so no
+// pointer, fault flag or report that power-up or a stopped clock left behind is
+// ever read. A clock-alive toggle tells the core when the forwarded clock stops.
 module lane_fifo (
   input  logic        wr_clk,
   input  logic        wr_rst_n,
+  input  logic        wr_released,
   input  logic        wr_en,
   input  logic [23:0] wr_word,
   input  logic        wr_fault,
@@ -32,32 +34,25 @@
 
   // Write side
   logic [3:0]  rd_gray;
-  logic        wr_rst_q;
   logic [3:0]  wr_ptr;
   logic [3:0]  wr_gray;
   logic [3:0]  rd_gray_wr;
   logic        wr_full;
   logic        wr_accept;
   logic        wr_fault_flag;
-  logic        wr_in_reset;
   logic        wr_alive;
   logic [23:0] mem [8];
 
-  always_ff @(posedge wr_clk) begin
-    wr_rst_q <= wr_rst_n;
-  end
-
-  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (.clk(wr_clk), .rst_n(wr_rst_q), .d(rd_gray), .q(rd_gray_wr));
+  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_wr));
 
   assign wr_full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
   assign wr_accept = wr_en & ~wr_full;
 
   always_ff @(posedge wr_clk) begin
-    if (!wr_rst_q) begin
+    if (!wr_rst_n) begin
       wr_ptr <= '0;
       wr_gray <= '0;
       wr_fault_flag <= 1'b0;
-      wr_in_reset <= 1'b1;
       wr_alive <= 1'b0;
     end else begin
       if (wr_accept) begin
@@ -65,7 +60,6 @@
         wr_gray <= to_gray(wr_ptr + 4'd1);
       end
       wr_fault_flag <= wr_fault_flag | (wr_en & wr_full) | wr_fault;
-      wr_in_reset <= 1'b0;
       wr_alive <= ~wr_alive;
     end
   end
@@ -77,7 +71,7 @@
 
     clock_gate u_word_gate (
       .clk         (wr_clk),
-      .enable      (wr_accept & wr_rst_q & (wr_ptr[2:0] == 3'(w))),
+      .enable      (wr_accept & (wr_ptr[2:0] == 3'(w))),
       .test_enable (scan_en),
       .gclk        (word_clk)
     );
@@ -92,30 +86,36 @@
   // Crossings into the core
   logic       rd_rst_q;
   logic [3:0] wr_gray_rd;
-  logic       in_reset_rd;
+  logic       released_rd;
   logic       alive_rd;
+  logic       fault_rd;
 
   always_ff @(posedge rd_clk) begin
     rd_rst_q <= rd_rst_n;
   end
 
   sync_2ff #(.WIDTH(4)) u_wr_gray_sync  (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_gray),     .q(wr_gray_rd));
-  sync_2ff #(.WIDTH(1)) u_in_reset_sync (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_in_reset), .q(in_reset_rd));
+  sync_2ff #(.WIDTH(1)) u_release_sync  (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_released), .q(released_rd));
   sync_2ff #(.WIDTH(1)) u_alive_sync    (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_alive),    .q(alive_rd));
-  sync_2ff #(.WIDTH(1)) u_fault_sync    (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_fault_flag), .q(overflow));
+  sync_2ff #(.WIDTH(1)) u_fault_sync    (.clk(rd_clk), .rst_n(rd_rst_q), .d(wr_fault_flag), .q(fault_rd));
 
-  // Reset handshake: hold, wait for the report, release, wait for it to clear
+  // Reset handshake: hold until the synchronizer reads cleared, then wait for
+  // forwarded edges to release it. A release seen after the clear follows at
+  // least one forwarded edge that reset the write side with the hold in place.
   always_ff @(posedge rd_clk) begin
     if (!rd_rst_q || flush) begin
       lane_hold <= 1'b1;
       ready <= 1'b0;
     end else if (lane_hold) begin
-      lane_hold <= ~in_reset_rd;
+      lane_hold <= released_rd;
     end else if (!ready) begin
-      ready <= ~in_reset_rd;
+      ready <= released_rd;
     end
   end
 
+  // The fault flag counts only once the write side has been reset behind the hold
+  assign overflow = fault_rd & ready;
+
   // Read side, empty until the lane is ready
   logic [3:0] rd_ptr;
   logic       rd_load;
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clk,
   input  logic rst_in_n,
   input  logic scan_mode,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic released
 );
 
   logic rst_async_n;
@@ -22,4 +23,7 @@
 
   assign rst_out_n = stage[1] | scan_mode;
 
+  // Last stage alone, for a crossing that must not pass through the scan bypass
+  assign released = stage[1];
+
 endmodule
