module frag_tracker
  import ecte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [RAILS-1:0]                  arr_valid,
  output logic [RAILS-1:0]                  arr_ready,
  input  logic [RAILS-1:0][SEQ_BITS-1:0]    arr_seq,
  input  logic [RAILS-1:0][EPOCH_BITS-1:0]  arr_epoch,
  input  logic [RAILS-1:0][DESC_BITS-1:0]   arr_desc,
  input  logic [RAILS-1:0][2:0]             arr_slot,
  input  logic [RAILS-1:0][1:0]             arr_status,
  output logic [RAILS-1:0]                  arr_free_valid,
  output logic [RAILS-1:0][2:0]             arr_free_slot,
  input  logic [RAILS-1:0]                  rail_full,
  input  logic [23:0]                       timeout,
  input  logic                              decode_stall,
  output logic                              grant_valid,
  input  logic                              grant_ready,
  output logic                              grant_lost,
  output logic [3:0]                        grant_tslot,
  output logic [SEQ_BITS-1:0]               grant_seq,
  output logic [EPOCH_BITS-1:0]             grant_epoch,
  output logic [RAILS-1:0]                  grant_arrived,
  output logic [RAILS-1:0]                  grant_use,
  output logic [2:0]                        grant_u1,
  output logic [2:0]                        grant_u2,
  output logic [RAILS-1:0][2:0]             grant_slot,
  output logic                              desc_valid,
  output logic [DESC_BITS-1:0]              desc,
  output logic [RAILS-1:0]                  count_good,
  output logic [RAILS-1:0]                  count_bad,
  output logic                              count_discard
);

  localparam int SLOTS = TRACK_SLOTS;
  localparam int HIGH_BITS = SEQ_BITS - 4;
  localparam int BSLOT_BITS = $clog2(BUF_SLOTS);

  // serial order: a later epoch is newer, and within one epoch a sequence
  // number less than half the space ahead
  function automatic logic newer_high(input logic [EPOCH_BITS-1:0] epoch_a,
                                      input logic [HIGH_BITS-1:0] high_a,
                                      input logic [EPOCH_BITS-1:0] epoch_b,
                                      input logic [HIGH_BITS-1:0] high_b);
    logic [EPOCH_BITS-1:0] epoch_step;
    logic [HIGH_BITS-1:0] high_step;
    epoch_step = epoch_a - epoch_b;
    high_step = high_a - high_b;
    if (epoch_step != '0)
      newer_high = ~epoch_step[EPOCH_BITS-1];
    else
      newer_high = (high_step != '0) & ~high_step[HIGH_BITS-1];
  endfunction

  function automatic logic newer_full(input logic [EPOCH_BITS-1:0] epoch_a,
                                      input logic [SEQ_BITS-1:0] seq_a,
                                      input logic [EPOCH_BITS-1:0] epoch_b,
                                      input logic [SEQ_BITS-1:0] seq_b);
    logic [EPOCH_BITS-1:0] epoch_step;
    logic [SEQ_BITS-1:0] seq_step;
    epoch_step = epoch_a - epoch_b;
    seq_step = seq_a - seq_b;
    if (epoch_step != '0)
      newer_full = ~epoch_step[EPOCH_BITS-1];
    else
      newer_full = (seq_step != '0) & ~seq_step[SEQ_BITS-1];
  endfunction

  // counts of missing rails as thresholds (at least 1, 2, 3), from two groups
  // of four; a message of eight rails is complete with at most two missing
  function automatic logic [2:0] missing_four(input logic [3:0] arrived);
    logic [3:0] gap;
    gap = ~arrived;
    missing_four[0] = |gap;
    missing_four[1] = (gap[0] & (gap[1] | gap[2] | gap[3])) | (gap[1] & (gap[2] | gap[3])) |
                      (gap[2] & gap[3]);
    missing_four[2] = (gap[0] & gap[1] & (gap[2] | gap[3])) | (gap[2] & gap[3] & (gap[0] | gap[1]));
  endfunction

  function automatic logic [1:0] missing(input logic [RAILS-1:0] arrived);
    logic [2:0] low;
    logic [2:0] high;
    low = missing_four(arrived[3:0]);
    high = missing_four(arrived[7:4]);
    missing[0] = low[1] | high[1] | (low[0] & high[0]);
    missing[1] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
  endfunction

  function automatic logic [2:0] lowest_rail(input logic [RAILS-1:0] rails);
    lowest_rail = 3'd7;
    for (int rail = RAILS - 1; rail >= 0; rail--)
      if (rails[rail])
        lowest_rail = 3'(rail);
  endfunction

  function automatic logic [2:0] highest_rail(input logic [RAILS-1:0] rails);
    highest_rail = 3'd0;
    for (int rail = 0; rail < RAILS; rail++)
      if (rails[rail])
        highest_rail = 3'(rail);
  endfunction

  // bits above the lowest set bit, by a parallel prefix of log2 depth
  function automatic logic [SLOTS-1:0] above(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] spread;
    spread = request << 1;
    for (int span = 1; span < SLOTS; span = span * 2)
      spread = spread | (spread << span);
    above = spread;
  endfunction

  // arrival registers
  logic [RAILS-1:0]                  arrival_valid;
  logic [RAILS-1:0][EPOCH_BITS-1:0]  arrival_epoch;
  logic [RAILS-1:0][SEQ_BITS-1:0]    arrival_seq;
  logic [RAILS-1:0][BSLOT_BITS-1:0]  arrival_slot;
  logic [RAILS-1:0][DESC_BITS-1:0]   arrival_desc;
  logic [RAILS-1:0][SLOTS-1:0]       arrival_onehot;
  logic [RAILS-1:0][3:0]             arrival_tslot;
  logic [RAILS-1:0]                  arrival_pending;
  logic [RAILS-1:0]                  act_join;
  logic [RAILS-1:0]                  act_discard;
  logic [RAILS-1:0]                  act_allocate;
  logic [RAILS-1:0]                  act_end;
  logic [RAILS-1:0]                  waiting;
  logic [RAILS-1:0]                  delivered_valid;
  logic [RAILS-1:0]                  rail_full_seen;
  logic                              decode_stall_seen;

  // tracker slots
  logic [SLOTS-1:0]                       slot_busy;
  logic [SLOTS-1:0]                       slot_ended;
  logic [SLOTS-1:0]                       slot_written;
  logic [SLOTS-1:0]                       slot_expired;
  logic [SLOTS-1:0][EPOCH_BITS-1:0]       slot_epoch;
  logic [SLOTS-1:0][HIGH_BITS-1:0]        slot_high;
  logic [SLOTS-1:0][RAILS-1:0]            slot_arrived;
  logic [SLOTS-1:0][RAILS-1:0]            slot_passed;
  logic [SLOTS-1:0][RAILS-1:0][BSLOT_BITS-1:0] slot_bslot;
  logic [SLOTS-1:0]                       last_valid;
  logic [SLOTS-1:0][EPOCH_BITS-1:0]       last_epoch;
  logic [SLOTS-1:0][HIGH_BITS-1:0]        last_high;
  logic [SLOTS-1:0]                       priority_mask;
  logic [3:0]                             scan;
  logic [23:0]                            idle_count;

  // combinational
  logic [RAILS-1:0]                  accept;
  logic [RAILS-1:0]                  accept_good;
  logic [RAILS-1:0]                  discard;
  logic [RAILS-1:0]                  allocate;
  logic [RAILS-1:0]                  consumed;
  logic [RAILS-1:0]                  blocked;
  logic [RAILS-1:0]                  changed_slot;
  logic [RAILS-1:0]                  class_join;
  logic [RAILS-1:0]                  class_discard;
  logic [RAILS-1:0]                  class_allocate;
  logic [RAILS-1:0]                  class_wait;
  logic [RAILS-1:0]                  class_end;
  logic [RAILS-1:0]                  compared_next;
  logic [RAILS-1:0]                  pending_next;
  logic [SLOTS-1:0][RAILS-1:0]       join_bits;
  logic [SLOTS-1:0][RAILS-1:0]       arrived_new;
  logic [SLOTS-1:0][RAILS-1:0][BSLOT_BITS-1:0] bslot_new;
  logic [SLOTS-1:0][RAILS-1:0]       allocate_bits;
  logic [SLOTS-1:0][RAILS-1:0]       use_new;
  logic [SLOTS-1:0][2:0]             u1_new;
  logic [SLOTS-1:0][2:0]             u2_new;
  logic [SLOTS-1:0][1:0]             gaps;
  logic [SLOTS-1:0]                  complete;
  logic [SLOTS-1:0]                  ready;
  logic [SLOTS-1:0]                  select;
  logic                              select_any;
  logic [3:0]                        select_tslot;
  logic [SLOTS-1:0]                  allocated;
  logic [SLOTS-1:0]                  changed;
  logic [SLOTS-1:0]                  end_hit;
  logic [SLOTS-1:0]                  written_hit;
  logic [SLOTS-1:0]                  expire;
  logic [SLOTS-1:0]                  run;
  logic [SLOTS-1:0][EPOCH_BITS-1:0]  allocate_epoch;
  logic [SLOTS-1:0][HIGH_BITS-1:0]   allocate_high;
  logic [RAILS-1:0]                  scan_passed;
  logic                              idle_clear;
  logic                              handshake;
  logic                              write_done;
  logic [2:0]                        write_rail;
  logic [3:0]                        write_tslot;

  assign arr_ready = ~arrival_valid;
  assign accept = arr_valid & arr_ready;
  assign handshake = grant_valid & grant_ready;

  for (genvar rail = 0; rail < RAILS; rail++) begin : g_accept
    assign accept_good[rail] = accept[rail] & (arr_status[rail] == 2'd0);
    assign arrival_tslot[rail] = arrival_seq[rail][3:0];
  end

  // one discard a cycle, so that the discard count sees every one
  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int rail = 0; rail < RAILS; rail++) begin
      discard[rail] = act_discard[rail] & ~earlier;
      earlier = earlier | act_discard[rail];
    end
  end

  // one allocation per tracker slot a cycle, the lowest rail first; the
  // others compare again against the new message
  always_comb begin
    allocate = act_allocate;
    for (int rail = 1; rail < RAILS; rail++)
      for (int lower = 0; lower < rail; lower++)
        if (act_allocate[lower] && arrival_seq[lower][3:0] == arrival_seq[rail][3:0])
          allocate[rail] = 1'b0;
  end

  // bitmap update and complete-or-timeout test
  for (genvar tslot = 0; tslot < SLOTS; tslot++) begin : g_test
    for (genvar rail = 0; rail < RAILS; rail++) begin : g_rail
      assign join_bits[tslot][rail] = act_join[rail] & arrival_onehot[rail][tslot];
      assign allocate_bits[tslot][rail] = allocate[rail] & arrival_onehot[rail][tslot];
      assign bslot_new[tslot][rail] = join_bits[tslot][rail] | allocate_bits[tslot][rail] ?
                                      arrival_slot[rail] : slot_bslot[tslot][rail];
    end

    assign arrived_new[tslot] = slot_arrived[tslot] | join_bits[tslot];
    assign gaps[tslot] = missing(arrived_new[tslot]);
    assign complete[tslot] = ~gaps[tslot][1];
    assign ready[tslot] = slot_busy[tslot] & slot_written[tslot] &
                          (complete[tslot] | slot_expired[tslot] | slot_ended[tslot]);
    assign allocated[tslot] = |allocate_bits[tslot];
    assign changed[tslot] = allocated[tslot] | select[tslot];
    assign written_hit[tslot] = write_done & (write_tslot == 4'(tslot));

    // the first six arrived, data rails first; the two left out are the
    // missing rails, filled up from rail 7 and then rail 6
    assign u1_new[tslot] = lowest_rail(~arrived_new[tslot] | 8'h40);
    assign u2_new[tslot] = highest_rail(~arrived_new[tslot] | (gaps[tslot][0] ? 8'h00 : 8'h80));
    for (genvar rail = 0; rail < RAILS; rail++) begin : g_use
      assign use_new[tslot][rail] = complete[tslot] & (u1_new[tslot] != 3'(rail)) &
                                    (u2_new[tslot] != 3'(rail));
    end

    always_comb begin
      allocate_epoch[tslot] = '0;
      allocate_high[tslot] = '0;
      end_hit[tslot] = 1'b0;
      for (int rail = 0; rail < RAILS; rail++) begin
        if (allocate_bits[tslot][rail]) begin
          allocate_epoch[tslot] = allocate_epoch[tslot] | arrival_epoch[rail];
          allocate_high[tslot] = allocate_high[tslot] | arrival_seq[rail][SEQ_BITS-1:4];
        end
        end_hit[tslot] = end_hit[tslot] | (act_end[rail] & arrival_onehot[rail][tslot]);
      end
    end
  end

  // grant, round robin from the slot after the last one granted
  always_comb begin
    logic [SLOTS-1:0] masked;
    masked = ready & priority_mask;
    select_any = ~grant_valid & (|ready);
    if (grant_valid)
      select = '0;
    else if (|masked)
      select = masked & ~above(masked);
    else
      select = ready & ~above(ready);
    select_tslot = '0;
    for (int tslot = 0; tslot < SLOTS; tslot++)
      if (select[tslot])
        select_tslot = select_tslot | 4'(tslot);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      priority_mask <= '0;
    end else if (select_any) begin
      grant_valid <= 1'b1;
      priority_mask <= above(select);
    end else if (handshake) begin
      grant_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_any) begin
      grant_lost <= 1'b0;
      grant_epoch <= '0;
      grant_arrived <= '0;
      grant_use <= '0;
      grant_u1 <= '0;
      grant_u2 <= '0;
      grant_slot <= '0;
      grant_tslot <= select_tslot;
      grant_seq[3:0] <= select_tslot;
      grant_seq[SEQ_BITS-1:4] <= '0;
      for (int tslot = 0; tslot < SLOTS; tslot++) begin
        if (select[tslot]) begin
          grant_lost <= ~complete[tslot];
          grant_epoch <= slot_epoch[tslot];
          grant_seq[SEQ_BITS-1:4] <= slot_high[tslot];
          grant_arrived <= arrived_new[tslot];
          grant_use <= use_new[tslot];
          grant_u1 <= u1_new[tslot];
          grant_u2 <= u2_new[tslot];
          grant_slot <= bslot_new[tslot];
        end
      end
    end
  end

  // message timers pause while the grant waits, while the egress has no
  // credit, and while a rail that may still bring the message is blocked
  for (genvar rail = 0; rail < RAILS; rail++) begin : g_blocked
    assign blocked[rail] = rail_full_seen[rail] | waiting[rail];
  end

  for (genvar tslot = 0; tslot < SLOTS; tslot++) begin : g_timer
    assign run[tslot] = slot_busy[tslot] & ~grant_valid & ~decode_stall_seen &
                        ~|(~slot_arrived[tslot] & ~slot_passed[tslot] & blocked);

    frag_tracker_timer u_timer (
      .clk    (clk),
      .load   (allocated[tslot]),
      .timeout(timeout),
      .run    (run[tslot]),
      .expire (expire[tslot])
    );
  end

  // scanner of rails that have delivered the scanned slot's message or a
  // newer one; the arrival register keeps the last record after it is used
  always_comb begin
    logic [EPOCH_BITS-1:0] epoch;
    logic [SEQ_BITS-1:0] seq;
    epoch = slot_epoch[scan];
    seq = {slot_high[scan], scan};
    for (int rail = 0; rail < RAILS; rail++)
      scan_passed[rail] = delivered_valid[rail] &
                          ~newer_full(epoch, seq, arrival_epoch[rail], arrival_seq[rail]);
  end

  // last finished records are forgotten after the tracker has been idle for a timeout
  assign idle_clear = ~|slot_busy & ~|arrival_valid & (idle_count == 24'd1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_count <= '0;
    else if (|slot_busy || |arrival_valid)
      idle_count <= timeout;
    else if (idle_count != '0)
      idle_count <= idle_count - 24'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scan <= '0;
    else
      scan <= scan + 4'd1;
  end

  // slot update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_ended <= '0;
      slot_written <= '0;
      slot_expired <= '0;
      slot_arrived <= '0;
      slot_passed <= '0;
      last_valid <= '0;
    end else begin
      if (idle_clear)
        last_valid <= '0;
      for (int tslot = 0; tslot < SLOTS; tslot++) begin
        if (select[tslot]) begin
          slot_busy[tslot] <= 1'b0;
          slot_ended[tslot] <= 1'b0;
          slot_written[tslot] <= 1'b0;
          slot_expired[tslot] <= 1'b0;
          slot_arrived[tslot] <= '0;
          slot_passed[tslot] <= '0;
          last_valid[tslot] <= 1'b1;
        end else if (allocated[tslot]) begin
          slot_busy[tslot] <= 1'b1;
          slot_ended[tslot] <= 1'b0;
          slot_written[tslot] <= 1'b0;
          slot_expired[tslot] <= 1'b0;
          slot_arrived[tslot] <= allocate_bits[tslot];
          slot_passed[tslot] <= '0;
        end else if (slot_busy[tslot]) begin
          slot_arrived[tslot] <= arrived_new[tslot];
          if (end_hit[tslot])
            slot_ended[tslot] <= 1'b1;
          if (written_hit[tslot])
            slot_written[tslot] <= 1'b1;
          if (expire[tslot])
            slot_expired[tslot] <= 1'b1;
          if (scan == 4'(tslot))
            slot_passed[tslot] <= slot_passed[tslot] | scan_passed;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tslot = 0; tslot < SLOTS; tslot++) begin
      slot_bslot[tslot] <= bslot_new[tslot];
      if (allocated[tslot]) begin
        slot_epoch[tslot] <= allocate_epoch[tslot];
        slot_high[tslot] <= allocate_high[tslot];
      end
      if (select[tslot]) begin
        last_epoch[tslot] <= slot_epoch[tslot];
        last_high[tslot] <= slot_high[tslot];
      end
    end
  end

  // classification of each arrival against its tracker slot, one cycle
  // ahead of the action; a slot that is allocated or granted at the same
  // edge makes the rail compare again
  for (genvar rail = 0; rail < RAILS; rail++) begin : g_compare
    logic                  busy;
    logic                  has_rail;
    logic                  last_known;
    logic [EPOCH_BITS-1:0] epoch;
    logic [HIGH_BITS-1:0]  high;
    logic [EPOCH_BITS-1:0] old_epoch;
    logic [HIGH_BITS-1:0]  old_high;
    logic                  same;
    logic                  ahead;
    logic                  ahead_of_last;

    always_comb begin
      busy = 1'b0;
      has_rail = 1'b0;
      last_known = 1'b0;
      epoch = '0;
      high = '0;
      old_epoch = '0;
      old_high = '0;
      for (int tslot = 0; tslot < SLOTS; tslot++) begin
        if (arrival_onehot[rail][tslot]) begin
          busy = busy | slot_busy[tslot];
          has_rail = has_rail | slot_arrived[tslot][rail];
          last_known = last_known | last_valid[tslot];
          epoch = epoch | slot_epoch[tslot];
          high = high | slot_high[tslot];
          old_epoch = old_epoch | last_epoch[tslot];
          old_high = old_high | last_high[tslot];
        end
      end
    end

    assign same = arrival_epoch[rail] == epoch && arrival_seq[rail][SEQ_BITS-1:4] == high;
    assign ahead = newer_high(arrival_epoch[rail], arrival_seq[rail][SEQ_BITS-1:4], epoch, high);
    assign ahead_of_last = ~last_known |
                           newer_high(arrival_epoch[rail], arrival_seq[rail][SEQ_BITS-1:4],
                                      old_epoch, old_high);

    assign class_join[rail] = busy & same & ~has_rail;
    assign class_discard[rail] = busy ? (same ? has_rail : ~ahead) : ~ahead_of_last;
    assign class_allocate[rail] = ~busy & ahead_of_last;
    assign class_end[rail] = busy & ~same & ahead & (arrival_epoch[rail] != epoch);
    assign class_wait[rail] = busy & ~same & ahead & (arrival_epoch[rail] == epoch);

    assign changed_slot[rail] = |(arrival_onehot[rail] & changed);
    assign consumed[rail] = act_join[rail] | discard[rail] | (write_done & write_rail == 3'(rail));
    assign pending_next[rail] = arrival_pending[rail] | allocate[rail];
    assign compared_next[rail] = arrival_valid[rail] & ~consumed[rail] & ~pending_next[rail] &
                                 ~changed_slot[rail];
  end

  // arrival registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      arrival_pending <= '0;
      act_join <= '0;
      act_discard <= '0;
      act_allocate <= '0;
      act_end <= '0;
      waiting <= '0;
      delivered_valid <= '0;
      rail_full_seen <= '0;
      decode_stall_seen <= 1'b0;
      arr_free_valid <= '0;
      count_good <= '0;
      count_bad <= '0;
      count_discard <= 1'b0;
    end else begin
      act_join <= compared_next & class_join;
      act_discard <= compared_next & class_discard;
      act_allocate <= compared_next & class_allocate;
      act_end <= compared_next & class_end;
      waiting <= arrival_valid & ~consumed & ~pending_next & (class_wait | class_end);
      rail_full_seen <= rail_full;
      decode_stall_seen <= decode_stall;
      arr_free_valid <= discard;
      count_good <= accept_good;
      count_bad <= accept & ~accept_good;
      count_discard <= |discard;
      for (int rail = 0; rail < RAILS; rail++) begin
        if (consumed[rail]) begin
          arrival_valid[rail] <= 1'b0;
          arrival_pending[rail] <= 1'b0;
        end else if (accept_good[rail]) begin
          arrival_valid[rail] <= 1'b1;
          arrival_pending[rail] <= 1'b0;
          delivered_valid[rail] <= 1'b1;
        end else begin
          arrival_pending[rail] <= pending_next[rail];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < RAILS; rail++) begin
      arr_free_slot[rail] <= arrival_slot[rail];
      if (accept_good[rail]) begin
        arrival_epoch[rail] <= arr_epoch[rail];
        arrival_seq[rail] <= arr_seq[rail];
        arrival_slot[rail] <= arr_slot[rail];
        arrival_desc[rail] <= arr_desc[rail];
        arrival_onehot[rail] <= SLOTS'(1) << arr_seq[rail][3:0];
      end
    end
  end

  // descriptor RAM
  frag_tracker_desc u_desc (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_start   (select_any),
    .read_tslot   (select_tslot),
    .handshake    (handshake),
    .pending      (arrival_pending),
    .pending_tslot(arrival_tslot),
    .pending_desc (arrival_desc),
    .write_done   (write_done),
    .write_rail   (write_rail),
    .write_tslot  (write_tslot),
    .desc_valid   (desc_valid),
    .desc         (desc)
  );

  // assertions

  // an action always agrees with the classification against the slot as it is now
  for (genvar rail = 0; rail < RAILS; rail++) begin : g_check_rail
    logic [BUF_SLOTS-1:0][4:0] holders;

    always_comb begin
      logic held;
      for (int b = 0; b < BUF_SLOTS; b++) begin
        held = arrival_valid[rail] & ~arrival_pending[rail] & (arrival_slot[rail] == 3'(b));
        holders[b] = {4'd0, held};
        held = grant_valid & grant_arrived[rail] & (grant_slot[rail] == 3'(b));
        holders[b] = holders[b] + {4'd0, held};
        for (int tslot = 0; tslot < SLOTS; tslot++) begin
          held = slot_busy[tslot] & slot_arrived[tslot][rail] & (slot_bslot[tslot][rail] == 3'(b));
          holders[b] = holders[b] + {4'd0, held};
        end
      end
    end

    join_is_current: assert property (@(posedge clk) disable iff (!rst_n)
      act_join[rail] |-> class_join[rail]);
    discard_is_current: assert property (@(posedge clk) disable iff (!rst_n)
      act_discard[rail] |-> class_discard[rail]);
    allocate_is_current: assert property (@(posedge clk) disable iff (!rst_n)
      act_allocate[rail] |-> class_allocate[rail]);
    end_is_current: assert property (@(posedge clk) disable iff (!rst_n)
      act_end[rail] |-> class_end[rail]);

    // a buffer slot has one holder in the tracker, and comes back only once freed
    for (genvar b = 0; b < BUF_SLOTS; b++) begin : g_buffer
      one_holder: assert property (@(posedge clk) disable iff (!rst_n)
        holders[b] <= 5'd1);
    end
    handover_of_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
      accept_good[rail] |-> holders[arr_slot[rail]] == 5'd0);
    free_of_held_slot: assert property (@(posedge clk) disable iff (!rst_n)
      discard[rail] |-> holders[arrival_slot[rail]] == 5'd1);
  end

  one_discard_a_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(arr_free_valid));

  for (genvar tslot = 0; tslot < SLOTS; tslot++) begin : g_check_slot
    one_allocation: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(allocate_bits[tslot]));
    grant_after_descriptor: assert property (@(posedge clk) disable iff (!rst_n)
      select[tslot] |-> slot_written[tslot]);
  end

  grant_use_six: assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid |-> $countones(grant_use) == (grant_lost ? 0 : DATA_RAILS));
  grant_lost_short: assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid |-> grant_lost == ($countones(grant_arrived) < DATA_RAILS));
  grant_use_arrived: assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid |-> (grant_use & ~grant_arrived) == '0);
  grant_left_out: assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid && !grant_lost |-> grant_u1 < grant_u2 && !grant_use[grant_u1] && !grant_use[grant_u2]);
  grant_held: assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid && !grant_ready |=> grant_valid && $stable(grant_tslot) && $stable(grant_seq) &&
                                    $stable(grant_epoch) && $stable(grant_arrived) && $stable(grant_use));
  desc_three_after_grant: assert property (@(posedge clk) disable iff (!rst_n)
    desc_valid == $past(handshake, 3));

endmodule
