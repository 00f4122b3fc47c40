`timescale 1ns/1ps

module bsc_fourstate_tb;

  bsc_tb bench ();

  logic failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("FOURSTATE FAIL %s (%0.3f ns)", message, $realtime);
    $error("four-state check failed");
    $finish;
  endtask

  // START FROM X
  // The egress data register has no reset and is not loaded before traffic, so it must read X just
  // after power-up. A run that starts from 0 or from random values would hide a missing reset.
  initial begin
    #1.0;
    if (!$isunknown(bench.egr_data))
      fail($sformatf("egr_data is %h after power-up, so the run does not start from X", bench.egr_data));
    $display("egr_data is unknown after power-up, the run starts from X");
  end

  // RESET RELEASE
  logic core_reset_seen = 1'b0;
  logic cfg_reset_seen = 1'b0;
  logic core_released = 1'b0;
  logic cfg_released = 1'b0;

  always @(bench.rst_n) begin
    if (bench.rst_n === 1'b0)
      core_reset_seen = 1'b1;
    else if (bench.rst_n === 1'b1 && core_reset_seen)
      core_released = 1'b1;
  end

  always @(bench.cfg_rst_n) begin
    if (bench.cfg_rst_n === 1'b0)
      cfg_reset_seen = 1'b1;
    else if (bench.cfg_rst_n === 1'b1 && cfg_reset_seen)
      cfg_released = 1'b1;
  end

  // CONTROL OUTPUTS
  // Each domain's outputs are checked at every edge of either clock once its own reset is released.
  int checked_edges = 0;

  always @(posedge bench.clk or posedge bench.cfg_clk) begin
    if (core_released && $isunknown({bench.ing_smp_ready, bench.ing_sec_ready, bench.egr_valid}))
      fail($sformatf("ing_smp_ready %b ing_sec_ready %b egr_valid %b after the core reset",
                     bench.ing_smp_ready, bench.ing_sec_ready, bench.egr_valid));
    if (cfg_released && $isunknown(bench.reg_ack))
      fail($sformatf("reg_ack %b after the configuration reset", bench.reg_ack));
    if (core_released && cfg_released)
      checked_edges++;
  end

  final begin
    if (!failed) begin
      if (!(core_released && cfg_released))
        $display("FOURSTATE FAIL the resets were not both applied and released");
      else if (checked_edges == 0)
        $display("FOURSTATE FAIL no clock edge was checked");
      else
        $display("FOURSTATE PASS %0d clock edges checked after both resets", checked_edges);
    end
  end

endmodule

// In the idle run's quiet window (bsc_tb.sram_quiet) no SRAM may be enabled. This watches the chip
// enable of each SRAM instance, in the RTL and in the netlists alike, since both hold the macros
// under their own module names. An X fails too.
module bsc_fourstate_sram_watch (
  input logic ce_in
);

  always @(posedge bsc_tb.clk)
    if (bsc_tb.sram_quiet && ce_in !== 1'b0) begin
      bsc_fourstate_tb.failed = 1'b1;
      $display("FOURSTATE FAIL SRAM %m enabled (ce_in=%b) in the idle window (%0.3f ns)", ce_in, $realtime);
      $error("four-state check failed");
      $finish;
    end

endmodule

bind fakeram_256x128 bsc_fourstate_sram_watch u_fourstate_sram_watch (.ce_in(ce_in));
bind fakeram7_256x32 bsc_fourstate_sram_watch u_fourstate_sram_watch (.ce_in(ce_in));
