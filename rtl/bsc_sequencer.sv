// Sample sequencer: PRB, pair, window slot, bank address and weight prefetch.
module bsc_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        sec_valid,
  output logic        sec_ready,
  input  logic [1:0]  sec_kind,
  input  logic [2:0]  sec_stream,
  input  logic [3:0]  sec_symbol,
  input  logic [8:0]  sec_start,
  input  logic [8:0]  sec_count,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [1:0]  out_kind,
  output logic [2:0]  out_stream,
  output logic [3:0]  out_symbol,
  output logic [2:0]  out_hi,
  output logic [5:0]  out_lo,
  output logic [7:0]  out_addr,
  output logic        out_odd,
  output logic        out_sec_first,
  output logic        out_prb_first,
  output logic        out_prb_last,
  output logic        out_switch,
  output logic [31:0] out_data,

  input  logic        act_page,
  input  logic        weight_used,
  output logic        fetch_valid,
  output logic [7:0]  fetch_addr
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_SLOT = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  localparam logic [1:0] TOKEN_SAMPLE = 2'd0;
  localparam logic [1:0] TOKEN_ZERO = 2'd1;
  localparam logic [1:0] TOKEN_SLOT = 2'd2;

  // CURRENT SECTION
  logic       cur_valid;
  logic [1:0] cur_kind;
  logic [2:0] cur_stream;
  logic [3:0] cur_symbol;
  logic [8:0] remaining;       // PRBs left, the current one included
  logic [3:0] subcarrier;
  logic [2:0] prb_hi;          // PRB / 40
  logic [5:0] prb_lo;          // PRB mod 40, the window slot
  logic [7:0] slot_base;       // window slot x 6
  logic [3:0] subband;
  logic [4:0] subband_offset;  // PRB mod 18
  logic       first_pending;
  logic       switch_here;     // the next sample starts a section or a subband

  // WEIGHT PREFETCH STATE
  logic nw_full;
  logic nw_busy;
  logic fetch_pending;

  // SECTION START FIELDS
  logic [2:0] start_hi;
  logic [5:0] start_lo;
  logic [3:0] start_subband;
  logic [4:0] start_offset;

  assign start_hi = 3'(sec_start / 9'd40);
  assign start_lo = 6'(sec_start % 9'd40);
  assign start_subband = 4'(sec_start / 9'd18);
  assign start_offset = 5'(sec_start % 9'd18);

  // EMISSION
  logic is_data;
  logic is_drop;
  logic is_token;
  logic last_sample;
  logic data_emit;
  logic drop_take;
  logic token_emit;
  logic sample_step;
  logic cur_done;
  logic sec_load;

  assign is_data = cur_valid & (cur_kind == KIND_DATA);
  assign is_drop = cur_valid & (cur_kind == KIND_DROP);
  assign is_token = cur_valid & ((cur_kind == KIND_ZERO) | (cur_kind == KIND_SLOT));
  assign last_sample = (remaining == 9'd1) & (subcarrier == 4'd11);

  assign data_emit = is_data & smp_valid & out_ready & (~switch_here | nw_full);
  assign drop_take = is_drop & smp_valid;
  assign token_emit = is_token & out_ready;
  assign sample_step = data_emit | drop_take;
  assign cur_done = (sample_step & last_sample) | token_emit;
  assign sec_ready = ~cur_valid | cur_done;
  assign sec_load = sec_valid & sec_ready;
  assign smp_ready = sample_step;

  assign out_valid = (is_data & smp_valid & (~switch_here | nw_full)) | is_token;
  assign out_kind = is_data ? TOKEN_SAMPLE : ((cur_kind == KIND_ZERO) ? TOKEN_ZERO : TOKEN_SLOT);
  assign out_stream = cur_stream;
  assign out_symbol = cur_symbol;
  assign out_hi = prb_hi;
  assign out_lo = prb_lo;
  assign out_addr = slot_base + {5'd0, subcarrier[3:1]};
  assign out_odd = subcarrier[0];
  assign out_sec_first = first_pending;
  assign out_prb_first = subcarrier == 4'd0;
  assign out_prb_last = subcarrier == 4'd11;
  assign out_switch = switch_here;
  assign out_data = smp_data;

  // NEXT WEIGHT TO FETCH
  logic       more_subbands;
  logic       next_known;
  logic [2:0] next_stream;
  logic [3:0] next_subband;

  assign more_subbands = remaining > (9'd18 - {4'd0, subband_offset});

  always_comb begin
    next_known = 1'b0;
    next_stream = cur_stream;
    next_subband = subband;
    if (is_data & switch_here) begin
      next_known = 1'b1;
    end else if (is_data & more_subbands) begin
      next_known = 1'b1;
      next_subband = subband + 4'd1;
    end else if (sec_valid & (sec_kind == KIND_DATA)) begin
      next_known = 1'b1;
      next_stream = sec_stream;
      next_subband = start_subband;
    end
  end

  assign fetch_valid = next_known & ~nw_full & ~nw_busy & ~fetch_pending;
  assign fetch_addr = {act_page, next_stream, next_subband};

  // CLOCK GATE
  logic seq_clk;

  bsc_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (cur_valid | sec_valid | fetch_pending | weight_used | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (seq_clk)
  );

  // CONTROL STATE
  always_ff @(posedge seq_clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      nw_full <= 1'b0;
      nw_busy <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      if (sec_load) begin
        cur_valid <= 1'b1;
      end else if (cur_done) begin
        cur_valid <= 1'b0;
      end
      fetch_pending <= fetch_valid;
      if (data_emit & switch_here) begin
        nw_full <= 1'b0;
      end else if (fetch_pending) begin
        nw_full <= 1'b1;
      end
      if (data_emit & switch_here) begin
        nw_busy <= 1'b1;
      end else if (weight_used) begin
        nw_busy <= 1'b0;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge seq_clk) begin
    if (sec_load) begin
      cur_kind <= sec_kind;
      cur_stream <= sec_stream;
      cur_symbol <= sec_symbol;
      remaining <= sec_count;
      subcarrier <= 4'd0;
      prb_hi <= start_hi;
      prb_lo <= start_lo;
      slot_base <= {start_lo, 2'd0} + {1'b0, start_lo, 1'b0};
      subband <= start_subband;
      subband_offset <= start_offset;
      first_pending <= 1'b1;
      switch_here <= 1'b1;
    end else if (sample_step) begin
      first_pending <= 1'b0;
      switch_here <= (subcarrier == 4'd11) & (subband_offset == 5'd17);
      if (subcarrier == 4'd11) begin
        subcarrier <= 4'd0;
        remaining <= remaining - 9'd1;
        if (prb_lo == 6'd39) begin
          prb_lo <= 6'd0;
          prb_hi <= prb_hi + 3'd1;
          slot_base <= 8'd0;
        end else begin
          prb_lo <= prb_lo + 6'd1;
          slot_base <= slot_base + 8'd6;
        end
        if (subband_offset == 5'd17) begin
          subband_offset <= 5'd0;
          subband <= subband + 4'd1;
        end else begin
          subband_offset <= subband_offset + 5'd1;
        end
      end else begin
        subcarrier <= subcarrier + 4'd1;
      end
    end
  end

endmodule
