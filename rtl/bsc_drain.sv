// Drain of complete PRBs: bank read, shift, round half to even, saturate, FIFO.
module bsc_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         drain_avail,
  input  logic [5:0]   drain_slot,
  input  logic [3:0]   drain_symbol,
  input  logic [2:0]   drain_hi,
  output logic         drain_take,
  output logic         drain_done,

  input  logic [4:0]   lane_shift,
  input  logic [14:0]  lane_beam,

  output logic         read_req,
  output logic [7:0]   read_addr,
  input  logic         read_grant,
  input  logic         read_hazard,
  input  logic [127:0] ram_rdata,

  output logic         fifo_valid,
  output logic [63:0]  fifo_data,
  output logic [30:0]  fifo_tag,
  input  logic         fifo_pop,

  output logic         idle,
  output logic         empty,
  output logic         steal_want
);

  localparam int DEPTH = 2;

  // D0 PRB ENGINE
  logic        active;
  logic [2:0]  pair;
  logic [7:0]  base;
  logic [3:0]  prb_symbol;
  logic [8:0]  prb_number;
  logic [14:0] prb_beam;
  logic [4:0]  prb_shift;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic [2:0]  fifo_count;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  in_flight;
  logic        has_space;
  logic        fifo_write;

  assign in_flight = {2'd0, stage1_valid} + {2'd0, stage2_valid} + {2'd0, stage3_valid};
  assign has_space = (fifo_count + in_flight) < 3'(DEPTH);
  assign drain_take = ~active & drain_avail;
  assign read_req = active & has_space & ~read_hazard;
  assign read_addr = base + {5'd0, pair};
  assign drain_done = read_grant & (pair == 3'd5);
  assign fifo_write = stage3_valid;
  assign idle = ~active & ~stage1_valid & ~stage2_valid & ~stage3_valid;
  assign empty = idle & (fifo_count == 3'd0);
  assign steal_want = active & ~read_hazard & (fifo_count == 3'd0) & (in_flight == 3'd0);

  logic ctrl_clk;
  logic prb_clk;

  bsc_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (active | drain_avail | ~idle | (fifo_count != 3'd0) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  bsc_clock_gate u_prb_gate (
    .clk         (clk),
    .enable      (drain_take),
    .test_enable (test_enable),
    .gated_clk   (prb_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair <= 3'd0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      fifo_count <= 3'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      if (drain_take) begin
        active <= 1'b1;
        pair <= 3'd0;
      end else if (read_grant) begin
        pair <= pair + 3'd1;
        if (pair == 3'd5) begin
          active <= 1'b0;
        end
      end
      stage1_valid <= read_grant;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      if (fifo_write) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_write} - {2'd0, fifo_pop};
    end
  end

  // Each word takes the lane's shift and beam ID of its PRB's drain start
  always_ff @(posedge prb_clk) begin
    base <= {drain_slot, 2'd0} + {1'b0, drain_slot, 1'b0};
    prb_symbol <= drain_symbol;
    prb_number <= {1'b0, drain_hi, 5'd0} + {3'd0, drain_hi, 3'd0} + {3'd0, drain_slot};
    prb_beam <= lane_beam;
    prb_shift <= lane_shift;
  end

  // D1 READ DATA
  logic         stage1_clk;
  logic         stage2_clk;
  logic [30:0]  stage1_tag;
  logic [4:0]   stage1_shift;
  logic [30:0]  stage2_tag;
  logic [4:0]   stage2_shift;
  logic [127:0] stage2_word;

  bsc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (read_grant),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  bsc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_tag <= {pair, prb_number, prb_symbol, prb_beam};
    stage1_shift <= prb_shift;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_word <= ram_rdata;
    stage2_tag <= stage1_tag;
    stage2_shift <= stage1_shift;
  end

  // D2 SHIFT
  // The shift and the rounding decision take one stage, the increment and saturation the next
  function automatic logic [18:0] shift_round(input logic [31:0] value, input logic [4:0] shift);
    logic signed [31:0] value_signed;
    logic signed [31:0] quotient;
    logic               guard;
    logic               rest;
    logic               round_up;
    logic               over;
    logic               under;
    value_signed = value;
    quotient = value_signed >>> shift;
    guard = 1'b0;
    rest = 1'b0;
    for (int i = 0; i < 31; i++) begin
      if (shift == 5'(i + 1)) begin
        guard = value[i];
      end
      if (shift > 5'(i + 1)) begin
        rest = rest | value[i];
      end
    end
    round_up = guard & (rest | quotient[0]);
    over = ~quotient[31] & (|quotient[30:15]);
    under = quotient[31] & ~(&quotient[30:15]);
    return {over, under, round_up, quotient[15:0]};
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] fields);
    logic        over;
    logic        under;
    logic        round_up;
    logic [15:0] quotient;
    {over, under, round_up, quotient} = fields;
    if (under) begin
      return 16'h8000;
    end
    if (over | (round_up & (quotient == 16'h7fff))) begin
      return 16'h7fff;
    end
    return quotient + {15'd0, round_up};
  endfunction

  logic        stage3_clk;
  logic [75:0] stage3_fields;
  logic [30:0] stage3_tag;
  logic [75:0] shifted_fields;
  logic [63:0] rounded_word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shifted_fields[19*k +: 19] = shift_round(stage2_word[32*k +: 32], stage2_shift);
    end
  end

  bsc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_fields <= shifted_fields;
    stage3_tag <= stage2_tag;
  end

  // D3 SATURATE
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rounded_word[16*k +: 16] = saturate(stage3_fields[19*k +: 19]);
    end
  end

  // DRAIN FIFO
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0][30:0] entry_tag;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] data;
      logic [30:0] tag;

      bsc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (fifo_write & (write_ptr == 2'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= rounded_word;
        tag <= stage3_tag;
      end

      assign entry_data[e] = data;
      assign entry_tag[e] = tag;
    end
  endgenerate

  assign fifo_valid = fifo_count != 3'd0;

  always_comb begin
    fifo_data = entry_data[0];
    fifo_tag = entry_tag[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_ptr == 2'(k)) begin
        fifo_data = entry_data[k];
        fifo_tag = entry_tag[k];
      end
    end
  end

endmodule
