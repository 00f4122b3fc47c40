diff --git a/tb/bsc_tb.sv b/tb/bsc_tb.sv
index 9780270..ddbf2bd 100644
--- a/tb/bsc_tb.sv
+++ b/tb/bsc_tb.sv
@@ -176,8 +176,13 @@ module bsc_tb;
   logic [31:0] extra_rdata [0:MAX_EXTRA-1];
   logic        extra_abandoned [0:MAX_EXTRA-1];
   real         extra_done_ns [0:MAX_EXTRA-1];
+  real         extra_ack_ns [0:MAX_EXTRA-1];   // rise of reg_ack
   int          extra_requested = 0;
   int          extra_served = 0;
+  real         ack_rise_ns = 0.0;
+
+  always @(posedge reg_ack)
+    ack_rise_ns = $realtime;
 
   // COMMON TASKS
   task automatic fail(input string message);
@@ -815,6 +820,7 @@ module bsc_tb;
           extra_rdata[extra_served] = reg_rdata;
           extra_abandoned[extra_served] = 1'b0;
           extra_done_ns[extra_served] = $realtime;
+          extra_ack_ns[extra_served] = ack_rise_ns;
           extra_served++;
         end else if (reg_busy_reader) begin
           take_reader_read(reader_addr, reg_rdata);
@@ -1411,10 +1417,21 @@ module bsc_tb;
       "window": run_latency();
       "swap": run_overrun();
       "core_reset": run_scan_mode();
+      "errors": run_appended("slot_gap");
+      "config": run_appended("sat_edge");
+      "cfg_reset": run_reg_reset();
       default: ;
     endcase
   endtask
 
+  // A case of its own after a core reset, in a run that has finished its first case
+  task automatic run_appended(input string name);
+    reset_between_cases();
+    load_case(name);
+    restart_after_reset();
+    finish_case();
+  endtask
+
   task automatic run_swap();
     int boundary;
 
@@ -2041,6 +2058,148 @@ module bsc_tb;
     finish_case();
   endtask
 
