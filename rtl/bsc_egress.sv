// Egress: round-robin over the drain FIFOs into a two-entry output skid buffer.
module bsc_egress #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [LANES-1:0]       fifo_valid,
  input  logic [LANES-1:0][63:0] fifo_data,
  input  logic [LANES-1:0][30:0] fifo_tag,
  output logic [LANES-1:0]       fifo_pop,

  output logic                   egr_valid,
  input  logic                   egr_ready,
  output logic [63:0]            egr_data,
  output logic [31:0]            egr_tag,

  output logic                   empty
);

  // ARBITER
  logic [2:0]  turn;
  logic [2:0]  pick;
  logic        any_valid;
  logic [94:0] picked;

  always_comb begin
    pick = turn;
    any_valid = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (fifo_valid[(32'(turn) + k) % LANES]) begin
        pick = 3'((32'(turn) + k) % LANES);
        any_valid = 1'b1;
      end
    end
  end

  always_comb begin
    picked = {fifo_tag[0], fifo_data[0]};
    for (int k = 1; k < LANES; k++) begin
      if (pick == 3'(k)) begin
        picked = {fifo_tag[k], fifo_data[k]};
      end
    end
  end

  // OCCUPANCY FROM THE REGISTERED READY
  logic        ready_q;
  logic        out_valid;
  logic        out_valid_q;
  logic [1:0]  stored_count;
  logic [1:0]  count;
  logic        taken;
  logic        skid_valid;
  logic        launch;
  logic [94:0] out_word;
  logic [94:0] skid_word;
  logic        next_valid;
  logic [94:0] next_word;
  logic [94:0] hold_word;

  // The word in the output register left in the previous cycle
  assign taken = out_valid_q & ready_q;
  assign count = stored_count - {1'b0, taken};
  assign skid_valid = count == 2'd2;
  assign launch = ~skid_valid & any_valid;
  assign empty = count == 2'd0;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      fifo_pop[k] = launch & (pick == 3'(k));
    end
  end

  assign next_valid = skid_valid | launch;
  assign next_word = skid_valid ? skid_word : picked;
  assign hold_word = out_valid ? out_word : next_word;

  logic ctrl_clk;
  logic skid_clk;

  bsc_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (any_valid | out_valid | out_valid_q | (stored_count != 2'd0) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  bsc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (launch & (count != 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      turn <= 3'd0;
      stored_count <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (launch) begin
        turn <= (pick == 3'(LANES - 1)) ? 3'd0 : pick + 3'd1;
      end
      stored_count <= count + {1'b0, launch};
      out_valid_q <= out_valid;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= picked;
  end

  // OUTPUT REGISTER
  // These flip-flops stay ungated because egr_ready selects their load in the same cycle
  always_ff @(posedge clk) begin
    ready_q <= egr_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= egr_ready ? next_valid : (out_valid | next_valid);
    end
  end

  always_ff @(posedge clk) begin
    out_word <= egr_ready ? next_word : hold_word;
  end

  assign egr_valid = out_valid & rst_n;
  assign egr_data = out_word[63:0];
  assign egr_tag = {1'b0, out_word[94:64]};

endmodule
