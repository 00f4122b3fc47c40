diff --git a/rtl/bsc_egress.sv b/rtl/bsc_egress.sv
index 8ccf1ad..c18a9f7 100644
--- a/rtl/bsc_egress.sv
+++ b/rtl/bsc_egress.sv
@@ -1,6 +1,7 @@
-// Egress: round-robin over the drain FIFOs into a two-entry output skid buffer.
+// Egress: round-robin over the drain FIFOs into a two-entry output buffer.
 module bsc_egress #(
-  parameter int LANES = 4
+  parameter int LANES = 4,
+  parameter int COPIES = 12
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
@@ -19,6 +20,9 @@ module bsc_egress #(
   output logic                   empty
 );
 
+  localparam int WIDTH = 95;
+  localparam int SLICE = (WIDTH + COPIES - 1) / COPIES;  // output bits per read pointer copy
+
   // ARBITER
   logic [2:0]  turn;
   logic [2:0]  pick;
@@ -52,19 +56,17 @@ module bsc_egress #(
   logic [1:0]  stored_count;
   logic [1:0]  count;
   logic        taken;
-  logic        skid_valid;
+  logic        full;
   logic        launch;
-  logic [94:0] out_word;
-  logic [94:0] skid_word;
   logic        next_valid;
-  logic [94:0] next_word;
-  logic [94:0] hold_word;
+  logic        write_pointer;
 
-  // The word in the output register left in the previous cycle
+  // The word at the read pointer left in the previous cycle
   assign taken = out_valid_q & ready_q;
   assign count = stored_count - {1'b0, taken};
-  assign skid_valid = count == 2'd2;
-  assign launch = ~skid_valid & any_valid;
+  assign full = count == 2'd2;
+  assign launch = ~full & any_valid;
+  assign next_valid = full | launch;
   assign empty = count == 2'd0;
 
   always_comb begin
@@ -73,12 +75,7 @@ module bsc_egress #(
     end
   end
 
-  assign next_valid = skid_valid | launch;
-  assign next_word = skid_valid ? skid_word : picked;
-  assign hold_word = out_valid ? out_word : next_word;
-
   logic ctrl_clk;
-  logic skid_clk;
 
   bsc_clock_gate u_ctrl_gate (
     .clk         (clk),
@@ -87,51 +84,100 @@ module bsc_egress #(
     .gated_clk   (ctrl_clk)
   );
 
-  bsc_clock_gate u_skid_gate (
-    .clk         (clk),
-    .enable      (launch & (count != 2'd0)),
-    .test_enable (test_enable),
-    .gated_clk   (skid_clk)
-  );
-
   always_ff @(posedge ctrl_clk) begin
     if (!rst_n) begin
       turn <= 3'd0;
       stored_count <= 2'd0;
       out_valid_q <= 1'b0;
+      write_pointer <= 1'b0;
     end else begin
       if (launch) begin
         turn <= (pick == 3'(LANES - 1)) ? 3'd0 : pick + 3'd1;
       end
       stored_count <= count + {1'b0, launch};
       out_valid_q <= out_valid;
+      write_pointer <= write_pointer ^ launch;
     end
   end
 
-  always_ff @(posedge skid_clk) begin
-    skid_word <= picked;
+  // ENTRIES
+  logic        entry0_clk;
+  logic        entry1_clk;
+  logic [94:0] entry0;
+  logic [94:0] entry1;
+
+  bsc_clock_gate u_entry0_gate (
+    .clk         (clk),
+    .enable      (launch & ~write_pointer),
+    .test_enable (test_enable),
+    .gated_clk   (entry0_clk)
+  );
+
+  bsc_clock_gate u_entry1_gate (
+    .clk         (clk),
+    .enable      (launch & write_pointer),
+    .test_enable (test_enable),
+    .gated_clk   (entry1_clk)
+  );
+
+  always_ff @(posedge entry0_clk) begin
+    entry0 <= picked;
   end
 
-  // OUTPUT REGISTER
-  // These flip-flops stay ungated because egr_ready selects their load in the same cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge entry1_clk) begin
+    entry1 <= picked;
+  end
+
+  // READ POINTER AND PORT VALID
+  // These are the only loads of egr_ready. The read pointer is held in COPIES equal copies so that
+  // each drives the output selects of one slice with no buffer. ready_q can go stale while the gate
+  // is shut, which is harmless because out_valid_q is low in the cycle after.
+  logic              port_clk;
+  logic [COPIES-1:0] read_pointer;
+
+  bsc_clock_gate u_port_gate (
+    .clk         (clk),
+    .enable      (out_valid | next_valid | ~rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (port_clk)
+  );
+
+  always_ff @(posedge port_clk) begin
     ready_q <= egr_ready;
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge port_clk) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
+      read_pointer <= '0;
     end else begin
       out_valid <= egr_ready ? next_valid : (out_valid | next_valid);
+      read_pointer <= read_pointer ^ {COPIES{out_valid & egr_ready}};
     end
   end
 
-  always_ff @(posedge clk) begin
-    out_word <= egr_ready ? next_word : hold_word;
+  // OUTPUT SELECT
+  logic [94:0] out_word;
+
+  always_comb begin
+    for (int b = 0; b < WIDTH; b++) begin
+      out_word[b] = read_pointer[b / SLICE] ? entry1[b] : entry0[b];
+    end
   end
 
   assign egr_valid = out_valid & rst_n;
   assign egr_data = out_word[63:0];
   assign egr_tag = {1'b0, out_word[94:64]};
 
+  // ASSERTIONS
+  // The copies agree, a word is presented exactly while the buffer holds one, and the write pointer
+  // names the free entry
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (read_pointer == {COPIES{read_pointer[0]}});
+      assert (out_valid == (count != 2'd0));
+      assert (write_pointer == (read_pointer[0] ^ count[0]));
+    end
+  end
+
 endmodule
