module host_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  input  logic              dma_in_valid,
  output logic              dma_in_ready,
  input  logic [1023:0]     dma_in_data,
  input  logic [63:0]       dma_in_desc,
  input  logic              dma_in_start,
  input  logic              dma_in_end,

  input  logic [7:0]        tx_epoch,

  output logic [2:0]        buffer_wen,
  output logic [2:0][6:0]   buffer_waddr,
  output logic [23:0][63:0] buffer_wdata,

  output logic              message_done,
  input  logic              message_free,
  input  logic [1:0]        read_slot,
  output logic [63:0]       head_desc,
  output logic [15:0]       head_seq,
  output logic [7:0]        head_epoch,

  output logic              event_dma_error
);

  // beat phases in which a group takes the low half of the beat, and in which it takes nothing
  localparam logic [2:0][1:0] LOW_PHASE = {2'd1, 2'd2, 2'd0};
  localparam logic [2:0][1:0] IDLE_PHASE = {2'd0, 2'd1, 2'd2};

  logic          take;
  logic [1023:0] beat_data;
  logic [63:0]   beat_desc;
  logic          beat_start;
  logic          beat_end;
  logic [1:0]    beat_phase;
  logic [3:0]    beat_pair;
  logic [1:0]    write_slot;
  logic [1:0]    phase_next;
  logic [3:0]    pair_next;
  logic [1:0]    slot_next;
  logic          first_beat;
  logic          last_beat;
  logic          accept;
  logic          ready;
  logic          first_next;
  logic [2:0]    owned;
  logic [2:0]    owned_next;
  logic [15:0]   sequence_number;
  logic [5:0]    write_pair;
  logic [2:0]    write_odd;
  logic [23:0]   low_half;
  logic [63:0]   header_desc [4];
  logic [15:0]   header_seq [4];
  logic [7:0]    header_epoch [4];

  // port register, loaded in every cycle so that each port pin sees one flop
  always_ff @(posedge clk) begin
    beat_data <= dma_in_data;
    beat_desc <= dma_in_desc;
    beat_start <= dma_in_start;
    beat_end <= dma_in_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      take <= 1'b0;
    else
      take <= accept;
  end

  // beat position, three beats to a row pair
  assign first_beat = (beat_phase == 2'd0) && (beat_pair == 4'd0);
  assign last_beat = (beat_phase == 2'd2) && (beat_pair == 4'd15);

  assign phase_next = !take ? beat_phase : (beat_phase == 2'd2) ? 2'd0 : beat_phase + 2'd1;
  assign pair_next = (take && (beat_phase == 2'd2)) ? beat_pair + 4'd1 : beat_pair;
  assign slot_next = (take && last_beat) ? write_slot + 2'd1 : write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_phase <= 2'd0;
      beat_pair <= 4'd0;
      write_slot <= 2'd0;
    end else begin
      beat_phase <= phase_next;
      beat_pair <= pair_next;
      write_slot <= slot_next;
    end
  end

  // message slots held by the ingress or the encoder
  assign owned_next = owned - {2'b00, message_free} + {2'b00, take & first_beat};

  // the ready flop clears at the second edge of a reset, so the port reset masks it before that
  assign dma_in_ready = ready & port_rst_n;

  // the next beat is beat 0 when nothing is taken at beat 0, or when beat 47 is taken. ready
  // and take are the only flops that see the port's valid
  assign accept = dma_in_valid & dma_in_ready;
  assign first_next = accept ? ((phase_next == 2'd2) && (pair_next == 4'd15)) : ((phase_next == 2'd0) && (pair_next == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= 3'd0;
      ready <= 1'b0;
    end else begin
      owned <= owned_next;
      ready <= !first_next || (owned_next != 3'd4);
    end
  end

  // write address and data selects of the next beat, one select per SRAM next to it
  always_ff @(posedge clk) begin
    write_pair <= {slot_next, pair_next};
    write_odd <= {phase_next == 2'd2, phase_next == 2'd2, phase_next == 2'd1};
  end

  for (genvar ram = 0; ram < 24; ram++) begin : gen_select
    always_ff @(posedge clk)
      low_half[ram] <= (phase_next == LOW_PHASE[ram / 8]);
  end

  // group 0 holds row bytes 0-63, group 1 bytes 64-127, group 2 bytes 128-191
  for (genvar group = 0; group < 3; group++) begin : gen_group
    assign buffer_wen[group] = take && (beat_phase != IDLE_PHASE[group]);
    assign buffer_waddr[group] = {write_pair, write_odd[group]};
  end

  for (genvar ram = 0; ram < 24; ram++) begin : gen_data
    assign buffer_wdata[ram] = low_half[ram] ? beat_data[64*(ram%8) +: 64] : beat_data[512 + 64*(ram%8) +: 64];
  end

  // message header store
  always_ff @(posedge clk) begin
    if (take && first_beat) begin
      header_desc[write_slot] <= beat_desc;
      header_seq[write_slot] <= sequence_number;
      header_epoch[write_slot] <= tx_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_number <= 16'd0;
    else if (take && first_beat)
      sequence_number <= sequence_number + 16'd1;
  end

  assign head_desc = header_desc[read_slot];
  assign head_seq = header_seq[read_slot];
  assign head_epoch = header_epoch[read_slot];

  // the ingress keeps its own beat count, misplaced flags are only counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_done <= 1'b0;
      event_dma_error <= 1'b0;
    end else begin
      message_done <= take & last_beat;
      event_dma_error <= take & ((beat_start != first_beat) | (beat_end != last_beat));
    end
  end

  ready_low_at_beat0 : assert property (@(posedge clk) disable iff (!rst_n) !ready |-> ((phase_next == 2'd0) && (pair_next == 4'd0)));
  ready_holds_room : assert property (@(posedge clk) disable iff (!rst_n) !(take && first_beat && (owned - {2'b00, message_free}) == 3'd4));

endmodule
