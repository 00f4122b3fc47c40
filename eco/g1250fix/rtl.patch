diff --git a/rtl/bsc.sv b/rtl/bsc.sv
index 3c00c87..650cf79 100644
--- a/rtl/bsc.sv
+++ b/rtl/bsc.sv
@@ -37,6 +37,7 @@ module bsc #(
   // RESETS AND TEST CONTROL
   logic core_rst_n;
   logic cfg_sync_rst_n;
+  logic cfg_rst_clk_n;                        // configuration reset on clk
   logic test_enable;
 
   bsc_reset_sync u_core_reset (
@@ -53,6 +54,13 @@ module bsc #(
     .rst_n_out (cfg_sync_rst_n)
   );
 
+  bsc_reset_sync u_cfg_reset_clk (
+    .clk       (clk),
+    .rst_n_in  (cfg_rst_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (cfg_rst_clk_n)
+  );
+
   assign test_enable = scan_mode & scan_en;
 
   // Scan chains are stitched after placement
@@ -124,6 +132,7 @@ module bsc #(
     .reg_rdata        (reg_rdata),
     .clk              (clk),
     .rst_n            (core_rst_n),
+    .cfg_rst_clk_n    (cfg_rst_clk_n),
     .test_enable      (test_enable),
     .act_map_valid    (act_map_valid),
     .act_map_ru       (act_map_ru),
diff --git a/rtl/bsc_drain.sv b/rtl/bsc_drain.sv
index d207936..159904c 100644
--- a/rtl/bsc_drain.sv
+++ b/rtl/bsc_drain.sv
@@ -157,7 +157,7 @@ module bsc_drain (
 
   // D2 SHIFT
   // The shift and the rounding decision take one stage, the increment and saturation the next
-  function automatic logic [18:0] shift_round(input logic [31:0] value, input logic [4:0] shift);
+  function automatic logic [19:0] shift_round(input logic [31:0] value, input logic [4:0] shift);
     logic signed [31:0] value_signed;
     logic signed [31:0] quotient;
     logic               guard;
@@ -165,6 +165,7 @@ module bsc_drain (
     logic               round_up;
     logic               over;
     logic               under;
+    logic               high_ones;
     value_signed = value;
     quotient = value_signed >>> shift;
     guard = 1'b0;
@@ -180,33 +181,51 @@ module bsc_drain (
     round_up = guard & (rest | quotient[0]);
     over = ~quotient[31] & (|quotient[30:15]);
     under = quotient[31] & ~(&quotient[30:15]);
-    return {over, under, round_up, quotient[15:0]};
+    high_ones = &quotient[31:16];
+    return {over, under, high_ones, round_up, quotient[15:0]};
   endfunction
 
-  function automatic logic [15:0] saturate(input logic [18:0] fields);
+  // A quotient of -32769 that rounds up gives -32768, which is in range. With over and under
+  // clear, a low half of 0x7fff can only be +32767.
+  function automatic logic [1:0] clamp_side(input logic [19:0] fields);
     logic        over;
     logic        under;
+    logic        high_ones;
     logic        round_up;
     logic [15:0] quotient;
-    {over, under, round_up, quotient} = fields;
-    if (under) begin
+    logic        low_edge;
+    logic        high_edge;
+    {over, under, high_ones, round_up, quotient} = fields;
+    low_edge = high_ones & round_up & (quotient == 16'h7fff);
+    high_edge = ~under & round_up & (quotient == 16'h7fff);
+    return {over | high_edge, under & ~low_edge};
+  endfunction
+
+  function automatic logic [15:0] saturate(input logic [19:0] fields);
+    logic [1:0]  side;
+    logic        round_up;
+    logic [15:0] quotient;
+    side = clamp_side(fields);
+    round_up = fields[16];
+    quotient = fields[15:0];
+    if (side[0]) begin
       return 16'h8000;
     end
-    if (over | (round_up & (quotient == 16'h7fff))) begin
+    if (side[1]) begin
       return 16'h7fff;
     end
     return quotient + {15'd0, round_up};
   endfunction
 
   logic        stage3_clk;
-  logic [75:0] stage3_fields;
+  logic [79:0] stage3_fields;
   logic [30:0] stage3_tag;
-  logic [75:0] shifted_fields;
+  logic [79:0] shifted_fields;
   logic [63:0] rounded_word;
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      shifted_fields[19*k +: 19] = shift_round(stage2_word[32*k +: 32], stage2_shift);
+      shifted_fields[20*k +: 20] = shift_round(stage2_word[32*k +: 32], stage2_shift);
     end
   end
 
@@ -225,20 +244,15 @@ module bsc_drain (
   // D3 SATURATE
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      rounded_word[16*k +: 16] = saturate(stage3_fields[19*k +: 19]);
+      rounded_word[16*k +: 16] = saturate(stage3_fields[20*k +: 20]);
     end
   end
 
   // SATURATION EVENTS
   // One flag for each subcarrier of the word in D3 whose I or Q is clamped. The flags are
   // registered here and cleared in the cycle after, so the lane hands the counters a flop output.
-  function automatic logic clamped(input logic [18:0] fields);
-    logic        over;
-    logic        under;
-    logic        round_up;
-    logic [15:0] quotient;
-    {over, under, round_up, quotient} = fields;
-    return under | over | (round_up & (quotient == 16'h7fff));
+  function automatic logic clamped(input logic [19:0] fields);
+    return |clamp_side(fields);
   endfunction
 
   logic [3:0] field_clamped;
@@ -247,7 +261,7 @@ module bsc_drain (
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      field_clamped[k] = clamped(stage3_fields[19*k +: 19]);
+      field_clamped[k] = clamped(stage3_fields[20*k +: 20]);
     end
   end
 
diff --git a/rtl/bsc_regs.sv b/rtl/bsc_regs.sv
index bb4743a..891ea3a 100644
--- a/rtl/bsc_regs.sv
+++ b/rtl/bsc_regs.sv
@@ -13,6 +13,7 @@ module bsc_regs #(
 
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   cfg_rst_clk_n,
   input  logic                   test_enable,
 
   output logic [7:0]             act_map_valid,
@@ -140,10 +141,16 @@ module bsc_regs #(
   assign reg_rdata = rdata_q;
 
   // CLK SIDE HANDSHAKE
+  // No access starts during a core reset. An acknowledge raised before the reset stays high until
+  // the request falls, so the read data stays whole, and a write that the reset undoes is repeated
+  // in the first cycle after it (replay).
   logic       req_sync;
   logic [1:0] access_state;
   logic       access_start;
   logic       access_page;
+  logic       replay;
+  logic       replay_write;
+  logic       ack_kept;
 
   bsc_sync u_req_sync (
     .clk (clk),
@@ -151,7 +158,9 @@ module bsc_regs #(
     .q   (req_sync)
   );
 
-  assign access_start = (access_state == ACCESS_IDLE) & req_sync & ~ack_level;
+  assign access_start = rst_n & (access_state == ACCESS_IDLE) & req_sync & ~ack_level;
+  assign replay_write = rst_n & replay;
+  assign ack_kept = ack_level & (req_sync | replay);
 
   // ADDRESS DECODE
   logic       is_weight;
@@ -185,7 +194,7 @@ module bsc_regs #(
   assign is_pending = is_map | is_lane_reg | is_weight | (hold_addr == ADDR_COMMIT);
 
   // Writes to pending settings, the loading page and COMMIT are refused while a commit is armed
-  assign do_write = access_start & hold_write;
+  assign do_write = (access_start | replay_write) & hold_write;
   assign do_read = access_start & ~hold_write;
   assign reject = do_write & is_pending & commit_armed;
   assign pending_write = do_write & ~commit_armed & (is_map | is_lane_reg);
@@ -227,7 +236,7 @@ module bsc_regs #(
 
   bsc_clock_gate u_status_gate (
     .clk         (clk),
-    .enable      (req_sync | ack_level | (access_state != ACCESS_IDLE) | commit_apply | map_found | ~rst_n),
+    .enable      (req_sync | ack_level | (access_state != ACCESS_IDLE) | commit_apply | map_found | replay | ~rst_n | ~cfg_rst_clk_n),
     .test_enable (test_enable),
     .gated_clk   (status_clk)
   );
@@ -293,10 +302,23 @@ module bsc_regs #(
   assign weight_access = access_start & is_weight & ~reject;
   assign wreq_valid = access_state == ACCESS_GRANT;
 
+  // A weight word keeps its value through the reset, so only other writes are repeated. The
+  // repeat flag is cleared by the configuration reset, which is asserted with the core reset at
+  // power-up, because no state of the core reset alone tells power-up from a reset in operation.
+  always_ff @(posedge status_clk) begin
+    if (!cfg_rst_clk_n) begin
+      replay <= 1'b0;
+    end else if (!rst_n) begin
+      replay <= replay | (ack_level & req_sync & hold_write & ~is_weight);
+    end else begin
+      replay <= 1'b0;
+    end
+  end
+
   always_ff @(posedge status_clk) begin
     if (!rst_n) begin
-      access_state <= ACCESS_IDLE;
-      ack_level <= 1'b0;
+      access_state <= ack_kept ? ACCESS_ACK : ACCESS_IDLE;
+      ack_level <= ack_kept;
       commit_armed <= 1'b0;
       swap_request <= 1'b0;
       traffic_started <= 1'b0;
@@ -328,7 +350,7 @@ module bsc_regs #(
           ack_level <= 1'b1;
         end
         default: begin
-          if (~req_sync) begin
+          if (~ack_kept) begin
             access_state <= ACCESS_IDLE;
             ack_level <= 1'b0;
           end
diff --git a/rtl/bsc_section_decode.sv b/rtl/bsc_section_decode.sv
index ade9913..d5138eb 100644
--- a/rtl/bsc_section_decode.sv
+++ b/rtl/bsc_section_decode.sv
@@ -42,6 +42,7 @@ module bsc_section_decode (
   logic        hold_boundary;
   logic        seen_slot;
   logic        last_toggle;
+  logic        toggle_missed;                // a dropped descriptor carried a new toggle
   logic [7:0]  desc_ru;
   logic [14:0] desc_beam;
   logic [3:0]  desc_symbol;
@@ -93,7 +94,7 @@ module bsc_section_decode (
   logic [1:0] section_kind;
 
   assign evaluate = desc_valid & ~hold_boundary;
-  assign new_slot = found & (~seen_slot | (desc_toggle != last_toggle));
+  assign new_slot = found & (~seen_slot | (desc_toggle != last_toggle) | toggle_missed);
   assign dropped = ~mapped | malformed;
   assign has_output = ~dropped | (desc_count != 9'd0);
   assign out_free = ~out_valid | out_ready;
@@ -146,6 +147,7 @@ module bsc_section_decode (
       hold_boundary <= 1'b0;
       seen_slot <= 1'b0;
       last_toggle <= 1'b0;
+      toggle_missed <= 1'b0;
       out_valid <= 1'b0;
     end else begin
       if (desc_load) begin
@@ -160,6 +162,15 @@ module bsc_section_decode (
       end else if (boundary_done) begin
         hold_boundary <= 1'b0;
       end
+
+      // A slot whose sections are all dropped still ends the slot before it, so the next
+      // descriptor found in a map opens a slot whatever its toggle.
+      if (emit_slot) begin
+        toggle_missed <= 1'b0;
+      end else if (desc_done & ~found & seen_slot & (desc_toggle != last_toggle)) begin
+        toggle_missed <= 1'b1;
+      end
+
       if (emit_slot | emit_section) begin
         out_valid <= 1'b1;
       end else if (out_ready) begin
