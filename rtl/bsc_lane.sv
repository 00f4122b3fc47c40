// One beam lane: input registers, complex multiply, accumulate, drain and its SRAMs.
module bsc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        lane_enable,
  input  logic        window_work,

  input  logic        bcast_valid,
  input  logic        bcast_take,
  input  logic        bcast_first,
  input  logic        bcast_odd,
  input  logic        bcast_switch,
  input  logic [7:0]  bcast_addr,
  input  logic [31:0] bcast_data,

  input  logic        wram_ce,
  input  logic        wram_we,
  input  logic [7:0]  wram_addr,
  input  logic [31:0] wram_wdata,
  output logic [31:0] wram_rdata,
  input  logic        weight_capture,

  input  logic [4:0]  lane_shift,
  input  logic [14:0] lane_beam,

  input  logic        drain_avail,
  input  logic [5:0]  drain_slot,
  input  logic [3:0]  drain_symbol,
  input  logic [2:0]  drain_hi,
  output logic        drain_take,
  output logic        drain_done,
  output logic        drain_idle,
  output logic        drain_empty,
  output logic        steal_want,

  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic [30:0] fifo_tag,
  input  logic        fifo_pop
);

  // LANE CLOCK
  logic lane_clk;
  logic pipe_busy;
  logic bc_valid;
  logic b0_valid;
  logic mid_valid;
  logic prod_valid;
  logic sum_pending;

  assign pipe_busy = bc_valid | b0_valid | mid_valid | prod_valid | sum_pending;

  bsc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable | window_work | drain_avail | ~drain_empty | pipe_busy | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // BROADCAST REGISTER
  logic        bc_take;
  logic        bc_switch;
  logic        bc_first;
  logic        bc_odd;
  logic [7:0]  bc_addr;
  logic [31:0] bc_data;
  logic        bc_ctrl_clk;
  logic        bc_data_clk;

  bsc_clock_gate u_bc_ctrl_gate (
    .clk         (lane_clk),
    .enable      (bcast_valid | bc_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (bc_ctrl_clk)
  );

  bsc_clock_gate u_bc_data_gate (
    .clk         (lane_clk),
    .enable      (bcast_valid & bcast_take),
    .test_enable (test_enable),
    .gated_clk   (bc_data_clk)
  );

  always_ff @(posedge bc_ctrl_clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_take <= 1'b0;
      bc_switch <= 1'b0;
    end else begin
      bc_valid <= bcast_valid & (bcast_take | bcast_switch);
      bc_take <= bcast_valid & bcast_take;
      bc_switch <= bcast_valid & bcast_switch;
    end
  end

  always_ff @(posedge bc_data_clk) begin
    bc_first <= bcast_first;
    bc_odd <= bcast_odd;
    bc_addr <= bcast_addr;
    bc_data <= bcast_data;
  end

  // B0 INPUT REGISTERS
  logic [31:0] b0_sample;
  logic [9:0]  b0_ctrl;
  logic [23:0] next_weight;
  logic        b0_ctrl_clk;
  logic        b0_data_clk;
  logic        next_weight_clk;

  bsc_clock_gate u_b0_ctrl_gate (
    .clk         (lane_clk),
    .enable      (bc_valid | b0_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (b0_ctrl_clk)
  );

  bsc_clock_gate u_b0_data_gate (
    .clk         (lane_clk),
    .enable      (bc_take),
    .test_enable (test_enable),
    .gated_clk   (b0_data_clk)
  );

  bsc_clock_gate u_next_weight_gate (
    .clk         (lane_clk),
    .enable      (weight_capture),
    .test_enable (test_enable),
    .gated_clk   (next_weight_clk)
  );

  always_ff @(posedge b0_ctrl_clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= bc_take;
    end
  end

  always_ff @(posedge b0_data_clk) begin
    b0_sample <= bc_data;
    b0_ctrl <= {bc_first, bc_odd, bc_addr};
  end

  always_ff @(posedge next_weight_clk) begin
    next_weight <= wram_rdata[23:0];
  end

  // M1 AND M2
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]  mid_ctrl;
  // verilator lint_on UNUSEDSIGNAL
  logic [28:0] prod_i;
  logic [28:0] prod_q;
  logic [9:0]  prod_ctrl;

  bsc_cmul u_cmul (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .weight_load (bc_switch),
    .next_weight (next_weight),
    .in_valid    (b0_valid),
    .in_sample   (b0_sample),
    .in_ctrl     (b0_ctrl),
    .mid_valid   (mid_valid),
    .mid_ctrl    (mid_ctrl),
    .out_valid   (prod_valid),
    .out_i       (prod_i),
    .out_q       (prod_q),
    .out_ctrl    (prod_ctrl)
  );

  // A1 AND A2
  logic         read_req;
  logic [7:0]   read_addr;
  logic         read_grant;
  logic         read_hazard;
  logic         psum_ce;
  logic         psum_we;
  logic [7:0]   psum_addr;
  logic [127:0] psum_wdata;
  logic [127:0] psum_rdata;
  logic [7:0]   sum_addr;

  bsc_accum u_accum (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .mid_valid   (mid_valid),
    .mid_ctrl    (mid_ctrl[8:0]),
    .prod_valid  (prod_valid),
    .prod_i      (prod_i),
    .prod_q      (prod_q),
    .prod_ctrl   (prod_ctrl),
    .drain_req   (read_req),
    .drain_addr  (read_addr),
    .drain_grant (read_grant),
    .ram_ce      (psum_ce),
    .ram_we      (psum_we),
    .ram_addr    (psum_addr),
    .ram_wdata   (psum_wdata),
    .ram_rdata   (psum_rdata),
    .sum_pending (sum_pending),
    .sum_addr    (sum_addr)
  );

  // A drain read waits for every write of its word still in the pipeline
  assign read_hazard = (bc_take & (bc_addr == read_addr))
                     | (b0_valid & (b0_ctrl[7:0] == read_addr))
                     | (mid_valid & (mid_ctrl[7:0] == read_addr))
                     | (prod_valid & (prod_ctrl[7:0] == read_addr))
                     | (sum_pending & (sum_addr == read_addr));

  // D0 TO D3
  bsc_drain u_drain (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .drain_avail  (drain_avail),
    .drain_slot   (drain_slot),
    .drain_symbol (drain_symbol),
    .drain_hi     (drain_hi),
    .drain_take   (drain_take),
    .drain_done   (drain_done),
    .lane_shift   (lane_shift),
    .lane_beam    (lane_beam),
    .read_req     (read_req),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .read_hazard  (read_hazard),
    .ram_rdata    (psum_rdata),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_tag     (fifo_tag),
    .fifo_pop     (fifo_pop),
    .idle         (drain_idle),
    .empty        (drain_empty),
    .steal_want   (steal_want)
  );

  // SRAMS
  bsc_psum_ram u_psum_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (psum_ce),
    .we          (psum_we),
    .addr        (psum_addr),
    .wdata       (psum_wdata),
    .rdata       (psum_rdata)
  );

  bsc_weight_ram u_weight_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (wram_ce),
    .we          (wram_we),
    .addr        (wram_addr),
    .wdata       (wram_wdata),
    .rdata       (wram_rdata)
  );

endmodule
