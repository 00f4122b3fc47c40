// Partial-sum bank of one lane, a 256x128 macro with its clock gated by access.
module bsc_psum_ram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_ce;
  logic macro_clk;

  // The macro stays idle during scan shift
  assign macro_ce = ce & ~test_enable;

  bsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

endmodule
