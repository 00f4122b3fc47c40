// Window stage: stream progress, lane slots, completion, admission and drain order.
module bsc_window #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [1:0]            in_kind,
  input  logic [2:0]            in_stream,
  input  logic [3:0]            in_symbol,
  input  logic [2:0]            in_hi,
  input  logic [5:0]            in_lo,
  input  logic [7:0]            in_addr,
  input  logic                  in_odd,
  input  logic                  in_sec_first,
  input  logic                  in_prb_first,
  input  logic                  in_prb_last,
  input  logic                  in_switch,
  input  logic [31:0]           in_data,

  input  logic [7:0]            act_map_valid,
  input  logic [LANES-1:0][7:0] act_lane_streams,
  input  logic                  commit_armed,

  output logic                  out_valid,
  output logic [31:0]           out_data,
  output logic                  out_odd,
  output logic [7:0]            out_addr,
  output logic                  out_switch,
  output logic [LANES-1:0]      out_take,
  output logic [LANES-1:0]      out_first,
  output logic                  weight_used,

  output logic [LANES-1:0]      drain_avail,
  output logic [LANES-1:0][5:0] drain_slot,
  output logic [LANES-1:0][3:0] drain_symbol,
  output logic [LANES-1:0][2:0] drain_hi,
  input  logic [LANES-1:0]      drain_take,
  input  logic [LANES-1:0]      drain_done,
  input  logic [LANES-1:0]      drain_idle,
  input  logic [LANES-1:0]      steal_want,
  input  logic                  egress_empty,
  output logic [LANES-1:0]      lane_work,

  output logic                  commit_apply,
  output logic                  boundary_done,
  output logic                  late_event,
  output logic [7:0]            overrun_add
);

  localparam logic [1:0] TOKEN_SAMPLE = 2'd0;
  localparam logic [1:0] TOKEN_ZERO = 2'd1;
  localparam logic [1:0] TOKEN_SLOT = 2'd2;

  localparam int SLOTS = 40;
  localparam int WIDTH = 63;
  localparam logic [8:0] LIMIT_END = {3'd7, 6'd0};
  localparam logic [12:0] KEY_MAX = 13'h1fff;

  localparam logic [2:0] BND_IDLE = 3'd0;
  localparam logic [2:0] BND_END = 3'd1;
  localparam logic [2:0] BND_DRAIN = 3'd2;
  localparam logic [2:0] BND_EGRESS = 3'd3;
  localparam logic [2:0] BND_APPLY = 3'd4;
  localparam logic [2:0] BND_CLEAR = 3'd5;

  // INPUT SKID
  logic             head_valid;
  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] skid;
  logic [WIDTH-1:0] in_word;
  logic             head_pop;
  logic             push;
  logic             head_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             head_loaded;

  assign in_word = {in_kind, in_stream, in_symbol, in_hi, in_lo, in_addr, in_odd,
                    in_sec_first, in_prb_first, in_prb_last, in_switch, in_data};
  assign push = in_valid & ready_q;
  assign head_load = (head_pop | ~head_valid) & (skid_valid | push);
  assign skid_load = push & head_valid & ~head_pop;
  assign skid_valid_next = (skid_valid & head_valid & ~head_pop) | skid_load;
  assign in_ready = ready_q;

  logic skid_ctrl_clk;
  logic head_clk;
  logic skid_clk;

  bsc_clock_gate u_skid_ctrl_gate (
    .clk         (clk),
    .enable      (in_valid | head_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (skid_ctrl_clk)
  );

  bsc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  bsc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_ctrl_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
      head_loaded <= 1'b0;
    end else begin
      head_loaded <= head_load;
      if (head_pop | ~head_valid) begin
        head_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : in_word;
  end

  always_ff @(posedge skid_clk) begin
    skid <= in_word;
  end

  // HEAD FIELDS
  logic [1:0]  h_kind;
  logic [2:0]  h_stream;
  logic [3:0]  h_symbol;
  logic [2:0]  h_hi;
  logic [5:0]  h_lo;
  logic [7:0]  h_addr;
  logic        h_odd;
  logic        h_sec_first;
  logic        h_prb_first;
  logic        h_prb_last;
  logic        h_switch;
  logic [31:0] h_data;

  assign {h_kind, h_stream, h_symbol, h_hi, h_lo, h_addr, h_odd,
          h_sec_first, h_prb_first, h_prb_last, h_switch, h_data} = head;

  // Window slot of the word that the head loads next
  logic [5:0] incoming_lo;

  assign incoming_lo = skid_valid ? skid[50:45] : in_lo;

  logic        is_sample;
  logic        is_zero;
  logic        is_slot;
  logic [6:0]  h_prb_tag;
  logic [12:0] h_key;
  logic [8:0]  h_limit_next;

  assign is_sample = head_valid & (h_kind == TOKEN_SAMPLE);
  assign is_zero = head_valid & (h_kind == TOKEN_ZERO);
  assign is_slot = head_valid & (h_kind == TOKEN_SLOT);
  assign h_prb_tag = {h_symbol, h_hi};
  assign h_key = {h_symbol, h_hi, h_lo};
  assign h_limit_next = (h_lo == 6'd39) ? {h_hi + 3'd1, 6'd0} : {h_hi, h_lo + 6'd1};

  // STREAM STATE
  logic [7:0]      started;
  logic [3:0]      cur_symbol [8];
  logic [8:0]      limit [8];        // PRBs below this have been passed, as {PRB / 40, PRB mod 40}
  logic [7:0]      passed;
  logic            symbol_change;
  logic            stream_clear;

  assign symbol_change = ~started[h_stream] | (cur_symbol[h_stream] != h_symbol);

  // The head's own stream counts as not passed when its section restarts the symbol
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      passed[t] = started[t] & (h_key < {cur_symbol[t], limit[t]});
      if ((t == 32'(h_stream)) & h_sec_first & symbol_change) begin
        passed[t] = 1'b0;
      end
    end
  end

  // PER-LANE STATE AND DECISIONS
  logic [LANES-1:0]           lane_takes;
  logic [LANES-1:0][7:0]      take_mask;
  logic [LANES-1:0]           all_passed;
  logic [LANES-1:0]           dec_take;
  logic [LANES-1:0]           dec_first;
  logic [LANES-1:0]           dec_late;
  logic [LANES-1:0]           dec_wait;
  logic [LANES-1:0]           dec_force;
  logic [LANES-1:0]           force_ready;
  logic [LANES-1:0]           prefix_ready;
  logic [LANES-1:0]           take_pending;
  logic [LANES-1:0]           take_event;
  logic [5:0]                 take_slot_q;
  logic [6:0]                 take_tag_q;
  logic [LANES-1:0][12:0]     force_limit;
  logic [LANES-1:0][SLOTS-1:0] force_mask;

  // CONTROL STATE
  logic [2:0]       bnd_state;
  logic [1:0]       hold_count;
  logic [3:0]       settle_count;
  logic [2:0]       steal_count;
  logic             settled;
  logic             steal_now;
  logic             force_request;
  logic             force_apply;
  logic [LANES-1:0] force_lanes;
  logic             sample_pop;
  logic             zero_pop;
  logic             slot_pop;
  logic             lane_blocked;
  logic [LANES-1:0] take_now;
  logic [LANES-1:0] first_now;
  logic             late_now;
  logic [LANES-1:0] stored_take;
  logic [LANES-1:0] stored_first;
  logic             stored_late;
  logic [LANES-1:0] receiving;
  logic [5:0]       receive_slot;
  logic             mark_all;
  logic             regress;
  logic             regress_ready;

  assign settled = settle_count == 4'd11;
  assign steal_now = (|steal_want) & (steal_count == 3'd0) & is_sample;
  assign lane_blocked = (|dec_wait) | (|dec_force);
  assign force_request = is_sample & h_prb_first & (|dec_force) & (&force_ready) & settled
                       & (hold_count == 2'd0);
  assign sample_pop = is_sample & (hold_count == 2'd0) & ~steal_now & ~(h_prb_first & lane_blocked)
                    & ~(h_sec_first & symbol_change & regress);
  assign zero_pop = is_zero & (hold_count == 2'd0) & regress_ready;
  assign slot_pop = is_slot & (bnd_state == BND_CLEAR);
  assign head_pop = sample_pop | zero_pop | slot_pop;
  assign stream_clear = slot_pop;
  assign mark_all = bnd_state == BND_END;

  assign take_now = h_prb_first ? dec_take : stored_take;
  assign first_now = h_prb_first ? dec_first : stored_first;
  assign late_now = h_prb_first ? (|dec_late) : stored_late;

  genvar l;
  generate
    for (l = 0; l < LANES; l++) begin : g_lane

      // Slot table
      logic [SLOTS-1:0] held;
      logic [SLOTS-1:0] forced;        // completed by an overrun or a slot boundary
      logic [SLOTS-1:0] complete;
      logic [SLOTS-1:0] selected;
      logic [SLOTS-1:0] drained;
      logic [SLOTS-1:0] lane_force_mask;
      logic        lane_take;
      logic        lane_first;
      logic        lane_late;
      logic        lane_wait;
      logic        lane_force;
      logic [3:0]  tag_symbol [SLOTS];
      logic [2:0]  tag_hi [SLOTS];
      logic        st_held;
      logic [6:0]  st_tag;
      logic        st_complete;
      logic        st_selected;
      logic        st_drained;
      logic        undrained;
      logic        busy;
      logic        same_prb;
      logic        older_prb;
      logic        late_free;
      logic        front_valid;
      logic [12:0] front_key;
      logic        lane_take_event;

      assign take_mask[l] = act_map_valid & act_lane_streams[l];
      assign lane_takes[l] = take_mask[l][h_stream];
      assign all_passed[l] = &(passed | ~take_mask[l]);

      // The slot lookup is registered with the head. It misses the updates of the cycle in which the
      // head loads, which the holds after tokens and the force settling cover.
      logic [10:0] lookup_head;
      logic [10:0] lookup_incoming;
      logic [10:0] lookup_head_q;
      logic [10:0] lookup_incoming_q;
      logic [12:0] force_limit_q;
      logic        lookup_clk;

      always_comb begin
        lookup_head = '0;
        lookup_incoming = '0;
        for (int i = 0; i < SLOTS; i++) begin
          if (h_lo == 6'(i)) begin
            lookup_head = {held[i], tag_symbol[i], tag_hi[i], complete[i], selected[i], drained[i]};
          end
          if (incoming_lo == 6'(i)) begin
            lookup_incoming = {held[i], tag_symbol[i], tag_hi[i], complete[i], selected[i], drained[i]};
          end
        end
      end

      bsc_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (head_valid | skid_valid | in_valid),
        .test_enable (test_enable),
        .gated_clk   (lookup_clk)
      );

      always_ff @(posedge lookup_clk) begin
        lookup_head_q <= lookup_head;
        lookup_incoming_q <= lookup_incoming;
        force_limit_q <= force_limit[l];
      end

      assign {st_held, st_tag, st_complete, st_selected, st_drained} = head_loaded ? lookup_incoming_q
                                                                                   : lookup_head_q;

      // A slot whose PRB has been handed to the drain is free for admission
      assign undrained = st_held & ~st_selected;
      assign busy = st_held & st_selected & ~st_drained;
      assign same_prb = undrained & (st_tag == h_prb_tag);
      assign older_prb = undrained & (st_tag < h_prb_tag);
      assign late_free = all_passed[l] | (front_valid & (h_key <= front_key));

      // Admission of the first sample of a PRB
      always_comb begin
        lane_take = 1'b0;
        lane_first = 1'b0;
        lane_late = 1'b0;
        lane_wait = 1'b0;
        lane_force = 1'b0;
        if (is_sample & lane_takes[l]) begin
          if (same_prb) begin
            lane_take = ~all_passed[l];
            lane_late = all_passed[l];
          end else if (older_prb) begin
            lane_wait = st_complete;
            lane_force = ~st_complete;
          end else if (undrained) begin
            lane_late = 1'b1;
          end else if (late_free) begin
            lane_late = 1'b1;
          end else if (busy) begin
            lane_wait = 1'b1;
          end else begin
            lane_take = 1'b1;
            lane_first = 1'b1;
          end
        end
      end

      assign dec_take[l] = lane_take;
      assign dec_first[l] = lane_first;
      assign dec_late[l] = lane_late;
      assign dec_wait[l] = lane_wait;
      assign dec_force[l] = lane_force;
      assign force_mask[l] = lane_force_mask;

      assign force_limit[l] = {st_tag, h_lo} + 13'd1 + ((h_lo == 6'd39) ? 13'd24 : 13'd0);
      assign lane_take_event = sample_pop & h_prb_first & lane_first;
      assign take_event[l] = lane_take_event;

      // Frontier: the lowest position over the streams the lane takes
      logic [12:0] position [8];
      logic [12:0] level1 [4];
      logic [12:0] level1_q [4];
      logic [12:0] level2 [2];
      logic [12:0] frontier;

      always_comb begin
        for (int t = 0; t < 8; t++) begin
          if (~take_mask[l][t]) begin
            position[t] = KEY_MAX;
          end else if (started[t]) begin
            position[t] = {cur_symbol[t], limit[t]};
          end else begin
            position[t] = 13'd0;
          end
        end
        for (int k = 0; k < 4; k++) begin
          level1[k] = (position[2*k] < position[2*k+1]) ? position[2*k] : position[2*k+1];
        end
        for (int k = 0; k < 2; k++) begin
          level2[k] = (level1_q[2*k] < level1_q[2*k+1]) ? level1_q[2*k] : level1_q[2*k+1];
        end
      end

      // Completion follows the frontier, as streams may step back a symbol. Recently taken slots
      // skip the frontier until it includes their own stream.
      logic       take_d1_valid;
      logic       take_d2_valid;
      logic [5:0] take_d1_slot;
      logic [5:0] take_d2_slot;
      logic [12:0] compare_limit;
      logic [SLOTS-1:0] below_limit;
      logic [SLOTS-1:0] recent;

      assign compare_limit = force_apply ? force_limit_q : frontier;

      always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
          below_limit[i] = {tag_symbol[i], tag_hi[i], 6'(i)} < compare_limit;
          recent[i] = (take_d1_valid & (take_d1_slot == 6'(i))) | (take_d2_valid & (take_d2_slot == 6'(i)));
          lane_force_mask[i] = force_apply & force_lanes[l] & held[i] & ~selected[i] & below_limit[i];
          complete[i] = forced[i] | (below_limit[i] & ~recent[i] & ~force_apply);
        end
      end

      // Drain order: the lowest undrained PRB of the lane, found over three cycles, drains once it is
      // complete
      logic [14:0] node1 [SLOTS];   // valid, complete, key
      logic [14:0] node2 [20];
      logic [14:0] node3 [10];
      logic [14:0] node3_q [10];
      logic [14:0] node4 [5];
      logic [14:0] node5 [3];
      logic [14:0] node5_q [3];
      logic [14:0] node6 [2];
      logic [14:0] node7;
      logic [14:0] best_q;
      logic        best_receiving;

      // Lane table clock gates
      logic table_clk;
      logic tag_clk;
      logic drain_slot_q_valid;
      logic [5:0] drain_slot_q;

      assign lane_work[l] = |(held & ~drained);

      bsc_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (lane_work[l] | take_pending[l] | take_d1_valid | take_d2_valid
                      | (bnd_state != BND_IDLE) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (table_clk)
      );

      bsc_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (take_pending[l]),
        .test_enable (test_enable),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (take_slot_q == 6'(i)) begin
            tag_symbol[i] <= take_tag_q[6:3];
            tag_hi[i] <= take_tag_q[2:0];
          end
        end
      end

      // Slot status
      always_ff @(posedge table_clk) begin
        if (!rst_n) begin
          held <= '0;
          forced <= '0;
          selected <= '0;
          drained <= '0;
          take_d1_valid <= 1'b0;
          take_d2_valid <= 1'b0;
          drain_slot_q_valid <= 1'b0;
          front_valid <= 1'b0;
        end else begin
          take_d1_valid <= take_pending[l];
          if (stream_clear) begin
            front_valid <= 1'b0;
          end else if (drain_take[l]) begin
            front_valid <= 1'b1;
          end
          take_d2_valid <= take_d1_valid;
          for (int i = 0; i < SLOTS; i++) begin
            if (stream_clear) begin
              held[i] <= 1'b0;
              forced[i] <= 1'b0;
              selected[i] <= 1'b0;
              drained[i] <= 1'b0;
            end else if (take_pending[l] & (take_slot_q == 6'(i))) begin
              held[i] <= 1'b1;
              forced[i] <= 1'b0;
              selected[i] <= 1'b0;
              drained[i] <= 1'b0;
            end else begin
              if (held[i] & (mark_all | lane_force_mask[i])) begin
                forced[i] <= 1'b1;
              end
              if (drain_take[l] & (drain_slot[l] == 6'(i))) begin
                selected[i] <= 1'b1;
              end
              if (drain_done[l] & (drain_slot_q == 6'(i))) begin
                drained[i] <= 1'b1;
              end
            end
          end
          if (drain_take[l]) begin
            drain_slot_q_valid <= 1'b1;
          end else if (drain_done[l]) begin
            drain_slot_q_valid <= 1'b0;
          end
        end
      end

      always_ff @(posedge table_clk) begin
        take_d1_slot <= take_slot_q;
        take_d2_slot <= take_d1_slot;
        for (int k = 0; k < 4; k++) begin
          level1_q[k] <= level1[k];
        end
        frontier <= (level2[0] < level2[1]) ? level2[0] : level2[1];
        if (drain_take[l]) begin
          drain_slot_q <= drain_slot[l];
          front_key <= best_q[12:0];
        end
      end

      // Drain order tree

      function automatic logic [14:0] lower(input logic [14:0] a, input logic [14:0] b);
        if (a[14] & (~b[14] | (a[12:0] < b[12:0]))) begin
          return a;
        end
        return b;
      endfunction

      always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
          node1[i] = {held[i] & ~selected[i], complete[i], tag_symbol[i], tag_hi[i], 6'(i)};
        end
        for (int i = 0; i < 20; i++) begin
          node2[i] = lower(node1[2*i], node1[2*i+1]);
        end
        for (int i = 0; i < 10; i++) begin
          node3[i] = lower(node2[2*i], node2[2*i+1]);
        end
        for (int i = 0; i < 5; i++) begin
          node4[i] = lower(node3_q[2*i], node3_q[2*i+1]);
        end
        node5[0] = lower(node4[0], node4[1]);
        node5[1] = lower(node4[2], node4[3]);
        node5[2] = node4[4];
        node6[0] = lower(node5_q[0], node5_q[1]);
        node6[1] = node5_q[2];
        node7 = lower(node6[0], node6[1]);
      end

      always_ff @(posedge table_clk) begin
        if (!rst_n) begin
          for (int i = 0; i < 10; i++) begin
            node3_q[i] <= '0;
          end
          for (int i = 0; i < 3; i++) begin
            node5_q[i] <= '0;
          end
          best_q <= '0;
        end else begin
          for (int i = 0; i < 10; i++) begin
            node3_q[i] <= node3[i];
          end
          for (int i = 0; i < 3; i++) begin
            node5_q[i] <= node5[i];
          end
          best_q <= node7;
        end
      end

      // The result is three cycles old. A PRB taken by the drain stays behind drain_slot_q_valid
      // until the tree has moved on, and no complete PRB turns incomplete before it is taken.
      assign best_receiving = receiving[l] & (receive_slot == best_q[5:0]);
      assign drain_avail[l] = best_q[14] & best_q[13] & ~best_receiving & ~drain_slot_q_valid;
      assign prefix_ready[l] = ~(best_q[14] & best_q[13]);
      assign force_ready[l] = ~lane_force | prefix_ready[l];
      assign drain_slot[l] = best_q[5:0];
      assign drain_symbol[l] = best_q[12:9];
      assign drain_hi[l] = best_q[8:6];

    end
  endgenerate

  // STREAM UPDATES
  // A section restarts its stream's symbol as soon as its first sample is at the head, because
  // the PRBs that this completes must drain before that sample is admitted. Ends and progress
  // take short pop conditions.
  logic       stream_clk;
  logic       take_clk;
  logic       start_now;
  logic       start_pending;
  logic [2:0] start_stream;
  logic [3:0] start_symbol;
  logic       last_pop;

  // A stream that steps back a symbol passes fewer PRBs. What was complete before must first be
  // handed to the drains.
  assign regress = started[h_stream] & (h_symbol < cur_symbol[h_stream]);
  assign regress_ready = ~regress | (settled & (&prefix_ready));
  assign start_now = is_sample & h_sec_first & symbol_change & ~start_pending & regress_ready;
  assign last_pop = is_sample & h_prb_last & (hold_count == 2'd0) & ~steal_now;

  bsc_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (head_valid | start_pending | (|take_pending) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      take_pending <= '0;
    end else begin
      start_pending <= start_now;
      take_pending <= take_event;
    end
  end

  always_ff @(posedge take_clk) begin
    start_stream <= h_stream;
    start_symbol <= h_symbol;
    take_slot_q <= h_lo;
    take_tag_q <= h_prb_tag;
  end

  bsc_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (head_valid | start_pending | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      started <= '0;
    end else if (stream_clear) begin
      started <= '0;
    end else begin
      if (start_pending) begin
        started[start_stream] <= 1'b1;
      end
      if (zero_pop) begin
        started[h_stream] <= 1'b1;
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    if (start_pending) begin
      cur_symbol[start_stream] <= start_symbol;
      limit[start_stream] <= 9'd0;
    end
    if (zero_pop) begin
      cur_symbol[h_stream] <= h_symbol;
      limit[h_stream] <= LIMIT_END;
    end else if (last_pop & (h_limit_next > limit[h_stream])) begin
      limit[h_stream] <= h_limit_next;
    end
  end

  // PRB DECISIONS HELD FOR THE REST OF THE PRB
  logic decision_clk;

  bsc_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      ((sample_pop & (h_prb_first | h_prb_last)) | stream_clear | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (!rst_n) begin
      stored_take <= '0;
      stored_first <= '0;
      stored_late <= 1'b0;
      receiving <= '0;
    end else if (stream_clear) begin
      receiving <= '0;
    end else if (sample_pop & h_prb_first) begin
      stored_take <= dec_take;
      stored_first <= dec_first;
      stored_late <= |dec_late;
      receiving <= dec_take;
    end else if (sample_pop & h_prb_last) begin
      receiving <= '0;
    end
  end

  always_ff @(posedge decision_clk) begin
    if (sample_pop & h_prb_first) begin
      receive_slot <= h_lo;
    end
  end

  // BOUNDARY, HOLD AND STEAL CONTROL
  logic control_clk;
  logic lanes_drained;

  assign lanes_drained = ~(|lane_work) & (&drain_idle);

  bsc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (head_valid | (bnd_state != BND_IDLE) | (hold_count != 2'd0) | (steal_count != 3'd0)
                  | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      bnd_state <= BND_IDLE;
      hold_count <= 2'd0;
      settle_count <= 4'd0;
      steal_count <= 3'd0;
    end else begin
      case (bnd_state)
        BND_IDLE: begin
          if (is_slot & (hold_count == 2'd0)) begin
            bnd_state <= BND_END;
          end
        end
        BND_END: begin
          bnd_state <= BND_DRAIN;
        end
        BND_DRAIN: begin
          if (lanes_drained) begin
            bnd_state <= commit_armed ? BND_EGRESS : BND_CLEAR;
          end
        end
        BND_EGRESS: begin
          if (egress_empty) begin
            bnd_state <= BND_APPLY;
          end
        end
        BND_APPLY: begin
          bnd_state <= BND_CLEAR;
        end
        default: begin
          bnd_state <= BND_IDLE;
        end
      endcase

      // Completion and the slot lookup lag the stream state, so tokens hold the next admission
      if (zero_pop) begin
        hold_count <= 2'd3;
      end else if (slot_pop) begin
        hold_count <= 2'd1;
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end

      if (head_pop | force_request | start_pending) begin
        settle_count <= 4'd0;
      end else if (~settled) begin
        settle_count <= settle_count + 4'd1;
      end

      if (steal_now) begin
        steal_count <= 3'd6;
      end else if (steal_count != 3'd0) begin
        steal_count <= steal_count - 3'd1;
      end
    end
  end

  assign commit_apply = bnd_state == BND_APPLY;
  assign boundary_done = slot_pop;

  // BROADCAST OUTPUT
  logic out_ctrl_clk;
  logic out_data_clk;
  logic switch_d1;

  bsc_clock_gate u_out_ctrl_gate (
    .clk         (clk),
    .enable      (sample_pop | out_valid | switch_d1 | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_ctrl_clk)
  );

  bsc_clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (sample_pop & ((|take_now) | h_switch)),
    .test_enable (test_enable),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_ctrl_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_take <= '0;
      out_switch <= 1'b0;
      switch_d1 <= 1'b0;
      late_event <= 1'b0;
    end else begin
      late_event <= sample_pop & late_now;
      out_valid <= sample_pop;
      out_take <= sample_pop ? take_now : '0;
      out_switch <= sample_pop & h_switch;
      switch_d1 <= out_valid & out_switch;
    end
  end

  always_ff @(posedge out_data_clk) begin
    out_data <= h_data;
    out_odd <= h_odd;
    out_addr <= h_addr;
    out_first <= first_now;
  end

  assign weight_used = switch_d1;

  // EVENTS
  logic                        event_clk;
  logic                        force_d1;
  logic [7:0]                  overrun_sum;
  logic [LANES-1:0][SLOTS-1:0] force_mask_q;

  always_comb begin
    overrun_sum = 8'd0;
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < SLOTS; i++) begin
        overrun_sum = overrun_sum + {7'd0, force_mask_q[k][i]};
      end
    end
  end

  bsc_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (force_request | force_apply | force_d1 | (overrun_add != 8'd0) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      force_apply <= 1'b0;
      force_lanes <= '0;
      force_d1 <= 1'b0;
      force_mask_q <= '0;
      overrun_add <= 8'd0;
    end else begin
      force_apply <= force_request;
      force_lanes <= dec_force;
      force_d1 <= force_apply;
      force_mask_q <= force_mask;
      overrun_add <= force_d1 ? overrun_sum : 8'd0;
    end
  end

endmodule
