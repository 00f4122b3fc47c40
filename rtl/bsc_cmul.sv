// Two-stage 16x12 complex multiply at full precision.
module bsc_cmul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        weight_load,
  input  logic [23:0] next_weight,

  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic [9:0]  in_ctrl,

  output logic        mid_valid,
  output logic [9:0]  mid_ctrl,

  output logic        out_valid,
  output logic [28:0] out_i,
  output logic [28:0] out_q,
  output logic [9:0]  out_ctrl
);

  // WEIGHT REGISTER
  // The weight is held as radix-4 digits, recoded when it loads, so the recoding stays off the
  // multiply path. Each digit is {negative, two, one}.
  function automatic logic [17:0] recode(input logic [11:0] weight);
    logic [12:0] bits;
    logic [17:0] digits;
    bits = {weight, 1'b0};
    for (int j = 0; j < 6; j++) begin
      digits[3*j+2] = bits[2*j+2];
      digits[3*j+1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digits[3*j] = bits[2*j+1] ^ bits[2*j];
    end
    return digits;
  endfunction

  logic [17:0] digits_i;
  logic [17:0] digits_q;
  logic        weight_clk;

  bsc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    digits_i <= recode(next_weight[11:0]);
    digits_q <= recode(next_weight[23:12]);
  end

  // M1 PARTIAL PRODUCTS
  // Each product is kept as two sums of three digits, which M2 adds with the other product, so
  // neither stage carries a whole multiply. A negative digit adds the inverted multiple and a one
  // in its lowest place.
  function automatic logic [21:0] partial(input logic [15:0] sample, input logic [8:0] digits);
    logic [17:0] multiple;
    logic [17:0] term;
    logic [21:0] sum;
    sum = 22'd0;
    for (int j = 0; j < 3; j++) begin
      if (digits[3*j+1]) begin
        multiple = {sample[15], sample, 1'b0};
      end else if (digits[3*j]) begin
        multiple = {{2{sample[15]}}, sample};
      end else begin
        multiple = 18'd0;
      end
      term = multiple ^ {18{digits[3*j+2]}};
      sum = sum + ({{4{term[17]}}, term} << (2 * j)) + ({21'd0, digits[3*j+2]} << (2 * j));
    end
    return sum;
  endfunction

  logic [21:0] ii_lower;
  logic [21:0] ii_upper;
  logic [21:0] qq_lower;
  logic [21:0] qq_upper;
  logic [21:0] iq_lower;
  logic [21:0] iq_upper;
  logic [21:0] qi_lower;
  logic [21:0] qi_upper;
  logic        m1_ctrl_clk;
  logic        m1_data_clk;

  bsc_clock_gate u_m1_ctrl_gate (
    .clk         (clk),
    .enable      (in_valid | mid_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (m1_ctrl_clk)
  );

  bsc_clock_gate u_m1_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (m1_data_clk)
  );

  always_ff @(posedge m1_ctrl_clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  always_ff @(posedge m1_data_clk) begin
    mid_ctrl <= in_ctrl;
    ii_lower <= partial(in_sample[15:0], digits_i[8:0]);
    ii_upper <= partial(in_sample[15:0], digits_i[17:9]);
    qq_lower <= partial(in_sample[31:16], digits_q[8:0]);
    qq_upper <= partial(in_sample[31:16], digits_q[17:9]);
    iq_lower <= partial(in_sample[15:0], digits_q[8:0]);
    iq_upper <= partial(in_sample[15:0], digits_q[17:9]);
    qi_lower <= partial(in_sample[31:16], digits_i[8:0]);
    qi_upper <= partial(in_sample[31:16], digits_i[17:9]);
  end

  // M2 SUMS
  function automatic logic [28:0] widen(input logic [21:0] value, input int shift);
    return {{7{value[21]}}, value} << shift;
  endfunction

  logic m2_ctrl_clk;
  logic m2_data_clk;

  bsc_clock_gate u_m2_ctrl_gate (
    .clk         (clk),
    .enable      (mid_valid | out_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (m2_ctrl_clk)
  );

  bsc_clock_gate u_m2_data_gate (
    .clk         (clk),
    .enable      (mid_valid),
    .test_enable (test_enable),
    .gated_clk   (m2_data_clk)
  );

  always_ff @(posedge m2_ctrl_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= mid_valid;
    end
  end

  always_ff @(posedge m2_data_clk) begin
    out_ctrl <= mid_ctrl;
    out_i <= widen(ii_upper, 6) + widen(ii_lower, 0) - widen(qq_upper, 6) - widen(qq_lower, 0);
    out_q <= widen(iq_upper, 6) + widen(iq_lower, 0) + widen(qi_upper, 6) + widen(qi_lower, 0);
  end

endmodule
