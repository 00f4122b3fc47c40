// Register block: configuration port handshake, settings, status and counters.
module bsc_regs #(
  parameter int LANES = 4
) (
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  output logic [7:0]             act_map_valid,
  output logic [7:0][7:0]        act_map_ru,
  output logic [7:0][14:0]       act_map_beam,
  output logic [7:0]             pend_map_valid,
  output logic [7:0][7:0]        pend_map_ru,
  output logic [7:0][14:0]       pend_map_beam,
  output logic [LANES-1:0][7:0]  act_lane_streams,
  output logic [LANES-1:0][4:0]  act_lane_shift,
  output logic [LANES-1:0][14:0] act_lane_beam,
  output logic                   act_page,
  output logic                   commit_armed,

  input  logic                   commit_apply,
  input  logic                   map_found,
  input  logic                   unmapped_event,
  input  logic                   malformed_event,
  input  logic                   late_event,
  input  logic [7:0]             overrun_add,

  output logic                   wreq_valid,
  output logic [2:0]             wreq_lane,
  output logic                   wreq_write,
  output logic [7:0]             wreq_addr,
  output logic [23:0]            wreq_data,
  input  logic                   wreq_grant,
  input  logic [23:0]            wram_rdata
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_COMMIT = 16'h0002;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0004;
  localparam logic [15:0] ADDR_MALFORMED = 16'h0005;
  localparam logic [15:0] ADDR_LATE = 16'h0006;
  localparam logic [15:0] ADDR_OVERRUN = 16'h0007;

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_GRANT = 2'd1;
  localparam logic [1:0] ACCESS_DATA = 2'd2;
  localparam logic [1:0] ACCESS_ACK = 2'd3;

  // CFG_CLK SIDE
  logic        req_level;
  logic        ack_q;
  logic        ack_sync;
  logic        ack_level;
  logic [31:0] rdata_q;
  logic        hold_write;
  logic [15:0] hold_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] hold_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] core_rdata;
  logic        accept;
  logic        complete;

  bsc_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // A new request waits for the previous acknowledge to fall, also after a reset
  assign accept = reg_req & ~req_level & ~ack_sync & ~ack_q;
  assign complete = req_level & ack_sync;

  logic cfg_ctrl_clk;
  logic cfg_hold_clk;
  logic cfg_rdata_clk;

  bsc_clock_gate u_cfg_ctrl_gate (
    .clk         (cfg_clk),
    .enable      (reg_req | req_level | ack_q | ~cfg_rst_n),
    .test_enable (test_enable),
    .gated_clk   (cfg_ctrl_clk)
  );

  bsc_clock_gate u_cfg_hold_gate (
    .clk         (cfg_clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (cfg_hold_clk)
  );

  bsc_clock_gate u_cfg_rdata_gate (
    .clk         (cfg_clk),
    .enable      (complete | ~cfg_rst_n),
    .test_enable (test_enable),
    .gated_clk   (cfg_rdata_clk)
  );

  always_ff @(posedge cfg_ctrl_clk) begin
    if (!cfg_rst_n) begin
      req_level <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (accept) begin
        req_level <= 1'b1;
      end else if (complete) begin
        req_level <= 1'b0;
      end
      ack_q <= complete;
    end
  end

  always_ff @(posedge cfg_hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  always_ff @(posedge cfg_rdata_clk) begin
    if (!cfg_rst_n) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= core_rdata;
    end
  end

  assign reg_ack = ack_q & cfg_rst_n;
  assign reg_rdata = rdata_q;

  // CLK SIDE HANDSHAKE
  logic       req_sync;
  logic [1:0] access_state;
  logic       access_start;
  logic       access_page;

  bsc_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  assign access_start = (access_state == ACCESS_IDLE) & req_sync & ~ack_level;

  // ADDRESS DECODE
  logic       is_weight;
  logic [2:0] weight_lane;
  logic       is_map;
  logic [2:0] map_index;
  logic       is_lane_reg;
  logic [2:0] lane_index;
  logic       lane_exists;
  logic       is_streams;
  logic       is_shift;
  logic       is_beam;
  logic       is_pending;
  logic       do_write;
  logic       reject;
  logic       pending_write;

  assign weight_lane = hold_addr[10:8];
  assign is_weight = (hold_addr[15:12] == 4'h1) & (hold_addr[11:8] < 4'(LANES)) & ~hold_addr[7];
  assign is_map = hold_addr[15:3] == 13'h0002;
  assign map_index = hold_addr[2:0];
  assign lane_index = hold_addr[2:0];
  assign lane_exists = lane_index < 3'(LANES);
  assign is_streams = (hold_addr[15:3] == 13'h0004) & lane_exists;
  assign is_shift = (hold_addr[15:3] == 13'h0005) & lane_exists;
  assign is_beam = (hold_addr[15:3] == 13'h0006) & lane_exists;
  assign is_lane_reg = is_streams | is_shift | is_beam;
  assign is_pending = is_map | is_lane_reg | is_weight | (hold_addr == ADDR_COMMIT);

  // Writes to pending settings, the loading page and COMMIT are refused while a commit is armed
  assign do_write = access_start & hold_write;
  assign reject = do_write & is_pending & commit_armed;
  assign pending_write = do_write & ~commit_armed & (is_map | is_lane_reg);

  // CONFIGURATION STATE
  logic [7:0]             pend_lane_streams [LANES];
  logic [4:0]             pend_lane_shift [LANES];
  logic [14:0]            pend_lane_beam [LANES];
  logic                   swap_request;
  logic                   traffic_started;
  logic                   write_rejected;
  logic                   commit_write;
  logic                   apply_now;
  logic                   apply;
  logic                   swap_now;

  assign commit_write = do_write & (hold_addr == ADDR_COMMIT) & ~commit_armed;
  assign apply_now = commit_write & ~traffic_started;
  assign apply = apply_now | commit_apply;
  assign swap_now = apply_now ? hold_wdata[0] : swap_request;

  logic pending_clk;
  logic active_clk;
  logic status_clk;

  bsc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  bsc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  bsc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (req_sync | ack_level | (access_state != ACCESS_IDLE) | commit_apply | map_found | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pend_map_valid <= '0;
      pend_map_ru <= '0;
      pend_map_beam <= '0;
      for (int k = 0; k < LANES; k++) begin
        pend_lane_streams[k] <= 8'd0;
        pend_lane_shift[k] <= 5'd0;
        pend_lane_beam[k] <= 15'd0;
      end
    end else begin
      if (is_map) begin
        pend_map_valid[map_index] <= hold_wdata[31];
        pend_map_ru[map_index] <= hold_wdata[7:0];
        pend_map_beam[map_index] <= hold_wdata[22:8];
      end
      for (int k = 0; k < LANES; k++) begin
        if (lane_index == 3'(k)) begin
          if (is_streams) begin
            pend_lane_streams[k] <= hold_wdata[7:0];
          end
          if (is_shift) begin
            pend_lane_shift[k] <= hold_wdata[4:0];
          end
          if (is_beam) begin
            pend_lane_beam[k] <= hold_wdata[14:0];
          end
        end
      end
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      act_map_valid <= '0;
      act_map_ru <= '0;
      act_map_beam <= '0;
      act_lane_streams <= '0;
      act_lane_shift <= '0;
      act_lane_beam <= '0;
      act_page <= 1'b0;
    end else begin
      act_map_valid <= pend_map_valid;
      act_map_ru <= pend_map_ru;
      act_map_beam <= pend_map_beam;
      for (int k = 0; k < LANES; k++) begin
        act_lane_streams[k] <= pend_lane_streams[k];
        act_lane_shift[k] <= pend_lane_shift[k];
        act_lane_beam[k] <= pend_lane_beam[k];
      end
      act_page <= act_page ^ swap_now;
    end
  end

  // ACCESS SEQUENCE AND STATUS
  logic read_load;
  logic weight_access;

  assign weight_access = access_start & is_weight & ~reject;
  assign wreq_valid = access_state == ACCESS_GRANT;

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      ack_level <= 1'b0;
      commit_armed <= 1'b0;
      swap_request <= 1'b0;
      traffic_started <= 1'b0;
      write_rejected <= 1'b0;
      access_page <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (weight_access) begin
            access_state <= ACCESS_GRANT;
            access_page <= ~act_page;
          end else if (access_start) begin
            access_state <= ACCESS_ACK;
            ack_level <= 1'b1;
          end
        end
        ACCESS_GRANT: begin
          if (wreq_grant) begin
            if (hold_write) begin
              access_state <= ACCESS_ACK;
              ack_level <= 1'b1;
            end else begin
              access_state <= ACCESS_DATA;
            end
          end
        end
        ACCESS_DATA: begin
          access_state <= ACCESS_ACK;
          ack_level <= 1'b1;
        end
        default: begin
          if (~req_sync) begin
            access_state <= ACCESS_IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase

      if (map_found) begin
        traffic_started <= 1'b1;
      end

      if (commit_write & traffic_started) begin
        commit_armed <= 1'b1;
        swap_request <= hold_wdata[0];
      end else if (commit_apply) begin
        commit_armed <= 1'b0;
      end

      if (reject) begin
        write_rejected <= 1'b1;
      end else if (do_write & (hold_addr == ADDR_STATUS) & hold_wdata[1]) begin
        write_rejected <= 1'b0;
      end
    end
  end

  assign wreq_lane = weight_lane;
  assign wreq_write = hold_write;
  assign wreq_addr = {access_page, hold_addr[6:0]};
  assign wreq_data = hold_wdata[23:0];

  // COUNTERS
  logic [15:0] count_unmapped;
  logic [15:0] count_malformed;
  logic [15:0] count_late;
  logic [15:0] count_overrun;
  logic        clear_unmapped;
  logic        clear_malformed;
  logic        clear_late;
  logic        clear_overrun;
  logic [16:0] overrun_sum;
  logic        counter_clk;

  assign clear_unmapped = do_write & (hold_addr == ADDR_UNMAPPED);
  assign clear_malformed = do_write & (hold_addr == ADDR_MALFORMED);
  assign clear_late = do_write & (hold_addr == ADDR_LATE);
  assign clear_overrun = do_write & (hold_addr == ADDR_OVERRUN);
  assign overrun_sum = {1'b0, count_overrun} + {9'd0, overrun_add};

  bsc_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (unmapped_event | malformed_event | late_event | (overrun_add != 8'd0) | do_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count_unmapped <= 16'd0;
      count_malformed <= 16'd0;
      count_late <= 16'd0;
      count_overrun <= 16'd0;
    end else begin
      if (clear_unmapped) begin
        count_unmapped <= 16'd0;
      end else if (unmapped_event & (count_unmapped != 16'hffff)) begin
        count_unmapped <= count_unmapped + 16'd1;
      end
      if (clear_malformed) begin
        count_malformed <= 16'd0;
      end else if (malformed_event & (count_malformed != 16'hffff)) begin
        count_malformed <= count_malformed + 16'd1;
      end
      if (clear_late) begin
        count_late <= 16'd0;
      end else if (late_event & (count_late != 16'hffff)) begin
        count_late <= count_late + 16'd1;
      end
      if (clear_overrun) begin
        count_overrun <= 16'd0;
      end else if (overrun_sum[16]) begin
        count_overrun <= 16'hffff;
      end else begin
        count_overrun <= overrun_sum[15:0];
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    read_value = 32'd0;
    if (hold_addr == ADDR_ID) begin
      read_value = {16'hb5c0, 8'd0, 8'(LANES)};
    end else if (hold_addr == ADDR_STATUS) begin
      read_value = {29'd0, act_page, write_rejected, commit_armed};
    end else if (hold_addr == ADDR_UNMAPPED) begin
      read_value = {16'd0, count_unmapped};
    end else if (hold_addr == ADDR_MALFORMED) begin
      read_value = {16'd0, count_malformed};
    end else if (hold_addr == ADDR_LATE) begin
      read_value = {16'd0, count_late};
    end else if (hold_addr == ADDR_OVERRUN) begin
      read_value = {16'd0, count_overrun};
    end else if (is_map) begin
      read_value = {pend_map_valid[map_index], 8'd0, pend_map_beam[map_index], pend_map_ru[map_index]};
    end
    for (int k = 0; k < LANES; k++) begin
      if (lane_index == 3'(k)) begin
        if (is_streams) begin
          read_value = {24'd0, pend_lane_streams[k]};
        end else if (is_shift) begin
          read_value = {27'd0, pend_lane_shift[k]};
        end else if (is_beam) begin
          read_value = {17'd0, pend_lane_beam[k]};
        end
      end
    end
  end

  assign read_load = (access_start & ~hold_write & ~is_weight) | (access_state == ACCESS_DATA);

  bsc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= (access_state == ACCESS_DATA) ? {8'd0, wram_rdata} : read_value;
  end

endmodule
