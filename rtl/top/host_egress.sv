module host_egress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  input  logic          row_valid,
  input  logic          row_first,
  input  logic          row_last,
  input  logic          row_lost,
  input  logic [62:0]   row_desc,
  input  logic [1535:0] row_data,
  output logic          row_credit,

  output logic          dma_out_valid,
  input  logic          dma_out_ready,
  output logic [1023:0] dma_out_data,
  output logic [63:0]   dma_out_desc,
  output logic          dma_out_start,
  output logic          dma_out_end,

  output logic          event_rebuilt,
  output logic          event_lost,
  output logic          idle
);

  localparam int DEPTH = 8;
  localparam int SLICES = 16;
  localparam int HEAD_SLICES = 48;

  typedef struct packed {
    logic          first;
    logic          last;
    logic          lost;
    logic [1535:0] data;
  } row_t;

  typedef struct packed {
    logic          last;
    logic [1023:0] data;
  } upper_t;

  row_t             incoming;
  row_t             stored [DEPTH];
  row_t             head;
  logic [2:0]       head_flags;
  logic [1535:0]    head_data;
  logic [62:0]      message_desc;
  logic [62:0]      head_desc;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [2:0]       write_ptr;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] read_select_next;
  logic             empty;
  logic [DEPTH:0]   source_next;
  logic [HEAD_SLICES-1:0][DEPTH:0] slice_source;
  logic             head_valid;

  upper_t           held;
  logic [1:0]       phase;
  logic [1:0]       phase_next;
  logic [SLICES-1:0][1:0] slice_phase;
  logic [1:0]       edge_phase;
  logic             beat_ready;
  logic             load;
  logic             take;
  logic             held_clk;
  logic             beat_clk;
  logic [1023:0]    beat_data;
  logic             beat_start;
  logic             beat_end;
  logic [63:0]      beat_desc;
  logic             beat_valid;
  logic [1023:0]    next_beat_data;
  logic             next_beat_start;
  logic             next_beat_end;
  logic [63:0]      next_beat_desc;

  logic             ready_late;
  logic             was_valid;
  logic             was_offered;
  logic             skid_full;
  logic             out_full;
  logic             push;

  logic             out_valid;
  logic             port_valid;
  logic             skid_valid;
  logic [SLICES:0]  skid_select;
  logic             offer;
  logic             out_free;
  logic             out_load;
  logic             skid_next;
  logic             out_clk;
  logic             skid_clk;
  logic [1023:0]    next_data;
  logic [63:0]      next_desc;
  logic             next_start;
  logic             next_end;
  logic [1023:0]    skid_data;
  logic [63:0]      skid_desc;
  logic             skid_start;
  logic             skid_end;
  logic             out_start;
  logic             out_lost;

  // a lost row holds only its status word, so its descriptor travels in the top bits of the row
  assign incoming = {row_first, row_last, row_lost, row_lost ? {row_desc, row_data[1472:0]} : row_data};

  // a rebuilt message has left the FIFO before the next one, 32 rows later, can enter it,
  // so one register holds the descriptor of a rebuilt message
  always_ff @(posedge clk) begin
    if (row_valid && row_first && !row_lost)
      message_desc <= row_desc;
  end

  // row fifo, every row is written and the head bypasses it when empty
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;
    row_t value;

    ecte_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_valid && (write_ptr == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= incoming;

    assign stored[entry] = value;
  end

  // The head multiplexer is driven by a registered one-hot source, the FIFO entry to read or the
  // incoming row when the FIFO is empty, with a copy for every 32-bit slice of the row. The head is
  // built beside the FIFO and its beat crosses the stripe buffer in the same cycle, so the selects
  // drive the multiplexer through no gate and a small load.
  always_comb begin
    head_flags = empty ? {incoming.first, incoming.last, incoming.lost} : 3'b000;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!empty && read_select[entry])
        head_flags = head_flags | {stored[entry].first, stored[entry].last, stored[entry].lost};
    end
  end

  for (genvar slice = 0; slice < HEAD_SLICES; slice++) begin : gen_head
    always_comb begin
      head_data[32*slice +: 32] = slice_source[slice][DEPTH] ? incoming.data[32*slice +: 32] : 32'd0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (slice_source[slice][entry])
          head_data[32*slice +: 32] = head_data[32*slice +: 32] | stored[entry].data[32*slice +: 32];
      end
    end
  end

  assign head = {head_flags, head_data};
  assign head_valid = !empty || row_valid;
  assign head_desc = empty ? row_desc : message_desc;

  // gearbox, two rows make three beats: the low two thirds of a row, its top third with the low
  // third of the next row, then the rest of that row. beats are built from the head row and the
  // held part of the row before, and registered in the cycle in which the head row is taken
  assign beat_ready = (phase == 2'd2) || head_valid;
  assign load = beat_ready && (!beat_valid || push);
  assign take = load && (phase != 2'd2);
  assign count_next = count + {3'd0, row_valid} - {3'd0, take};
  assign read_select_next = take ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;
  assign source_next = (count_next == 4'd0) ? {1'b1, {DEPTH{1'b0}}} : {1'b0, read_select_next};

  always_comb begin
    phase_next = phase;
    if (load) begin
      if (phase == 2'd0)
        phase_next = head.lost ? 2'd0 : 2'd1;
      else if (phase == 2'd1)
        phase_next = 2'd2;
      else
        phase_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      empty <= 1'b1;
      write_ptr <= 3'd0;
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      slice_source <= {HEAD_SLICES{1'b1, {DEPTH{1'b0}}}};
      phase <= 2'd0;
      slice_phase <= '0;
      edge_phase <= 2'd0;
      beat_valid <= 1'b0;
      row_credit <= 1'b0;
    end else begin
      count <= count_next;
      empty <= (count_next == 4'd0);
      write_ptr <= write_ptr + {2'd0, row_valid};
      read_select <= read_select_next;
      slice_source <= {HEAD_SLICES{source_next}};
      phase <= phase_next;
      slice_phase <= {SLICES{phase_next}};
      edge_phase <= phase_next;
      beat_valid <= load || (beat_valid && !push);
      row_credit <= take;
    end
  end

  // the top two thirds of every row taken, for the next two beats
  ecte_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk)
    held <= {head.last, head.data[1535:512]};

  // each 64-bit slice of the beat, and the flags with the descriptor, has its own copy of the phase
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    always_comb begin
      if (slice_phase[slice] == 2'd0)
        next_beat_data[64*slice +: 64] = head.data[64*slice +: 64];
      else if (slice_phase[slice] == 2'd2)
        next_beat_data[64*slice +: 64] = held.data[64*slice +: 64];
      else if (slice < SLICES / 2)
        next_beat_data[64*slice +: 64] = held.data[512 + 64*slice +: 64];
      else
        next_beat_data[64*slice +: 64] = head.data[64*slice - 512 +: 64];
    end
  end

  assign next_beat_start = (edge_phase == 2'd0) && head.first;
  assign next_beat_end = ((edge_phase == 2'd0) && head.lost) || ((edge_phase == 2'd2) && held.last);
  assign next_beat_desc = !next_beat_start ? 64'd0 : head.lost ? {1'b1, head.data[1535:1473]} : {1'b0, head_desc};

  ecte_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= next_beat_data;
    beat_desc <= next_beat_desc;
    beat_start <= next_beat_start;
    beat_end <= next_beat_end;
  end

  // the gearbox sees the host's ready a cycle late, through a register beside the port, and
  // rebuilds from it whether the output register and the skid hold a beat
  always_ff @(posedge clk)
    ready_late <= dma_out_ready;

  assign skid_full = was_valid && was_offered && !ready_late;
  assign out_full = was_offered || (was_valid && !ready_late);
  assign push = beat_valid && !skid_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_valid <= 1'b0;
      was_offered <= 1'b0;
    end else begin
      was_valid <= out_full;
      was_offered <= skid_full || beat_valid;
    end
  end

  // host port side: the output register and a one-beat skid that loads with every beat the
  // gearbox pushes and is kept while the port stalls. the skid takes the output register's input,
  // which is the pushed beat whenever it loads, so that it is placed beside the port registers.
  // the valid flags and the skid selects are copied, and the port registers drive only the port
  assign offer = skid_valid || beat_valid;
  assign out_free = !out_valid || dma_out_ready;
  assign out_load = out_free && offer;
  assign skid_next = !out_free && offer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= '0;
    end else begin
      port_valid <= out_load || !out_free;
      out_valid <= out_load || !out_free;
      skid_valid <= skid_next;
      skid_select <= {(SLICES+1){skid_next}};
    end
  end

  // the valid flop clears at the second edge of a reset, so the port reset masks it before that
  assign dma_out_valid = port_valid & port_rst_n;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_next
    assign next_data[64*slice +: 64] = skid_select[slice] ? skid_data[64*slice +: 64] : beat_data[64*slice +: 64];
  end

  assign next_desc = skid_select[SLICES] ? skid_desc : beat_desc;
  assign next_start = skid_select[SLICES] ? skid_start : beat_start;
  assign next_end = skid_select[SLICES] ? skid_end : beat_end;

  ecte_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= next_data;
    skid_desc <= next_desc;
    skid_start <= next_start;
    skid_end <= next_end;
  end

  ecte_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dma_out_data <= next_data;
    dma_out_desc <= next_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_out_start <= 1'b0;
      dma_out_end <= 1'b0;
      out_start <= 1'b0;
      out_lost <= 1'b0;
      event_rebuilt <= 1'b0;
      event_lost <= 1'b0;
    end else begin
      if (out_load) begin
        dma_out_start <= next_start;
        dma_out_end <= next_end;
        out_start <= next_start;
        out_lost <= next_desc[63];
      end
      event_rebuilt <= out_valid && dma_out_ready && out_start && !out_lost;
      event_lost <= out_valid && dma_out_ready && out_start && out_lost;
    end
  end

  assign idle = empty && (phase == 2'd0) && !beat_valid && !out_valid;

  fifo_bound : assert property (@(posedge clk) disable iff (!rst_n) !(row_valid && (count == 4'(DEPTH)) && !take));
  lost_alignment : assert property (@(posedge clk) disable iff (!rst_n) !(head_valid && head.lost && (phase == 2'd1)));
  descriptor_kept : assert property (@(posedge clk) disable iff (!rst_n)
    !(row_valid && row_first && !row_lost && !empty && head.first && !head.lost && (phase == 2'd0)));
  skid_behind_port : assert property (@(posedge clk) disable iff (!rst_n) !(skid_valid && !out_valid));
  late_state : assert property (@(posedge clk) disable iff (!rst_n) (skid_full == skid_valid) && (out_full == out_valid));

endmodule
