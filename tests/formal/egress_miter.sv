// Release 1.2's egress against release 2.0's at the ports, from a reset in the first cycle.
module egress_miter #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       fifo_valid,
  input  logic [LANES-1:0][63:0] fifo_data,
  input  logic [LANES-1:0][30:0] fifo_tag,
  input  logic                   egr_ready,
  output logic                   trigger
);

  // RESET IN THE FIRST CYCLE
  // Every register but this one starts from any value, so the first cycle is the reset and its
  // outputs are not compared.
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n & started;

  // COPIES
  logic [LANES-1:0] before_pop, after_pop;
  logic             before_valid, after_valid;
  logic [63:0]      before_data, after_data;
  logic [31:0]      before_tag, after_tag;
  logic             before_empty, after_empty;

  egress_before #(.LANES(LANES)) u_before (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (1'b0),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_tag    (fifo_tag),
    .fifo_pop    (before_pop),
    .egr_valid   (before_valid),
    .egr_ready   (egr_ready),
    .egr_data    (before_data),
    .egr_tag     (before_tag),
    .empty       (before_empty)
  );

  egress_after #(.LANES(LANES)) u_after (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (1'b0),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_tag    (fifo_tag),
    .fifo_pop    (after_pop),
    .egr_valid   (after_valid),
    .egr_ready   (egr_ready),
    .egr_data    (after_data),
    .egr_tag     (after_tag),
    .empty       (after_empty)
  );

  // COMPARISON
  // The receiver takes egr_data and egr_tag only while egr_valid is high.
  logic differ;

  assign differ = (before_pop != after_pop) | (before_valid != after_valid) | (before_empty != after_empty)
                | (before_valid & ((before_data != after_data) | (before_tag != after_tag)));
  assign trigger = started & differ;

endmodule
