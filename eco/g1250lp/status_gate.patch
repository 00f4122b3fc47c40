--- a/rtl/bsc_window.sv
+++ b/rtl/bsc_window.sv
@@ -444,12 +444,29 @@
 
       bsc_clock_gate u_table_gate (
         .clk         (clk),
-        .enable      (lane_work[l] | take_pending[l] | take_d1_valid | take_d2_valid
-                      | (bnd_state != BND_IDLE) | ~rst_n),
+        .enable      (table_enable),
         .test_enable (test_enable),
         .gated_clk   (table_clk)
       );
 
+      // The slot status changes only on a take, a drain, a force or a stream clear, so it has a gate of
+      // its own inside the table's.
+      logic status_clk;
+      logic table_enable;
+      logic status_event;
+
+      assign table_enable = lane_work[l] | take_pending[l] | take_d1_valid | take_d2_valid
+                            | (bnd_state != BND_IDLE) | ~rst_n;
+      assign status_event = stream_clear | take_pending[l] | mark_all | (force_apply & force_lanes[l])
+                            | drain_take[l] | drain_done[l] | ~rst_n;
+
+      bsc_clock_gate u_status_gate (
+        .clk         (clk),
+        .enable      (table_enable & status_event),
+        .test_enable (test_enable),
+        .gated_clk   (status_clk)
+      );
+
       bsc_clock_gate u_tag_gate (
         .clk         (clk),
         .enable      (take_pending[l]),
@@ -467,24 +484,13 @@
       end
 
       // Slot status
-      always_ff @(posedge table_clk) begin
+      always_ff @(posedge status_clk) begin
         if (!rst_n) begin
           held <= '0;
           forced <= '0;
           selected <= '0;
           drained <= '0;
-          take_d1_valid <= 1'b0;
-          take_d2_valid <= 1'b0;
-          drain_slot_q_valid <= 1'b0;
-          front_valid <= 1'b0;
         end else begin
-          take_d1_valid <= take_pending[l];
-          if (stream_clear) begin
-            front_valid <= 1'b0;
-          end else if (drain_take[l]) begin
-            front_valid <= 1'b1;
-          end
-          take_d2_valid <= take_d1_valid;
           for (int i = 0; i < SLOTS; i++) begin
             if (stream_clear) begin
               held[i] <= 1'b0;
@@ -508,6 +514,23 @@
               end
             end
           end
+        end
+      end
+
+      always_ff @(posedge table_clk) begin
+        if (!rst_n) begin
+          take_d1_valid <= 1'b0;
+          take_d2_valid <= 1'b0;
+          drain_slot_q_valid <= 1'b0;
+          front_valid <= 1'b0;
+        end else begin
+          take_d1_valid <= take_pending[l];
+          if (stream_clear) begin
+            front_valid <= 1'b0;
+          end else if (drain_take[l]) begin
+            front_valid <= 1'b1;
+          end
+          take_d2_valid <= take_d1_valid;
           if (drain_take[l]) begin
             drain_slot_q_valid <= 1'b1;
           end else if (drain_done[l]) begin
@@ -523,10 +546,20 @@
           level1_q[k] <= level1[k];
         end
         frontier <= (level2[0] < level2[1]) ? level2[0] : level2[1];
-        if (drain_take[l]) begin
-          drain_slot_q <= drain_slot[l];
-          front_key <= best_q[12:0];
-        end
+      end
+
+      logic take_key_clk;
+
+      bsc_clock_gate u_take_key_gate (
+        .clk         (clk),
+        .enable      (table_enable & drain_take[l]),
+        .test_enable (test_enable),
+        .gated_clk   (take_key_clk)
+      );
+
+      always_ff @(posedge take_key_clk) begin
+        drain_slot_q <= drain_slot[l];
+        front_key <= best_q[12:0];
       end
 
       // Drain order tree
