module host_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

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

  logic          accept;
  logic [1:0]    beat_phase;
  logic [3:0]    beat_pair;
  logic [1:0]    write_slot;
  logic          first_beat;
  logic          last_beat;
  logic [2:0]    owned;
  logic [2:0]    owned_kept;
  logic          room;
  logic [15:0]   sequence_number;
  logic          beat_clk;
  logic [1023:0] beat_data;
  logic [5:0]    write_pair;
  logic [2:0]    write_phase;
  logic [63:0]   header_desc [4];
  logic [15:0]   header_seq [4];
  logic [7:0]    header_epoch [4];

  assign accept = dma_in_valid & dma_in_ready;
  assign first_beat = (beat_phase == 2'd0) && (beat_pair == 4'd0);
  assign last_beat = (beat_phase == 2'd2) && (beat_pair == 4'd15);

  // beat position, three beats to a row pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_phase <= 2'd0;
      beat_pair <= 4'd0;
      write_slot <= 2'd0;
    end else if (accept) begin
      beat_phase <= (beat_phase == 2'd2) ? 2'd0 : beat_phase + 2'd1;
      if (beat_phase == 2'd2)
        beat_pair <= beat_pair + 4'd1;
      if (last_beat)
        write_slot <= write_slot + 2'd1;
    end
  end

  // message slots held by the ingress or the encoder
  assign owned_kept = owned - {2'b00, message_free};
  assign room = (owned_kept != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= 3'd0;
      dma_in_ready <= 1'b0;
    end else begin
      owned <= owned_kept + {2'b00, accept & first_beat};
      dma_in_ready <= accept ? (!last_beat || room) : (!first_beat || room);
    end
  end

  // beat register
  ecte_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk)
    beat_data <= dma_in_data;

  // buffer write, group 0 holds row bytes 0-63, group 1 bytes 64-127, group 2 bytes 128-191
  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_wen <= 3'b000;
    else if (!accept)
      buffer_wen <= 3'b000;
    else if (beat_phase == 2'd0)
      buffer_wen <= 3'b011;
    else if (beat_phase == 2'd1)
      buffer_wen <= 3'b101;
    else
      buffer_wen <= 3'b110;
  end

  // beat phase one-hot, it picks the row of each group and the half of the beat it takes
  always_ff @(posedge clk) begin
    write_pair <= {write_slot, beat_pair};
    write_phase <= {beat_phase == 2'd2, beat_phase == 2'd1, beat_phase == 2'd0};
  end

  assign buffer_waddr[0] = {write_pair, write_phase[1]};
  assign buffer_waddr[1] = {write_pair, write_phase[2]};
  assign buffer_waddr[2] = {write_pair, write_phase[2]};

  for (genvar word = 0; word < 8; word++) begin : gen_word
    assign buffer_wdata[word] = write_phase[0] ? beat_data[64*word +: 64] : beat_data[512 + 64*word +: 64];
    assign buffer_wdata[8 + word] = write_phase[2] ? beat_data[64*word +: 64] : beat_data[512 + 64*word +: 64];
    assign buffer_wdata[16 + word] = write_phase[1] ? beat_data[64*word +: 64] : beat_data[512 + 64*word +: 64];
  end

  // message header store
  always_ff @(posedge clk) begin
    if (accept && first_beat) begin
      header_desc[write_slot] <= dma_in_desc;
      header_seq[write_slot] <= sequence_number;
      header_epoch[write_slot] <= tx_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_number <= 16'd0;
    else if (accept && first_beat)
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
      message_done <= accept & last_beat;
      event_dma_error <= accept & ((dma_in_start != first_beat) | (dma_in_end != last_beat));
    end
  end

endmodule
