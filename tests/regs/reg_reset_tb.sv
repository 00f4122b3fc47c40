`timescale 1ns/100fs

module reg_reset_tb;

  localparam real CLK_PERIOD_NS = 0.8;
  localparam real CFG_PERIOD_NS = 4.013;
  localparam real FIRST_DELAY_NS = 4.0;
  localparam real DELAY_STEP_NS = 0.023;
  localparam real CLOSE_NS = 0.9;          // a change this close to the capture can go metastable
  localparam int READS = 392;
  localparam int ACK_WAIT = 100;           // cfg_clk cycles
  localparam int SHOWN = 10;
  localparam logic [15:0] ADDR_MAP0 = 16'h0010;
  localparam logic [31:0] MAP_WORD = 32'h8012_3456;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  wire         ing_smp_ready;
  wire         ing_sec_ready;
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
    .ing_smp_valid (1'b0),
    .ing_smp_ready (ing_smp_ready),
    .ing_smp_data  (32'h0),
    .ing_sec_valid (1'b0),
    .ing_sec_ready (ing_sec_ready),
    .ing_sec_data  (64'h0),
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

  // REGISTER BLOCK PROBES
  wire        ack_level = dut.u_regs.ack_level;
  wire        req_level = dut.u_regs.req_level;
  wire [31:0] core_rdata = dut.u_regs.core_rdata;
  wire [31:0] rdata_q = dut.u_regs.rdata_q;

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

  // READ DATA WINDOW
  // From the clk edge where ack_level rises to the cfg_clk edge where req_level falls, at which
  // rdata_q takes core_rdata, core_rdata must hold.
  logic window = 1'b0;
  real  ack_rise_ns = 0.0;
  real  change_ns = 0.0;
  int   window_changes = 0;
  int   close_changes = 0;
  logic changed = 1'b0;

  always @(posedge ack_level) begin
    ack_rise_ns = $realtime;
    window = 1'b1;
    changed = 1'b0;
  end

  always @(core_rdata) begin
    if (window && $realtime > ack_rise_ns) begin
      changed = 1'b1;
      change_ns = $realtime;
    end
  end

  always @(negedge req_level) begin
    if (window && changed) begin
      window_changes++;
      if ($realtime - change_ns < CLOSE_NS)
        close_changes++;
      if (window_changes <= SHOWN)
        $display("core_rdata changed %0.3f ns after ack_level rose and %0.3f ns before the capture",
                 change_ns - ack_rise_ns, $realtime - change_ns);
    end
    window = 1'b0;
  end

  // ACKNOWLEDGE HOLD
  // Two clk edges take the fall of req_level through the synchronizer and the third can act on
  // it, so ack_level must not fall before then.
  int low_edges = 0;
  int early_falls = 0;

  always @(posedge clk)
    low_edges = req_level ? 0 : low_edges + 1;

  always @(negedge ack_level) begin
    if (low_edges < 3) begin
      early_falls++;
      if (early_falls <= SHOWN)
        $display("ack_level fell at %0.3f ns, %0d clk edges after the core could see req_level low",
                 $realtime, low_edges);
    end
  end

  // MASTER
  int lost = 0;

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
    if (reg_ack !== 1'b1)
      lost++;
    rdata = reg_rdata;
    reg_req <= 1'b0;
  endtask

  // RESET SWEEP
  int   wrong_values = 0;
  int   kept = 0;
  real  delay;
  logic [31:0] value;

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

    for (int read = 0; read < READS; read++) begin
      delay = FIRST_DELAY_NS + real'(read) * DELAY_STEP_NS;
      access(1'b1, ADDR_MAP0, MAP_WORD, value);
      fork
        access(1'b0, ADDR_MAP0, 32'h0, value);
        begin
          @(posedge ack_level);
          #(delay);
          rst_n = 1'b0;
          repeat (4)
            @(posedge clk);
          #(CLK_PERIOD_NS / 2.0);
          rst_n = 1'b1;
        end
      join
      if (value === MAP_WORD) begin
        kept++;
      end else if (value !== 32'h0) begin
        wrong_values++;
        if (wrong_values <= SHOWN)
          $display("read with the reset %0.3f ns after ack_level rose returned %h", delay, value);
      end
    end

    $display("%0d reads, %0d returned %h and %0d returned 0, %0d other values, %0d not acknowledged",
             READS, kept, MAP_WORD, READS - kept - wrong_values, wrong_values, lost);
    $display("core_rdata changed in the read data window of %0d reads, %0d of them within %0.1f ns of the capture",
             window_changes, close_changes, CLOSE_NS);
    $display("ack_level fell early %0d times", early_falls);
    if (window_changes > 0 || early_falls > 0 || wrong_values > 0 || lost > 0) begin
      $display("REG RESET FAIL");
      $fatal(1, "register access at a core reset");
    end
    $display("REG RESET PASS");
    $finish;
  end

endmodule
