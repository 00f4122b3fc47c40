// Two-entry skid buffers on the west sample and section streams.
module bsc_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ing_smp_valid,
  output logic        ing_smp_ready,
  input  logic [31:0] ing_smp_data,
  input  logic        ing_sec_valid,
  output logic        ing_sec_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ing_sec_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [31:0] smp_data,
  output logic        sec_valid,
  input  logic        sec_ready,
  output logic [53:0] sec_data
);

  // SAMPLE SKID
  logic        smp_m_valid;
  logic        smp_k_valid;
  logic        smp_ready_q;
  logic [31:0] smp_m_data;
  logic [31:0] smp_k_data;
  logic        smp_push;
  logic        smp_pop;
  logic        smp_m_load;
  logic        smp_k_load;
  logic        smp_k_valid_next;
  logic        smp_ctrl_clk;
  logic        smp_m_clk;
  logic        smp_k_clk;

  assign smp_push = ing_smp_valid & ing_smp_ready;
  assign smp_pop = smp_m_valid & smp_ready;
  assign smp_m_load = (smp_pop | ~smp_m_valid) & (smp_k_valid | smp_push);
  assign smp_k_load = smp_push & smp_m_valid & ~smp_pop;
  assign smp_k_valid_next = (smp_k_valid & smp_m_valid & ~smp_pop) | smp_k_load;

  bsc_clock_gate u_smp_ctrl_gate (
    .clk         (clk),
    .enable      (ing_smp_valid | smp_m_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (smp_ctrl_clk)
  );

  bsc_clock_gate u_smp_m_gate (
    .clk         (clk),
    .enable      (smp_m_load),
    .test_enable (test_enable),
    .gated_clk   (smp_m_clk)
  );

  bsc_clock_gate u_smp_k_gate (
    .clk         (clk),
    .enable      (smp_k_load),
    .test_enable (test_enable),
    .gated_clk   (smp_k_clk)
  );

  always_ff @(posedge smp_ctrl_clk) begin
    if (!rst_n) begin
      smp_m_valid <= 1'b0;
      smp_k_valid <= 1'b0;
      smp_ready_q <= 1'b1;
    end else begin
      if (smp_pop | ~smp_m_valid) begin
        smp_m_valid <= smp_k_valid | smp_push;
      end
      smp_k_valid <= smp_k_valid_next;
      smp_ready_q <= ~smp_k_valid_next;
    end
  end

  always_ff @(posedge smp_m_clk) begin
    smp_m_data <= smp_k_valid ? smp_k_data : ing_smp_data;
  end

  always_ff @(posedge smp_k_clk) begin
    smp_k_data <= ing_smp_data;
  end

  assign ing_smp_ready = smp_ready_q & rst_n;
  assign smp_valid = smp_m_valid;
  assign smp_data = smp_m_data;

  // SECTION SKID
  logic        sec_m_valid;
  logic        sec_k_valid;
  logic        sec_ready_q;
  logic [53:0] sec_m_data;
  logic [53:0] sec_k_data;
  logic        sec_push;
  logic        sec_pop;
  logic        sec_m_load;
  logic        sec_k_load;
  logic        sec_k_valid_next;
  logic        sec_ctrl_clk;
  logic        sec_m_clk;
  logic        sec_k_clk;

  assign sec_push = ing_sec_valid & ing_sec_ready;
  assign sec_pop = sec_m_valid & sec_ready;
  assign sec_m_load = (sec_pop | ~sec_m_valid) & (sec_k_valid | sec_push);
  assign sec_k_load = sec_push & sec_m_valid & ~sec_pop;
  assign sec_k_valid_next = (sec_k_valid & sec_m_valid & ~sec_pop) | sec_k_load;

  bsc_clock_gate u_sec_ctrl_gate (
    .clk         (clk),
    .enable      (ing_sec_valid | sec_m_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sec_ctrl_clk)
  );

  bsc_clock_gate u_sec_m_gate (
    .clk         (clk),
    .enable      (sec_m_load),
    .test_enable (test_enable),
    .gated_clk   (sec_m_clk)
  );

  bsc_clock_gate u_sec_k_gate (
    .clk         (clk),
    .enable      (sec_k_load),
    .test_enable (test_enable),
    .gated_clk   (sec_k_clk)
  );

  always_ff @(posedge sec_ctrl_clk) begin
    if (!rst_n) begin
      sec_m_valid <= 1'b0;
      sec_k_valid <= 1'b0;
      sec_ready_q <= 1'b1;
    end else begin
      if (sec_pop | ~sec_m_valid) begin
        sec_m_valid <= sec_k_valid | sec_push;
      end
      sec_k_valid <= sec_k_valid_next;
      sec_ready_q <= ~sec_k_valid_next;
    end
  end

  // Reserved descriptor bits [63:54] are not stored
  always_ff @(posedge sec_m_clk) begin
    sec_m_data <= sec_k_valid ? sec_k_data : ing_sec_data[53:0];
  end

  always_ff @(posedge sec_k_clk) begin
    sec_k_data <= ing_sec_data[53:0];
  end

  assign ing_sec_ready = sec_ready_q & rst_n;
  assign sec_valid = sec_m_valid;
  assign sec_data = sec_m_data;

endmodule
