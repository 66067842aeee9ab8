module rx_framer
  import ecte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            rail_index,
  input  logic                  rx_enable,

  input  logic                  rail_rx_valid,
  output logic                  rail_rx_ready,
  input  logic [WORD_BITS-1:0]  rail_rx_data,
  input  logic                  rail_rx_start,
  input  logic                  rail_rx_end,
  input  logic [5:0]            rail_rx_bytes,

  input  logic [BUF_SLOTS-1:0]  slot_free,
  input  logic [2:0]            records_used,
  output logic                  record_push,
  output logic                  record_fill,
  output logic [SEQ_BITS-1:0]   record_seq,
  output logic [EPOCH_BITS-1:0] record_epoch,
  output logic [DESC_BITS-1:0]  record_desc,
  output logic [2:0]            record_slot,
  output logic [1:0]            record_status,

  output logic [1:0]            write_enable,
  output logic [6:0]            write_address,
  output logic [WORD_BITS-1:0]  write_data
);

  localparam logic [5:0] HEADER_BEAT = 6'd0;
  localparam logic [5:0] TRAILER_BEAT = 6'd33;
  localparam logic [5:0] OVERLONG_BEAT = 6'd34;
  localparam logic [5:0] FULL_BYTES = 6'd32;
  localparam logic [5:0] TRAILER_BYTES = 6'd4;
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_CRC = 2'd1;
  localparam logic [1:0] STATUS_FORMAT = 2'd2;
  localparam logic [1:0] STATUS_INDEX = 2'd3;

  logic                 accept;
  logic                 beat_clk;
  logic                 beat_valid;
  logic [WORD_BITS-1:0] beat_data;
  logic                 beat_start;
  logic                 beat_end;
  logic [5:0]           beat_bytes;

  logic [5:0]           beat_index;
  logic                 first_beat;
  logic                 data_beat;
  logic                 trailer_beat;
  logic                 overlong_beat;

  logic [5:0]           expected_bytes;
  logic                 start_error;
  logic                 end_error;
  logic                 bytes_error;
  logic                 beat_error;
  logic                 format_error;
  logic                 frame_error;
  logic                 index_error;
  logic                 crc_error;
  logic [31:0]          crc;
  logic [31:0]          crc_seed;
  logic [31:0]          crc_next;

  logic                 header_load;
  logic                 header_clk;
  logic [2:0]           lowest_free;
  logic [2:0]           frame_slot;
  logic [4:0]           frame_row;
  logic                 write_beat;

  logic                 in_frame;
  logic                 in_frame_next;
  logic                 framer_busy;
  logic [2:0]           current_slot;
  logic [BUF_SLOTS-1:0] current_mask;
  logic [BUF_SLOTS-1:0] spare_slots;
  logic [2:0]           records_ahead;
  logic                 record_room;
  logic                 ready_next;

  // port register
  assign accept = rail_rx_valid & rail_rx_ready;

  ecte_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= rail_rx_data;
    beat_start <= rail_rx_start;
    beat_end <= rail_rx_end;
    beat_bytes <= rail_rx_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // beat position
  assign first_beat = beat_index == HEADER_BEAT;
  assign trailer_beat = beat_index == TRAILER_BEAT;
  assign overlong_beat = beat_index == OVERLONG_BEAT;
  assign data_beat = !first_beat && beat_index < TRAILER_BEAT;

  // frame checks
  assign expected_bytes = trailer_beat ? TRAILER_BYTES : FULL_BYTES;
  assign start_error = beat_start != first_beat;
  assign end_error = beat_end != trailer_beat;
  assign bytes_error = beat_bytes != expected_bytes;
  assign beat_error = start_error | end_error | bytes_error | overlong_beat;
  assign frame_error = format_error | beat_error;
  assign crc_error = beat_data[31:0] != ~crc;

  always_comb begin
    if (frame_error)
      record_status = STATUS_FORMAT;
    else if (crc_error)
      record_status = STATUS_CRC;
    else if (index_error)
      record_status = STATUS_INDEX;
    else
      record_status = STATUS_GOOD;
  end

  assign crc_seed = first_beat ? 32'hffffffff : crc;

  crc32 u_crc (
    .crc_in  (crc_seed),
    .data    (beat_data),
    .crc_out (crc_next)
  );

  // a frame ends only at an end beat, so beats past the trailer make one overlong frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= HEADER_BEAT;
      format_error <= 1'b0;
      index_error <= 1'b0;
      crc <= '0;
    end else if (beat_valid) begin
      if (beat_end) begin
        beat_index <= HEADER_BEAT;
        format_error <= 1'b0;
      end else begin
        if (!overlong_beat)
          beat_index <= beat_index + 6'd1;
        format_error <= frame_error;
      end
      if (first_beat)
        index_error <= beat_data[23:16] != {5'b0, rail_index};
      if (first_beat || data_beat)
        crc <= crc_next;
    end
  end

  // header fields
  assign header_load = beat_valid & first_beat;

  ecte_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    record_seq <= beat_data[15:0];
    record_epoch <= beat_data[31:24];
    record_desc <= beat_data[95:32];
  end

  // slot and row
  always_comb begin
    lowest_free = 3'd0;
    for (int slot = BUF_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot])
        lowest_free = 3'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (header_load)
      frame_slot <= lowest_free;
    if (beat_valid)
      frame_row <= first_beat ? 5'd0 : frame_row + 5'd1;
  end

  // fragment buffer write
  assign write_beat = beat_valid & data_beat & rst_n;
  assign write_enable[0] = write_beat & ~frame_slot[2];
  assign write_enable[1] = write_beat & frame_slot[2];
  assign write_address = {frame_slot[1:0], frame_row};
  assign write_data = beat_data;

  // arrival record
  assign record_push = beat_valid & beat_end;
  assign record_fill = record_push & (record_status == STATUS_GOOD);
  assign record_slot = frame_slot;

  // port ready
  // ready stays high through a frame. at a frame's end it stays high only while a slot other than
  // the one in use and a record entry beyond the pending ones are left, so frames can follow
  // back to back and a start beat always finds both.
  assign in_frame_next = accept ? !rail_rx_end : in_frame;
  assign framer_busy = beat_valid | !first_beat;
  assign current_slot = first_beat ? lowest_free : frame_slot;
  assign current_mask = framer_busy ? BUF_SLOTS'(1) << current_slot : '0;
  assign spare_slots = slot_free & ~current_mask;
  assign records_ahead = records_used + {2'b0, record_push};
  assign record_room = accept ? records_ahead <= 3'd2 : records_ahead <= 3'd3;
  assign ready_next = rx_enable & (in_frame_next | ((|spare_slots) & record_room));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      rail_rx_ready <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      rail_rx_ready <= ready_next;
    end
  end

  slot_found: assert property (@(posedge clk) disable iff (!rst_n) header_load |-> |slot_free);
  slot_still_free: assert property (@(posedge clk) disable iff (!rst_n) write_beat |-> slot_free[frame_slot]);

endmodule
