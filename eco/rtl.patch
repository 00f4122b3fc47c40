diff --git a/rtl/bsc.sv b/rtl/bsc.sv
index 6790547..3c00c87 100644
--- a/rtl/bsc.sv
+++ b/rtl/bsc.sv
@@ -102,6 +102,7 @@ module bsc #(
   logic                   malformed_event;
   logic                   late_event;
   logic [7:0]             overrun_add;
+  logic [LANES-1:0][1:0]  sat_samples;
   logic                   wreq_valid;
   logic [2:0]             wreq_lane;
   logic                   wreq_write;
@@ -141,6 +142,7 @@ module bsc #(
     .malformed_event  (malformed_event),
     .late_event       (late_event),
     .overrun_add      (overrun_add),
+    .sat_samples      (sat_samples),
     .wreq_valid       (wreq_valid),
     .wreq_lane        (wreq_lane),
     .wreq_write       (wreq_write),
@@ -405,7 +407,8 @@ module bsc #(
         .fifo_valid     (fifo_valid[l]),
         .fifo_data      (fifo_data[l]),
         .fifo_tag       (fifo_tag[l]),
-        .fifo_pop       (fifo_pop[l])
+        .fifo_pop       (fifo_pop[l]),
+        .sat_samples    (sat_samples[l])
       );
     end
   endgenerate