+  // REGISTER ACCESS AT A CORE RESET
+  // The core reset falls 4 to 16 ns after the cfg_clk edge that takes an access, for 4 or 40 clk
+  // cycles, and a read waits right behind the access. A write whose reg_ack rose after rst_n fell
+  // must be in place after the reset, one whose reg_ack rose two clk cycles or more before it must
+  // be cleared, and in between either is allowed. A read returns its value before the reset or 0.
+  localparam logic [15:0] ADDR_STATUS = 16'h0001;
+  localparam logic [31:0] RESET_MAP_WORD = 32'h8000_1000;
+  localparam logic [31:0] RESET_BEAM_WORD = 32'h0000_5A5A;
+  localparam real RESET_FIRST_NS = 4.0;
+  localparam real RESET_STEP_NS = 0.05;
+  localparam int SHOWN_MISSES = 10;
+
+  int reset_steps = 241;
+  int reset_trials = 0;
+  int reset_misses = 0;
+
+  task automatic idle_core_reset();
+    rst_n = 1'b0;
+    sources_held = 1'b1;
+    repeat (3)
+      @(posedge clk);
+    release_core_reset();
+  endtask
+
+  // One access with the core reset DELAY ns after the edge that takes it, and a read of CHECK_ADDR
+  // presented behind it
+  task automatic reset_trial(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
+                             input logic [15:0] check_addr, input real delay, input int cycles,
+                             output logic [31:0] value, output logic [31:0] checked, output real ack_after_ns);
+    real fall_ns;
+
+    wait_port_idle();
+    extra_requested = 0;
+    extra_served = 0;
+    queue_extra(write, addr, wdata);
+    queue_extra(1'b0, check_addr, 32'h0);
+    wait_extra_captured();
+    #(delay);
+    fall_ns = $realtime;
+    rst_n = 1'b0;
+    sources_held = 1'b1;
+    repeat (cycles - 1)
+      @(posedge clk);
+    release_core_reset();
+    wait_extra(1);
+    value = extra_rdata[0];
+    checked = extra_rdata[1];
+    ack_after_ns = extra_ack_ns[0] - fall_ns;
+  endtask
+
+  // Kinds: 0 a MAP[0] write read back, 1 a COMMIT that swaps the pages with STATUS read back, 2 a
+  // read of LANE_BEAM[2], which the reset clears
+  task automatic reset_sweep(input int kind, input int cycles);
+    string       what;
+    logic [31:0] placed;
+    logic [31:0] value;
+    logic [31:0] checked;
+    logic [31:0] outcome;
+    real         ack_after_ns;
+    real         delay;
+    real         margin_ns;
+    int          acks_after;
+    int          acks_before;
+    int          acks_near;
+    int          kept;
+    int          misses;
+    logic        miss;
+
+    what = kind == 0 ? "MAP[0] write" : kind == 1 ? "COMMIT write" : "LANE_BEAM[2] read";
+    placed = kind == 0 ? RESET_MAP_WORD : kind == 1 ? 32'h4 : RESET_BEAM_WORD;
+    margin_ns = 2.0 * real'(clk_period_ps) / 1000.0;
+    acks_after = 0;
+    acks_before = 0;
+    acks_near = 0;
+    kept = 0;
+    misses = 0;
+
+    for (int step = 0; step < reset_steps; step++) begin
+      delay = RESET_FIRST_NS + real'(step) * RESET_STEP_NS;
+      idle_core_reset();
+      if (kind == 2) begin
+        write_register(ADDR_LANE_BEAM0 + 16'd2, RESET_BEAM_WORD);
+        reset_trial(1'b0, ADDR_LANE_BEAM0 + 16'd2, 32'h0, ADDR_LANE_BEAM0 + 16'd2, delay, cycles, value, checked, ack_after_ns);
+        outcome = value;
+      end else begin
+        reset_trial(1'b1, kind == 0 ? ADDR_MAP0 : ADDR_COMMIT, kind == 0 ? RESET_MAP_WORD : 32'h1,
+                    kind == 0 ? ADDR_MAP0 : ADDR_STATUS, delay, cycles, value, checked, ack_after_ns);
+        outcome = checked;
+      end
+
+      miss = outcome !== placed && outcome !== 32'h0;
+      if (ack_after_ns > 0.0) begin
+        acks_after++;
+        miss |= kind != 2 && outcome !== placed;
+      end else if (ack_after_ns <= -margin_ns) begin
+        acks_before++;
+        miss |= kind != 2 && outcome !== 32'h0;
+      end else begin
+        acks_near++;
+      end
+
+      // the write ahead of a read was acknowledged long before the reset
+      miss |= kind == 2 && checked !== 32'h0;
+      kept += outcome === placed ? 1 : 0;
+      if (miss) begin
+        if (reset_misses < SHOWN_MISSES)
+          $display("reset rule broken: %s, reset %0.3f ns after the capture for %0d clk cycles, reg_ack %0.3f ns after rst_n fell, got %h, then %h",
+                   what, delay, cycles, ack_after_ns, outcome, checked);
+        misses++;
+        reset_misses++;
+      end
+      reset_trials++;
+    end
+    $display("%s, core reset for %0d clk cycles: %0d trials, reg_ack after rst_n fell in %0d, two cycles or more before in %0d, between in %0d, %0d with the access in place, %0d broke the rule",
+             what, cycles, reset_steps, acks_after, acks_before, acks_near, kept, misses);
+  endtask
+
+  task automatic run_reg_reset();
+    // the idle case loads every setting and sends no traffic
+    if (test_name == "reg_reset") begin
+      start_case("idle");
+      finish_case();
+    end else begin
+      run_appended("idle");
+    end
+    pause_case_regs();
+
+    for (int kind = 0; kind < 3; kind++) begin
+      reset_sweep(kind, 4);
+      reset_sweep(kind, 40);
+    end
+
+    // accesses after the last reset
+    idle_core_reset();
+    write_register(ADDR_LANE_SHIFT0 + 16'd1, 32'h11);
+    expect_register(ADDR_LANE_SHIFT0 + 16'd1, 32'h11, "LANE_SHIFT[1] after the sweeps");
+    expect_register(ADDR_ID, ID_VALUE, "ID after the sweeps");
+    if (reset_misses > 0)
+      fail($sformatf("%0d of %0d register accesses at a core reset broke the rule", reset_misses, reset_trials));
+    hold_case_regs = 1'b0;
+  endtask
+
   // MAIN
   initial begin
     string offered;
@@ -2156,6 +2315,11 @@ module bsc_tb;
       "swap": run_swap();
       "core_reset": run_core_reset();
       "cfg_reset": run_cfg_reset();
+      "slot_gap", "sat_edge": begin
+        start_case(test_name);
+        finish_case();
+      end
+      "reg_reset": run_reg_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run_second_part();
