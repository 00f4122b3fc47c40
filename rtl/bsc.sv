// Beamspace combiner top level.
module bsc #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        ing_smp_valid,
  output logic        ing_smp_ready,
  input  logic [31:0] ing_smp_data,
  input  logic        ing_sec_valid,
  output logic        ing_sec_ready,
  input  logic [63:0] ing_sec_data,

  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_data,
  output logic [31:0] egr_tag,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // RESETS AND TEST CONTROL
  logic core_rst_n;
  logic cfg_sync_rst_n;
  logic test_enable;

  bsc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  bsc_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_sync_rst_n)
  );

  assign test_enable = scan_mode & scan_en;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // I0 INGRESS
  logic        smp_valid;
  logic        smp_ready;
  logic [31:0] smp_data;
  logic        sec_valid;
  logic        sec_ready;
  logic [53:0] sec_data;

  bsc_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .ing_smp_valid (ing_smp_valid),
    .ing_smp_ready (ing_smp_ready),
    .ing_smp_data  (ing_smp_data),
    .ing_sec_valid (ing_sec_valid),
    .ing_sec_ready (ing_sec_ready),
    .ing_sec_data  (ing_sec_data),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .sec_valid     (sec_valid),
    .sec_ready     (sec_ready),
    .sec_data      (sec_data)
  );

  // REGISTER BLOCK
  logic [7:0]             act_map_valid;
  logic [7:0][7:0]        act_map_ru;
  logic [7:0][14:0]       act_map_beam;
  logic [7:0]             pend_map_valid;
  logic [7:0][7:0]        pend_map_ru;
  logic [7:0][14:0]       pend_map_beam;
  logic [LANES-1:0][7:0]  act_lane_streams;
  logic [LANES-1:0][4:0]  act_lane_shift;
  logic [LANES-1:0][14:0] act_lane_beam;
  logic                   act_page;
  logic                   commit_armed;
  logic                   commit_apply;
  logic                   map_found;
  logic                   unmapped_event;
  logic                   malformed_event;
  logic                   late_event;
  logic [7:0]             overrun_add;
  logic                   wreq_valid;
  logic [2:0]             wreq_lane;
  logic                   wreq_write;
  logic [7:0]             wreq_addr;
  logic [23:0]            wreq_data;
  logic                   wreq_grant;
  logic [23:0]            wreq_rdata;

  bsc_regs #(
    .LANES (LANES)
  ) u_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_sync_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .act_map_valid    (act_map_valid),
    .act_map_ru       (act_map_ru),
    .act_map_beam     (act_map_beam),
    .pend_map_valid   (pend_map_valid),
    .pend_map_ru      (pend_map_ru),
    .pend_map_beam    (pend_map_beam),
    .act_lane_streams (act_lane_streams),
    .act_lane_shift   (act_lane_shift),
    .act_lane_beam    (act_lane_beam),
    .act_page         (act_page),
    .commit_armed     (commit_armed),
    .commit_apply     (commit_apply),
    .map_found        (map_found),
    .unmapped_event   (unmapped_event),
    .malformed_event  (malformed_event),
    .late_event       (late_event),
    .overrun_add      (overrun_add),
    .wreq_valid       (wreq_valid),
    .wreq_lane        (wreq_lane),
    .wreq_write       (wreq_write),
    .wreq_addr        (wreq_addr),
    .wreq_data        (wreq_data),
    .wreq_grant       (wreq_grant),
    .wram_rdata       (wreq_rdata)
  );

  // I1 SECTION DECODE
  logic       dec_valid;
  logic       dec_ready;
  logic [1:0] dec_kind;
  logic [2:0] dec_stream;
  logic [3:0] dec_symbol;
  logic [8:0] dec_start;
  logic [8:0] dec_count;
  logic       boundary_done;

  bsc_section_decode u_decode (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .sec_valid       (sec_valid),
    .sec_ready       (sec_ready),
    .sec_data        (sec_data),
    .act_map_valid   (act_map_valid),
    .act_map_ru      (act_map_ru),
    .act_map_beam    (act_map_beam),
    .pend_map_valid  (pend_map_valid),
    .pend_map_ru     (pend_map_ru),
    .pend_map_beam   (pend_map_beam),
    .commit_armed    (commit_armed),
    .boundary_done   (boundary_done),
    .out_valid       (dec_valid),
    .out_ready       (dec_ready),
    .out_kind        (dec_kind),
    .out_stream      (dec_stream),
    .out_symbol      (dec_symbol),
    .out_start       (dec_start),
    .out_count       (dec_count),
    .map_found       (map_found),
    .unmapped_event  (unmapped_event),
    .malformed_event (malformed_event)
  );

  // I2 SEQUENCER
  logic        seq_valid;
  logic        seq_ready;
  logic [1:0]  seq_kind;
  logic [2:0]  seq_stream;
  logic [3:0]  seq_symbol;
  logic [2:0]  seq_hi;
  logic [5:0]  seq_lo;
  logic [7:0]  seq_addr;
  logic        seq_odd;
  logic        seq_sec_first;
  logic        seq_prb_first;
  logic        seq_prb_last;
  logic        seq_switch;
  logic [31:0] seq_data;
  logic        weight_used;
  logic        fetch_valid;
  logic [7:0]  fetch_addr;

  bsc_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .sec_valid     (dec_valid),
    .sec_ready     (dec_ready),
    .sec_kind      (dec_kind),
    .sec_stream    (dec_stream),
    .sec_symbol    (dec_symbol),
    .sec_start     (dec_start),
    .sec_count     (dec_count),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .out_valid     (seq_valid),
    .out_ready     (seq_ready),
    .out_kind      (seq_kind),
    .out_stream    (seq_stream),
    .out_symbol    (seq_symbol),
    .out_hi        (seq_hi),
    .out_lo        (seq_lo),
    .out_addr      (seq_addr),
    .out_odd       (seq_odd),
    .out_sec_first (seq_sec_first),
    .out_prb_first (seq_prb_first),
    .out_prb_last  (seq_prb_last),
    .out_switch    (seq_switch),
    .out_data      (seq_data),
    .act_page      (act_page),
    .weight_used   (weight_used),
    .fetch_valid   (fetch_valid),
    .fetch_addr    (fetch_addr)
  );

  // I3 WINDOW
  logic                   bcast_valid;
  logic [31:0]            bcast_data;
  logic                   bcast_odd;
  logic [7:0]             bcast_addr;
  logic                   bcast_switch;
  logic [LANES-1:0]       bcast_take;
  logic [LANES-1:0]       bcast_first;
  logic [LANES-1:0]       drain_avail;
  logic [LANES-1:0][5:0]  drain_slot;
  logic [LANES-1:0][3:0]  drain_symbol;
  logic [LANES-1:0][2:0]  drain_hi;
  logic [LANES-1:0]       drain_take;
  logic [LANES-1:0]       drain_done;
  logic [LANES-1:0]       drain_idle;
  logic [LANES-1:0]       drain_empty;
  logic [LANES-1:0]       steal_want;
  logic [LANES-1:0]       lane_work;
  logic                   egress_empty;
  logic                   egress_idle;

  assign egress_empty = egress_idle & (&drain_empty);

  bsc_window #(
    .LANES (LANES)
  ) u_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .in_valid         (seq_valid),
    .in_ready         (seq_ready),
    .in_kind          (seq_kind),
    .in_stream        (seq_stream),
    .in_symbol        (seq_symbol),
    .in_hi            (seq_hi),
    .in_lo            (seq_lo),
    .in_addr          (seq_addr),
    .in_odd           (seq_odd),
    .in_sec_first     (seq_sec_first),
    .in_prb_first     (seq_prb_first),
    .in_prb_last      (seq_prb_last),
    .in_switch        (seq_switch),
    .in_data          (seq_data),
    .act_map_valid    (act_map_valid),
    .act_lane_streams (act_lane_streams),
    .commit_armed     (commit_armed),
    .out_valid        (bcast_valid),
    .out_data         (bcast_data),
    .out_odd          (bcast_odd),
    .out_addr         (bcast_addr),
    .out_switch       (bcast_switch),
    .out_take         (bcast_take),
    .out_first        (bcast_first),
    .weight_used      (weight_used),
    .drain_avail      (drain_avail),
    .drain_slot       (drain_slot),
    .drain_symbol     (drain_symbol),
    .drain_hi         (drain_hi),
    .drain_take       (drain_take),
    .drain_done       (drain_done),
    .drain_idle       (drain_idle),
    .steal_want       (steal_want),
    .egress_empty     (egress_empty),
    .lane_work        (lane_work),
    .commit_apply     (commit_apply),
    .boundary_done    (boundary_done),
    .late_event       (late_event),
    .overrun_add      (overrun_add)
  );

  // WEIGHT BANK PORT
  // Prefetch reads all lanes at once, and register accesses take the cycles it leaves free
  logic             weight_capture;
  logic             wreq_read_q;
  logic [2:0]       wreq_lane_q;
  logic [LANES-1:0] wram_ce;
  logic [LANES-1:0] wram_we;
  logic [7:0]       wram_addr;
  logic [31:0]      wram_rdata [LANES];
  logic             port_clk;

  assign wreq_grant = wreq_valid & ~fetch_valid;
  assign wram_addr = fetch_valid ? fetch_addr : wreq_addr;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      wram_ce[k] = fetch_valid | (wreq_grant & (wreq_lane == 3'(k)));
      wram_we[k] = wreq_grant & wreq_write & (wreq_lane == 3'(k));
    end
  end

  bsc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (fetch_valid | wreq_grant | weight_capture | wreq_read_q | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!core_rst_n) begin
      weight_capture <= 1'b0;
      wreq_read_q <= 1'b0;
    end else begin
      weight_capture <= fetch_valid;
      wreq_read_q <= wreq_grant & ~wreq_write;
    end
  end

  always_ff @(posedge port_clk) begin
    if (wreq_grant) begin
      wreq_lane_q <= wreq_lane;
    end
  end

  always_comb begin
    wreq_rdata = wram_rdata[0][23:0];
    for (int k = 0; k < LANES; k++) begin
      if (wreq_lane_q == 3'(k)) begin
        wreq_rdata = wram_rdata[k][23:0];
      end
    end
  end

  // LANES
  logic [LANES-1:0]       fifo_valid;
  logic [LANES-1:0][63:0] fifo_data;
  logic [LANES-1:0][30:0] fifo_tag;
  logic [LANES-1:0]       fifo_pop;

  genvar l;
  generate
    for (l = 0; l < LANES; l++) begin : g_lane
      bsc_lane u_lane (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (test_enable),
        .lane_enable    (|(act_map_valid & act_lane_streams[l])),
        .window_work    (lane_work[l]),
        .bcast_valid    (bcast_valid),
        .bcast_take     (bcast_take[l]),
        .bcast_first    (bcast_first[l]),
        .bcast_odd      (bcast_odd),
        .bcast_switch   (bcast_switch),
        .bcast_addr     (bcast_addr),
        .bcast_data     (bcast_data),
        .wram_ce        (wram_ce[l]),
        .wram_we        (wram_we[l]),
        .wram_addr      (wram_addr),
        .wram_wdata     ({8'd0, wreq_data}),
        .wram_rdata     (wram_rdata[l]),
        .weight_capture (weight_capture),
        .lane_shift     (act_lane_shift[l]),
        .lane_beam      (act_lane_beam[l]),
        .drain_avail    (drain_avail[l]),
        .drain_slot     (drain_slot[l]),
        .drain_symbol   (drain_symbol[l]),
        .drain_hi       (drain_hi[l]),
        .drain_take     (drain_take[l]),
        .drain_done     (drain_done[l]),
        .drain_idle     (drain_idle[l]),
        .drain_empty    (drain_empty[l]),
        .steal_want     (steal_want[l]),
        .fifo_valid     (fifo_valid[l]),
        .fifo_data      (fifo_data[l]),
        .fifo_tag       (fifo_tag[l]),
        .fifo_pop       (fifo_pop[l])
      );
    end
  endgenerate

  // E0 EGRESS
  bsc_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_tag    (fifo_tag),
    .fifo_pop    (fifo_pop),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .egr_data    (egr_data),
    .egr_tag     (egr_tag),
    .empty       (egress_idle)
  );

endmodule
