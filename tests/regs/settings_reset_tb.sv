`timescale 1ns/100fs

// Settings across resets, seen at the ports of bsc. The interface document's register map says that
// after a core reset every register and every pending and active setting is 0, and the
// specification's Resets paragraph that a configuration reset alone leaves the core's settings as
// they are. Through the register port alone, the testbench reads every pending setting (MAP[0..7],
// LANE_STREAMS, LANE_SHIFT and LANE_BEAM of lanes 0 to 7) and STATUS in these steps:
//   1. after the power-up reset: all 0, with an unknown bit counted as wrong;
//   2. after writing every writable bit to 1: the written values, and 0 for lanes past LANES;
//   3. after a core reset alone, with no access in flight: all 0;
//   4. after writing a second pattern and a configuration reset alone: the second pattern;
//   5. after a second core reset alone: all 0.
// The active settings cannot be read. Of them, the map's valid bits show at the ports: an entry
// that stayed valid through a core reset, its RU ID and beam ID cleared, would match a descriptor
// with RU ID 0 and beam ID 0, which must be dropped as unmapped while every active entry is invalid.
// So step 6 takes each map entry e in turn:
//   6a. MAP[e] alone is written valid with a nonzero RU ID and beam ID and committed, which applies
//       at once since no traffic has run since the last reset; CNT_UNMAPPED is cleared by a write,
//       and STATUS reads 0;
//   6b. a section of entry e's IDs and one of RU ID 0 and beam ID 0: CNT_UNMAPPED reads 1, so the
//       entry is active and the count tells a found descriptor from an unmapped one;
//   6c. a core reset alone, with the streams idle;
//   6d. sections of RU ID 0 and beam ID 0, of entry e's old IDs, and of 0 and 0 again: CNT_UNMAPPED
//       reads 3.
// No output can show a missing reset of the other active fields (the map's RU IDs and beam IDs and
// each lane's streams, shift and beam ID): with every valid bit cleared no descriptor is found and
// no lane is fed, and the first commit's apply loads every active field from its pending copy.
// The active page is STATUS[2], read in steps 1 to 6.
// It ends with SETTINGS RESET PASS, or SETTINGS RESET FAIL and a failed assertion.
module settings_reset_tb;

  localparam real CLK_PERIOD_NS = 0.8;
  localparam real CFG_PERIOD_NS = 4.013;
  localparam int ACK_WAIT = 100;           // cfg_clk cycles
  localparam int SHOWN = 12;
  localparam int CORE_RESET_CYCLES = 8;    // clk cycles
  localparam int CFG_RESET_CYCLES = 4;     // cfg_clk cycles
  localparam int QUIET_CYCLES = 40;        // clk cycles between the last acknowledge and a reset
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam int SETTINGS = 32;            // 8 map entries, then 8 lanes of each lane register
  localparam logic [15:0] ADDR_COMMIT = 16'h0002;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0004;
  localparam int ENTRIES = 8;
  localparam int SAMPLES = 12;             // one PRB
  localparam int STREAM_WAIT = 200;        // clk cycles for a transfer
  localparam int SETTLE_CYCLES = 40;       // clk cycles from a section's last transfer to a read

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        ing_smp_valid = 1'b0;
  wire         ing_smp_ready;
  logic [31:0] ing_smp_data = '0;
  logic        ing_sec_valid = 1'b0;
  wire         ing_sec_ready;
  logic [63:0] ing_sec_data = '0;
  wire         egr_valid;
  wire  [63:0] egr_data;
  wire  [31:0] egr_tag;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  bsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .ing_smp_valid (ing_smp_valid),
    .ing_smp_ready (ing_smp_ready),
    .ing_smp_data  (ing_smp_data),
    .ing_sec_valid (ing_sec_valid),
    .ing_sec_ready (ing_sec_ready),
    .ing_sec_data  (ing_sec_data),
    .egr_valid     (egr_valid),
    .egr_ready     (1'b1),
    .egr_data      (egr_data),
    .egr_tag       (egr_tag),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // cfg_clk starts off the clk grid and its 13 ps over 4.0 ns walk its phase through clk.
  initial begin
    fork
      forever begin
        #(CLK_PERIOD_NS / 2.0) clk = 1'b1;
        #(CLK_PERIOD_NS / 2.0) clk = 1'b0;
      end
      begin
        #1.3705;
        forever begin
          cfg_clk = 1'b1;
          #2.0;
          cfg_clk = 1'b0;
          #(CFG_PERIOD_NS - 2.0);
        end
      end
    join_none
  end

  // SETTINGS
  // Setting i: MAP[i] for i < 8, else LANE_STREAMS, LANE_SHIFT and LANE_BEAM of lane i % 8.
  function automatic logic [15:0] setting_addr(input int i);
    case (i / 8)
      0: return 16'h0010 + 16'(i % 8);
      1: return 16'h0020 + 16'(i % 8);
      2: return 16'h0028 + 16'(i % 8);
      default: return 16'h0030 + 16'(i % 8);
    endcase
  endfunction

  function automatic string setting_name(input int i);
    case (i / 8)
      0: return $sformatf("MAP[%0d]", i % 8);
      1: return $sformatf("LANE_STREAMS[%0d]", i % 8);
      2: return $sformatf("LANE_SHIFT[%0d]", i % 8);
      default: return $sformatf("LANE_BEAM[%0d]", i % 8);
    endcase
  endfunction

  // The bits that hold a value: none for a lane past LANES, which reads 0 and ignores writes
  function automatic logic [31:0] setting_mask(input int i, input int lanes);
    if (i >= 8 && (i % 8) >= lanes)
      return 32'h0;
    case (i / 8)
      0: return 32'h807f_ffff;
      1: return 32'h0000_00ff;
      2: return 32'h0000_001f;
      default: return 32'h0000_7fff;
    endcase
  endfunction

  // The second pattern: alternate bits, shifted per setting so that neighbours differ
  function automatic logic [31:0] second_pattern(input int i);
    logic [31:0] pattern;
    pattern = (i % 2) ? 32'haaaa_aaaa : 32'h5555_5555;
    return pattern ^ 32'(i * 32'h0001_0203);
  endfunction

  // MASTER
  int lost = 0;
  int wrong = 0;
  int reads = 0;

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_WAIT);
    if (reg_ack !== 1'b1) begin
      lost++;
      $display("%s of %h not acknowledged in %0d cfg_clk cycles", write ? "write" : "read", addr, ACK_WAIT);
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_WAIT);
    if (reg_ack !== 1'b0) begin
      lost++;
      $display("acknowledge of %h still high %0d cfg_clk cycles after the request fell", addr, ACK_WAIT);
    end
  endtask

  task automatic expect_value(input string step, input logic [15:0] addr, input string name,
                              input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, addr, 32'h0, value);
    reads++;
    if (value !== expected) begin
      wrong++;
      if (wrong <= SHOWN)
        $display("%s: %s (%h) read %h, expected %h", step, name, addr, value, expected);
    end
  endtask

  // patterns: 0 reads 0, 1 reads every writable bit set, 2 reads the second pattern
  task automatic check_settings(input string step, input int pattern, input int lanes);
    logic [31:0] expected;
    int wrong_before;
    wrong_before = wrong;
    for (int i = 0; i < SETTINGS; i++) begin
      case (pattern)
        0: expected = 32'h0;
        1: expected = setting_mask(i, lanes);
        default: expected = second_pattern(i) & setting_mask(i, lanes);
      endcase
      expect_value(step, setting_addr(i), setting_name(i), expected);
    end
    expect_value(step, ADDR_STATUS, "STATUS", 32'h0);
    $display("%s: %0d of %0d settings and STATUS as expected", step, SETTINGS + 1 - (wrong - wrong_before),
             SETTINGS + 1);
  endtask

  task automatic write_settings(input int pattern);
    logic [31:0] value;
    for (int i = 0; i < SETTINGS; i++)
      access(1'b1, setting_addr(i), (pattern == 1) ? 32'hffff_ffff : second_pattern(i), value);
  endtask

  task automatic core_reset();
    repeat (QUIET_CYCLES)
      @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    repeat (8)
      @(posedge clk);
  endtask

  task automatic cfg_reset();
    repeat (2)
      @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES)
      @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
  endtask

  // ACTIVE MAP
  function automatic logic [7:0] entry_ru(input int e);
    return 8'h21 + 8'(e);
  endfunction

  function automatic logic [14:0] entry_beam(input int e);
    return 15'h0300 + 15'(e * 15'h0111);
  endfunction

  // One section of one PRB (symbol 0, start PRB 0, slot 0, toggle 0) and its 12 samples, the two
  // streams side by side
  task automatic send_section(input logic [7:0] ru, input logic [14:0] beam);
    logic [63:0] descriptor;
    descriptor = '0;
    descriptor[7:0] = ru;
    descriptor[22:8] = beam;
    descriptor[52:44] = 9'd1;
    fork
      begin
        int waited;
        @(posedge clk);
        ing_sec_valid <= 1'b1;
        ing_sec_data <= descriptor;
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (ing_sec_ready !== 1'b1 && waited < STREAM_WAIT);
        if (ing_sec_ready !== 1'b1) begin
          lost++;
          $display("descriptor %h not taken in %0d clk cycles", descriptor, STREAM_WAIT);
        end
        ing_sec_valid <= 1'b0;
      end
      begin
        int waited;
        @(posedge clk);
        for (int k = 0; k < SAMPLES; k++) begin
          ing_smp_valid <= 1'b1;
          ing_smp_data <= {16'(k + 1), 16'(k + 1)};
          waited = 0;
          do begin
            @(posedge clk);
            waited++;
          end while (ing_smp_ready !== 1'b1 && waited < STREAM_WAIT);
          if (ing_smp_ready !== 1'b1) begin
            lost++;
            $display("sample %0d of descriptor %h not taken in %0d clk cycles", k, descriptor, STREAM_WAIT);
          end
        end
        ing_smp_valid <= 1'b0;
      end
    join
    repeat (SETTLE_CYCLES)
      @(posedge clk);
  endtask

  task automatic check_active_map(input int e);
    logic [31:0] value;
    string step;
    int wrong_before;
    wrong_before = wrong;
    step = $sformatf("MAP[%0d] committed", e);
    access(1'b1, 16'h0010 + 16'(e), {1'b1, 8'h0, entry_beam(e), entry_ru(e)}, value);
    access(1'b1, ADDR_COMMIT, 32'h0, value);
    access(1'b1, ADDR_UNMAPPED, 32'h0, value);
    expect_value(step, ADDR_STATUS, "STATUS", 32'h0);
    send_section(entry_ru(e), entry_beam(e));
    send_section(8'h0, 15'h0);
    expect_value(step, ADDR_UNMAPPED, "CNT_UNMAPPED", 32'd1);
    core_reset();
    step = $sformatf("MAP[%0d] committed, core reset", e);
    send_section(8'h0, 15'h0);
    send_section(entry_ru(e), entry_beam(e));
    send_section(8'h0, 15'h0);
    expect_value(step, ADDR_UNMAPPED, "CNT_UNMAPPED", 32'd3);
    $display("active map entry %0d: %0d of 3 reads as expected", e, 3 - (wrong - wrong_before));
  endtask

  // SEQUENCE
  int lanes;
  logic [31:0] id;

  initial begin
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8)
      @(posedge cfg_clk);
    #1.0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);

    access(1'b0, ADDR_ID, 32'h0, id);
    if (id[31:16] !== 16'hb5c0 || id[7:0] === 8'd0 || id[7:0] > 8'd8 || $isunknown(id)) begin
      $display("ID read %h, not 0xB5C0 with 1 to 8 lanes", id);
      $display("SETTINGS RESET FAIL");
      $fatal(1, "no ID");
    end
    lanes = int'(id[7:0]);
    $display("ID %h: %0d lanes", id, lanes);

    check_settings("power-up reset", 0, lanes);
    write_settings(1);
    check_settings("all bits written", 1, lanes);
    core_reset();
    check_settings("core reset", 0, lanes);
    write_settings(2);
    check_settings("second pattern written", 2, lanes);
    cfg_reset();
    check_settings("configuration reset", 2, lanes);
    core_reset();
    check_settings("second core reset", 0, lanes);
    for (int e = 0; e < ENTRIES; e++)
      check_active_map(e);

    $display("FIGURE settings_reset_reads %0d", reads);
    $display("FIGURE settings_reset_wrong %0d", wrong);
    $display("FIGURE settings_reset_lost %0d", lost);
    if (wrong > 0 || lost > 0) begin
      $display("SETTINGS RESET FAIL");
      $fatal(1, "settings across resets");
    end
    $display("SETTINGS RESET PASS");
    $finish;
  end

endmodule
