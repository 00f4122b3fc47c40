// Read-modify-write of the partial-sum word of a subcarrier pair.
module bsc_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         mid_valid,
  input  logic [8:0]   mid_ctrl,
  input  logic         prod_valid,
  input  logic [28:0]  prod_i,
  input  logic [28:0]  prod_q,
  input  logic [9:0]   prod_ctrl,

  input  logic         drain_req,
  input  logic [7:0]   drain_addr,
  output logic         drain_grant,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  output logic         sum_pending,
  output logic [7:0]   sum_addr
);

  // CONTROL FIELDS
  logic       mid_odd;
  logic [7:0] mid_addr;
  logic       prod_first;
  logic       prod_odd;
  logic [7:0] prod_addr;

  assign mid_odd = mid_ctrl[8];
  assign mid_addr = mid_ctrl[7:0];
  assign prod_first = prod_ctrl[9];
  assign prod_odd = prod_ctrl[8];
  assign prod_addr = prod_ctrl[7:0];

  // PORT SCHEDULE
  logic read_now;
  logic write_now;
  logic even_load;
  logic sum_load;

  // The odd sample reads its word one cycle ahead so the data meets its product
  assign read_now = mid_valid & mid_odd;
  assign write_now = sum_pending & ~read_now;
  assign drain_grant = drain_req & ~read_now & ~sum_pending;
  assign even_load = prod_valid & ~prod_odd;
  assign sum_load = prod_valid & prod_odd;

  assign ram_ce = read_now | write_now | drain_grant;
  assign ram_we = write_now;
  assign ram_addr = read_now ? mid_addr : (write_now ? sum_addr : drain_addr);

  // A1 ADD
  logic [28:0]  even_i;
  logic [28:0]  even_q;
  logic [127:0] product_word;
  logic [127:0] base_word;
  logic [127:0] sum_word;

  assign product_word = {{3{prod_q[28]}}, prod_q, {3{prod_i[28]}}, prod_i,
                         {3{even_q[28]}}, even_q, {3{even_i[28]}}, even_i};

  // A first contribution ignores the stored word
  assign base_word = prod_first ? 128'd0 : ram_rdata;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum_word[32*k +: 32] = base_word[32*k +: 32] + product_word[32*k +: 32];
    end
  end

  // REGISTERS
  logic ctrl_clk;
  logic even_clk;
  logic sum_clk;

  bsc_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (prod_valid | sum_pending | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  bsc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  bsc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
    end else begin
      sum_pending <= sum_load | (sum_pending & ~write_now);
    end
  end

  always_ff @(posedge even_clk) begin
    even_i <= prod_i;
    even_q <= prod_q;
  end

  // A2 WRITE-BACK
  always_ff @(posedge sum_clk) begin
    ram_wdata <= sum_word;
    sum_addr <= prod_addr;
  end

  // ASSERTIONS
  logic read_q;
  logic write_deferred;

  always_ff @(posedge clk) begin
    read_q <= read_now;
    write_deferred <= sum_pending & ~write_now;
  end

  // A read meets its product, and a deferred write-back leaves on the next cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (~read_q | sum_load);
      assert (~write_deferred | write_now);
      assert (~(ram_ce & ~ram_we & sum_pending) | (ram_addr != sum_addr));
    end
  end

endmodule
