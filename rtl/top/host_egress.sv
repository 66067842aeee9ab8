module host_egress (
  input  logic          clk,
  input  logic          rst_n,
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

  typedef struct packed {
    logic          first;
    logic          last;
    logic          lost;
    logic [62:0]   desc;
    logic [1535:0] data;
  } row_t;

  row_t          incoming;
  row_t          stored [DEPTH];
  row_t          head_stored;
  row_t          head;
  row_t          current;
  logic [3:0]    count;
  logic [3:0]    count_next;
  logic [2:0]    write_ptr;
  logic [DEPTH-1:0] read_select;
  logic          empty;
  logic          head_valid;
  logic          current_valid;
  logic [1:0]    phase;
  logic          advance;
  logic          load_out;
  logic          current_done;
  logic          take;
  logic          current_clk;
  logic          hold_clk;
  logic          out_clk;
  logic [511:0]  hold;
  logic [1023:0] beat_data;
  logic          beat_start;
  logic          beat_end;
  logic [63:0]   beat_desc;

  assign incoming = {row_first, row_last, row_lost, row_desc, row_data};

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

  // the read select is one-hot and the empty flag registered, so the head multiplexer is driven from flops
  always_comb begin
    head_stored = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_select[entry])
        head_stored = head_stored | stored[entry];
    end
  end

  assign head = empty ? incoming : head_stored;
  assign head_valid = !empty || row_valid;

  // gearbox, two rows make three beats
  assign advance = !dma_out_valid || dma_out_ready;
  assign load_out = current_valid && advance;
  assign current_done = load_out && (phase != 2'd1);
  assign take = head_valid && (!current_valid || current_done);
  assign count_next = count + {3'd0, row_valid} - {3'd0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      empty <= 1'b1;
      write_ptr <= 3'd0;
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      current_valid <= 1'b0;
      phase <= 2'd0;
      row_credit <= 1'b0;
    end else begin
      count <= count_next;
      empty <= (count_next == 4'd0);
      write_ptr <= write_ptr + {2'd0, row_valid};
      if (take)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      current_valid <= take || (current_valid && !current_done);
      row_credit <= take;
      if (load_out) begin
        if (phase == 2'd0)
          phase <= current.lost ? 2'd0 : 2'd1;
        else if (phase == 2'd1)
          phase <= 2'd2;
        else
          phase <= 2'd0;
      end
    end
  end

  ecte_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk)
    current <= head;

  ecte_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load_out && (phase == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold <= current.data[1535:1024];

  always_comb begin
    if (phase == 2'd0)
      beat_data = current.data[1023:0];
    else if (phase == 2'd1)
      beat_data = {current.data[511:0], hold};
    else
      beat_data = current.data[1535:512];
  end

  assign beat_start = (phase == 2'd0) && current.first;
  assign beat_end = ((phase == 2'd0) && current.lost) || ((phase == 2'd2) && current.last);
  assign beat_desc = beat_start ? {current.lost, current.desc} : 64'd0;

  // host port
  ecte_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dma_out_data <= beat_data;
    dma_out_desc <= beat_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_out_valid <= 1'b0;
      dma_out_start <= 1'b0;
      dma_out_end <= 1'b0;
      event_rebuilt <= 1'b0;
      event_lost <= 1'b0;
    end else begin
      dma_out_valid <= load_out || (dma_out_valid && !dma_out_ready);
      if (load_out) begin
        dma_out_start <= beat_start;
        dma_out_end <= beat_end;
      end
      event_rebuilt <= dma_out_valid && dma_out_ready && dma_out_start && !dma_out_desc[63];
      event_lost <= dma_out_valid && dma_out_ready && dma_out_start && dma_out_desc[63];
    end
  end

  assign idle = empty && !current_valid && !dma_out_valid;

  fifo_bound : assert property (@(posedge clk) disable iff (!rst_n) !(row_valid && (count == 4'(DEPTH)) && !take));
  lost_alignment : assert property (@(posedge clk) disable iff (!rst_n) !(current_valid && current.lost && (phase != 2'd0)));

endmodule