diff --git a/rtl/bsc_drain.sv b/rtl/bsc_drain.sv
index 21a1f17..d207936 100644
--- a/rtl/bsc_drain.sv
+++ b/rtl/bsc_drain.sv
@@ -24,6 +24,7 @@ module bsc_drain (
   output logic [63:0]  fifo_data,
   output logic [30:0]  fifo_tag,
   input  logic         fifo_pop,
+  output logic [1:0]   sat_samples,
 
   output logic         idle,
   output logic         empty,
@@ -228,6 +229,45 @@ module bsc_drain (
     end
   end
 
+  // SATURATION EVENTS
+  // One flag for each subcarrier of the word in D3 whose I or Q is clamped. The flags are
+  // registered here and cleared in the cycle after, so the lane hands the counters a flop output.
+  function automatic logic clamped(input logic [18:0] fields);
+    logic        over;
+    logic        under;
+    logic        round_up;
+    logic [15:0] quotient;
+    {over, under, round_up, quotient} = fields;
+    return under | over | (round_up & (quotient == 16'h7fff));
+  endfunction
+
+  logic [3:0] field_clamped;
+  logic [1:0] sat_word;
+  logic       sat_clk;
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      field_clamped[k] = clamped(stage3_fields[19*k +: 19]);
+    end
+  end
+
+  assign sat_word = {2{fifo_write}} & {field_clamped[3] | field_clamped[2], field_clamped[1] | field_clamped[0]};
+
+  bsc_clock_gate u_sat_gate (
+    .clk         (clk),
+    .enable      (fifo_write | (|sat_samples) | ~rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (sat_clk)
+  );
+
+  always_ff @(posedge sat_clk) begin
+    if (!rst_n) begin
+      sat_samples <= 2'd0;
+    end else begin
+      sat_samples <= sat_word;
+    end
+  end
+
   // DRAIN FIFO
   logic [DEPTH-1:0][63:0] entry_data;
   logic [DEPTH-1:0][30:0] entry_tag;
diff --git a/rtl/bsc_lane.sv b/rtl/bsc_lane.sv
index bfcdfb5..f1a640f 100644
--- a/rtl/bsc_lane.sv
+++ b/rtl/bsc_lane.sv
@@ -38,7 +38,8 @@ module bsc_lane (
   output logic        fifo_valid,
   output logic [63:0] fifo_data,
   output logic [30:0] fifo_tag,
-  input  logic        fifo_pop
+  input  logic        fifo_pop,
+  output logic [1:0]  sat_samples
 );
 
   // LANE CLOCK
@@ -236,6 +237,7 @@ module bsc_lane (
     .fifo_data    (fifo_data),
     .fifo_tag     (fifo_tag),
     .fifo_pop     (fifo_pop),
+    .sat_samples  (sat_samples),
     .idle         (drain_idle),
     .empty        (drain_empty),
     .steal_want   (steal_want)
diff --git a/rtl/bsc_regs.sv b/rtl/bsc_regs.sv
index 02c4079..7851cde 100644
--- a/rtl/bsc_regs.sv
+++ b/rtl/bsc_regs.sv
@@ -33,6 +33,7 @@ module bsc_regs #(
   input  logic                   malformed_event,
   input  logic                   late_event,
   input  logic [7:0]             overrun_add,
+  input  logic [LANES-1:0][1:0]  sat_samples,
 
   output logic                   wreq_valid,
   output logic [2:0]             wreq_lane,
@@ -50,6 +51,7 @@ module bsc_regs #(
   localparam logic [15:0] ADDR_MALFORMED = 16'h0005;
   localparam logic [15:0] ADDR_LATE = 16'h0006;
   localparam logic [15:0] ADDR_OVERRUN = 16'h0007;
+  localparam logic [15:0] ADDR_SAT = 16'h0038;
 
   localparam logic [1:0] ACCESS_IDLE = 2'd0;
   localparam logic [1:0] ACCESS_GRANT = 2'd1;
@@ -162,6 +164,7 @@ module bsc_regs #(
   logic       is_streams;
   logic       is_shift;
   logic       is_beam;
+  logic       is_sat;
   logic       is_pending;
   logic       do_write;
   logic       reject;
@@ -176,6 +179,7 @@ module bsc_regs #(
   assign is_streams = (hold_addr[15:3] == 13'h0004) & lane_exists;
   assign is_shift = (hold_addr[15:3] == 13'h0005) & lane_exists;
   assign is_beam = (hold_addr[15:3] == 13'h0006) & lane_exists;
+  assign is_sat = (hold_addr[15:3] == 13'h0007) & lane_exists;
   assign is_lane_reg = is_streams | is_shift | is_beam;
   assign is_pending = is_map | is_lane_reg | is_weight | (hold_addr == ADDR_COMMIT);
 
@@ -410,6 +414,62 @@ module bsc_regs #(
     end
   end
 
+  // SATURATION COUNTERS
+  // The lanes' flags are registered again beside the counters, so no path carries both the wire
+  // from a lane and the count logic.
+  logic [LANES-1:0][1:0]  sat_events;
+  logic [LANES-1:0][15:0] count_sat;
+  logic                   sat_event_clk;
+
+  bsc_clock_gate u_sat_event_gate (
+    .clk         (clk),
+    .enable      ((|sat_samples) | (|sat_events) | ~rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (sat_event_clk)
+  );
+
+  always_ff @(posedge sat_event_clk) begin
+    if (!rst_n) begin
+      sat_events <= '0;
+    end else begin
+      sat_events <= sat_samples;
+    end
+  end
+
+  genvar sat_lane;
+  generate
+    for (sat_lane = 0; sat_lane < LANES; sat_lane++) begin : g_sat
+      logic        clear;
+      logic [16:0] sum;
+      logic        count_clk;
+      logic [15:0] count;
+
+      assign clear = do_write & (hold_addr == ADDR_SAT + 16'(sat_lane));
+      assign sum = {1'b0, count} + {16'd0, sat_events[sat_lane][0]} + {16'd0, sat_events[sat_lane][1]};
+
+      bsc_clock_gate u_count_gate (
+        .clk         (clk),
+        .enable      ((|sat_events[sat_lane]) | clear | ~rst_n),
+        .test_enable (test_enable),
+        .gated_clk   (count_clk)
+      );
+
+      always_ff @(posedge count_clk) begin
+        if (!rst_n) begin
+          count <= 16'd0;
+        end else if (clear) begin
+          count <= 16'd0;
+        end else if (sum[16]) begin
+          count <= 16'hffff;
+        end else begin
+          count <= sum[15:0];
+        end
+      end
+
+      assign count_sat[sat_lane] = count;
+    end
+  endgenerate
+
   // READ DATA
   logic [31:0] read_value;
   logic        rdata_clk;
@@ -439,6 +499,8 @@ module bsc_regs #(
           read_value = {27'd0, pend_lane_shift[k]};
         end else if (is_beam) begin
           read_value = {17'd0, pend_lane_beam[k]};
+        end else if (is_sat) begin
+          read_value = {16'd0, count_sat[k]};
         end
       end
     end
