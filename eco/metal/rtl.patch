diff --git a/rtl/bsc_regs.sv b/rtl/bsc_regs.sv
index 7851cde..bb4743a 100644
--- a/rtl/bsc_regs.sv
+++ b/rtl/bsc_regs.sv
@@ -167,6 +167,7 @@ module bsc_regs #(
   logic       is_sat;
   logic       is_pending;
   logic       do_write;
+  logic       do_read;
   logic       reject;
   logic       pending_write;
 
@@ -185,6 +186,7 @@ module bsc_regs #(
 
   // Writes to pending settings, the loading page and COMMIT are refused while a commit is armed
   assign do_write = access_start & hold_write;
+  assign do_read = access_start & ~hold_write;
   assign reject = do_write & is_pending & commit_armed;
   assign pending_write = do_write & ~commit_armed & (is_map | is_lane_reg);
 
@@ -439,17 +441,21 @@ module bsc_regs #(
   genvar sat_lane;
   generate
     for (sat_lane = 0; sat_lane < LANES; sat_lane++) begin : g_sat
-      logic        clear;
+      logic        take;
+      logic [1:0]  taken_events;
       logic [16:0] sum;
       logic        count_clk;
       logic [15:0] count;
 
-      assign clear = do_write & (hold_addr == ADDR_SAT + 16'(sat_lane));
+      // A read hands software the count and restarts it with the events of the same cycle, so no
+      // event is lost between polls.
+      assign take = do_read & (hold_addr == ADDR_SAT + 16'(sat_lane));
+      assign taken_events = {1'b0, sat_events[sat_lane][0]} + {1'b0, sat_events[sat_lane][1]};
       assign sum = {1'b0, count} + {16'd0, sat_events[sat_lane][0]} + {16'd0, sat_events[sat_lane][1]};
 
       bsc_clock_gate u_count_gate (
         .clk         (clk),
-        .enable      ((|sat_events[sat_lane]) | clear | ~rst_n),
+        .enable      ((|sat_events[sat_lane]) | take | ~rst_n),
         .test_enable (test_enable),
         .gated_clk   (count_clk)
       );
@@ -457,8 +463,8 @@ module bsc_regs #(
       always_ff @(posedge count_clk) begin
         if (!rst_n) begin
           count <= 16'd0;
-        end else if (clear) begin
-          count <= 16'd0;
+        end else if (take) begin
+          count <= {14'd0, taken_events};
         end else if (sum[16]) begin
           count <= 16'hffff;
         end else begin
