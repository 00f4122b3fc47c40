`timescale 1ns/1ps

module bsc_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 64;             // pattern bits beyond the longest chain
  localparam real HALF_PERIOD_NS = 5.0;   // both clocks at 10 ns in shift

  // PORTS
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  wire         ing_smp_ready;
  wire         ing_sec_ready;
  wire         egr_valid;
  wire  [63:0] egr_data;
  wire  [31:0] egr_tag;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  bsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .ing_smp_valid (1'b0),
    .ing_smp_ready (ing_smp_ready),
    .ing_smp_data  (32'd0),
    .ing_sec_valid (1'b0),
    .ing_sec_ready (ing_sec_ready),
    .ing_sec_data  (64'd0),
    .egr_valid     (egr_valid),
    .egr_ready     (1'b0),
    .egr_data      (egr_data),
    .egr_tag       (egr_tag),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The two clocks rise together. No chain crosses a clock, so this covers both domains.
  always begin
    #HALF_PERIOD_NS;
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  // CHAIN LIST
  string list_name = "build/pnr/scan_chains.txt";
  int    chain_length [CHAINS];
  int    longest = 0;

  task automatic fail(input string message);
    $display("SCAN FAIL %s", message);
    $error("scan shift check failed");
    $finish;
  endtask

  task automatic read_chains();
    int    fd;
    int    fields;
    int    chain;
    int    position;
    int    line;
    string flop;

    fd = $fopen(list_name, "r");
    if (fd == 0)
      fail($sformatf("cannot open the chain list %s", list_name));
    foreach (chain_length[c])
      chain_length[c] = 0;
    line = 0;
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %d %s\n", chain, position, flop);
      line++;
      if (fields <= 0)
        continue;
      if (fields != 3 || chain < 0 || chain >= CHAINS)
        fail($sformatf("%s line %0d is not 'chain position flop'", list_name, line));
      if (position != chain_length[chain])
        fail($sformatf("%s line %0d: chain %0d position %0d, expected %0d", list_name, line, chain, position,
                       chain_length[chain]));
      chain_length[chain]++;
    end
    $fclose(fd);

    foreach (chain_length[c]) begin
      if (chain_length[c] == 0)
        fail($sformatf("chain %0d is missing from %s", c, list_name));
      if (chain_length[c] > MAX_LENGTH)
        fail($sformatf("chain %0d holds %0d flops, more than the bench allows", c, chain_length[c]));
      if (chain_length[c] > longest)
        longest = chain_length[c];
    end
  endtask

  // PATTERN
  // Zeros with a walking one, ones with a walking zero, alternating bits, then a pseudo-random tail of
  // its own in each chain. The random part tells a chain that is one flop short from an alternating
  // pattern shifted by one, and a swapped or shorted chain from the right one.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state ^ (state << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  logic random_bit [CHAINS][0:2*MAX_LENGTH+MARGIN-1];

  initial begin
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h6A09_E667 ^ (32'(c + 1) * 32'h9E37_79B9);
      for (int t = 0; t < $size(random_bit, 2); t++) begin
        state = next_random(state);
        random_bit[c][t] = state[7];
      end
    end
  end

  function automatic logic pattern(input int chain, input int step);
    if (step < 8)
      return 1'b0;
    if (step < 24)
      return step == 8 + chain;
    if (step < 40)
      return step != 24 + chain;
    if (step < 72)
      return step[0];
    return random_bit[chain][step];
  endfunction

  // SHIFT AND COMPARE
  // The bit driven while edges = e is taken at edge e + 1, so after e edges the last flop of a chain of
  // length L holds bit e - L. Each SDFH gives its state inverted on QN to the next SI, so scan_out is
  // inverted when L is odd. Bit 0 is the low level that scan_in starts with.
  int edges = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;

  always @(posedge clk)
    edges++;

  initial begin
    logic expected;
    string polarity;

    if ($value$plusargs("chains=%s", list_name))
      ;
    read_chains();
    cycles = 2 * longest + MARGIN;
    $display("scan shift: %0d chains from %s, longest %0d flops, %0d shift cycles", CHAINS, list_name, longest, cycles);

    foreach (compared[c]) begin
      compared[c] = 0;
      mismatches[c] = 0;
    end

    while (edges < cycles) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edges >= chain_length[c]) begin
          expected = pattern(c, edges - chain_length[c]) ^ chain_length[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < 4)
              $display("chain %0d: scan_out %b after %0d edges, expected %b", c, scan_out[c], edges, expected);
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern(c, edges);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      polarity = chain_length[c][0] ? "inverted" : "true";
      $display("chain %2d: %4d flops, scan_out %s, %0d bits compared, %0d mismatches", c, chain_length[c], polarity,
               compared[c], mismatches[c]);
    end
    foreach (mismatches[c])
      if (mismatches[c] > 0)
        fail($sformatf("chain %0d does not shift its %0d flops", c, chain_length[c]));
    $display("SCAN PASS");
    $finish;
  end

endmodule
