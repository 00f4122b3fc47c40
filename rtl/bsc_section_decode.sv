// Section decode: beam map lookup, range check and slot boundary detection.
module bsc_section_decode (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             sec_valid,
  output logic             sec_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [53:0]      sec_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [7:0]       act_map_valid,
  input  logic [7:0][7:0]  act_map_ru,
  input  logic [7:0][14:0] act_map_beam,
  input  logic [7:0]       pend_map_valid,
  input  logic [7:0][7:0]  pend_map_ru,
  input  logic [7:0][14:0] pend_map_beam,
  input  logic             commit_armed,
  input  logic             boundary_done,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [1:0]       out_kind,
  output logic [2:0]       out_stream,
  output logic [3:0]       out_symbol,
  output logic [8:0]       out_start,
  output logic [8:0]       out_count,

  output logic             map_found,
  output logic             unmapped_event,
  output logic             malformed_event
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_SLOT = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  // DESCRIPTOR REGISTER
  logic        desc_valid;
  logic        hold_boundary;
  logic        seen_slot;
  logic        last_toggle;
  logic [7:0]  desc_ru;
  logic [14:0] desc_beam;
  logic [3:0]  desc_symbol;
  logic [8:0]  desc_start;
  logic [8:0]  desc_count;
  logic        desc_toggle;

  // MAP LOOKUP
  logic [7:0] hit_active;
  logic [7:0] hit_pending;
  logic       found;
  logic       mapped;
  logic [2:0] stream;
  logic       malformed;
  logic [9:0] end_prb;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      hit_active[e] = act_map_valid[e] & (act_map_ru[e] == desc_ru) & (act_map_beam[e] == desc_beam);
      hit_pending[e] = pend_map_valid[e] & (pend_map_ru[e] == desc_ru) & (pend_map_beam[e] == desc_beam);
    end
  end

  // Lowest matching entry wins
  always_comb begin
    stream = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (hit_active[e]) begin
        stream = 3'(e);
      end
    end
  end

  assign found = (|hit_active) | (commit_armed & (|hit_pending));
  assign mapped = |hit_active;
  assign end_prb = {1'b0, desc_start} + {1'b0, desc_count};
  assign malformed = end_prb > 10'd273;

  // DECISION
  logic evaluate;
  logic new_slot;
  logic dropped;
  logic has_output;
  logic out_free;
  logic emit_slot;
  logic emit_section;
  logic desc_done;
  logic desc_load;
  logic [1:0] section_kind;

  assign evaluate = desc_valid & ~hold_boundary;
  assign new_slot = found & (~seen_slot | (desc_toggle != last_toggle));
  assign dropped = ~mapped | malformed;
  assign has_output = ~dropped | (desc_count != 9'd0);
  assign out_free = ~out_valid | out_ready;
  assign emit_slot = evaluate & new_slot & out_free;
  assign desc_done = evaluate & ~new_slot & (~has_output | out_free);
  assign emit_section = desc_done & has_output;
  assign desc_load = sec_valid & sec_ready;
  assign sec_ready = ~desc_valid | desc_done;

  always_comb begin
    if (dropped) begin
      section_kind = KIND_DROP;
    end else if (desc_count == 9'd0) begin
      section_kind = KIND_ZERO;
    end else begin
      section_kind = KIND_DATA;
    end
  end

  // CLOCK GATES
  logic ctrl_clk;
  logic desc_clk;
  logic out_clk;

  bsc_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (sec_valid | desc_valid | out_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  bsc_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  bsc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit_slot | emit_section),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  // CONTROL STATE
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      hold_boundary <= 1'b0;
      seen_slot <= 1'b0;
      last_toggle <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (desc_load) begin
        desc_valid <= 1'b1;
      end else if (desc_done) begin
        desc_valid <= 1'b0;
      end
      if (emit_slot) begin
        hold_boundary <= 1'b1;
        seen_slot <= 1'b1;
        last_toggle <= desc_toggle;
      end else if (boundary_done) begin
        hold_boundary <= 1'b0;
      end
      if (emit_slot | emit_section) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // DESCRIPTOR FIELDS
  always_ff @(posedge desc_clk) begin
    desc_ru <= sec_data[7:0];
    desc_beam <= sec_data[22:8];
    desc_symbol <= sec_data[34:31];
    desc_start <= sec_data[43:35];
    desc_count <= sec_data[52:44];
    desc_toggle <= sec_data[53];
  end

  // DECODED SECTION
  always_ff @(posedge out_clk) begin
    out_kind <= emit_slot ? KIND_SLOT : section_kind;
    out_stream <= stream;
    out_symbol <= desc_symbol;
    out_start <= desc_start;
    out_count <= desc_count;
  end

  assign map_found = emit_slot;
  assign unmapped_event = desc_done & ~mapped;
  assign malformed_event = desc_done & mapped & malformed;

endmodule
