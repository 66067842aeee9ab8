module arrival_sync
  import ecte_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rx_rst_n,
  input  logic                  rx_sync_rst_n,
  input  logic                  record_push,
  input  logic                  record_fill,
  input  logic [SEQ_BITS-1:0]   record_seq,
  input  logic [EPOCH_BITS-1:0] record_epoch,
  input  logic [DESC_BITS-1:0]  record_desc,
  input  logic [2:0]            record_slot,
  input  logic [1:0]            record_status,
  output logic [2:0]            records_used,
  output logic [BUF_SLOTS-1:0]  slot_free,
  output logic                  rx_enable,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_sync_rst_n,
  input  logic                  ctl_rx_enable,
  output logic                  arr_valid,
  input  logic                  arr_ready,
  output logic [SEQ_BITS-1:0]   arr_seq,
  output logic [EPOCH_BITS-1:0] arr_epoch,
  output logic [DESC_BITS-1:0]  arr_desc,
  output logic [2:0]            arr_slot,
  output logic [1:0]            arr_status,
  input  logic                  arr_free_valid,
  input  logic [2:0]            arr_free_slot,
  input  logic                  read_free_valid,
  input  logic [2:0]            read_free_slot,
  output logic                  ctl_full
);

  localparam int RECORD_BITS = SEQ_BITS + EPOCH_BITS + DESC_BITS + 3 + 2;
  localparam int ENTRIES = 4;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary = gray_to_binary(gray) + 3'd1;
    gray_increment = binary ^ (binary >> 1);
  endfunction

  logic [RECORD_BITS-1:0] entry [ENTRIES];
  logic [2:0]             write_pointer;
  logic [2:0]             write_pointer_sync;
  logic [2:0]             write_count;
  logic [2:0]             read_pointer;
  logic [2:0]             read_pointer_sync;
  logic [1:0]             read_index;
  logic [BUF_SLOTS-1:0]   fill_toggle;
  logic [BUF_SLOTS-1:0]   fill_toggle_sync;
  logic [BUF_SLOTS-1:0]   free_toggle;
  logic [BUF_SLOTS-1:0]   free_toggle_sync;
  logic [BUF_SLOTS-1:0]   free_select;
  logic [BUF_SLOTS-1:0]   held;
  logic                   rx_enable_core;
  logic                   request_valid;
  logic [2:0]             request_slot;
  logic                   empty;
  logic                   load;

  // record fifo, receive side
  assign write_count = gray_to_binary(write_pointer);
  assign records_used = write_count - gray_to_binary(read_pointer_sync);

  always_ff @(posedge rx_clk) begin
    if (record_push)
      entry[write_count[1:0]] <= {record_seq, record_epoch, record_desc, record_slot, record_status};
  end

  // pointers are held in gray code alone, so an increment changes one flop and cannot tear
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n)
      write_pointer <= '0;
    else if (record_push)
      write_pointer <= gray_increment(write_pointer);
  end

  ecte_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk   (rx_clk),
    .rst_n (rx_sync_rst_n),
    .d     (read_pointer),
    .q     (read_pointer_sync)
  );

  // slot handover, receive side
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n)
      fill_toggle <= '0;
    else if (record_fill)
      fill_toggle[record_slot] <= ~fill_toggle[record_slot];
  end

  ecte_sync #(.WIDTH(BUF_SLOTS)) u_free_sync (
    .clk   (rx_clk),
    .rst_n (rx_sync_rst_n),
    .d     (free_toggle),
    .q     (free_toggle_sync)
  );

  assign slot_free = ~(fill_toggle ^ free_toggle_sync);

  // receive enable
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      rx_enable_core <= 1'b0;
    else
      rx_enable_core <= ctl_rx_enable;
  end

  ecte_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (rx_clk),
    .rst_n (rx_sync_rst_n),
    .d     (rx_enable_core),
    .q     (rx_enable)
  );

  // record fifo, core side
  // read_index is a binary copy of the read pointer, kept so the record multiplexer is selected
  // straight from flops.
  ecte_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (write_pointer),
    .q     (write_pointer_sync)
  );

  // the record register loads only while arr_valid is low, so arr_ready drives a single flop. the
  // cycle lost after each pop costs nothing, as a rail brings at most one record in 34 rail cycles.
  assign empty = read_pointer == write_pointer_sync;
  assign load = !empty && !arr_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_index <= '0;
      arr_valid <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= gray_increment(read_pointer);
        read_index <= read_index + 2'd1;
      end
      arr_valid <= load | (arr_valid & ~arr_ready);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load)
      {arr_seq, arr_epoch, arr_desc, arr_slot, arr_status} <= entry[read_index];
  end

  // slot handover, core side
  ecte_sync #(.WIDTH(BUF_SLOTS)) u_fill_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (fill_toggle),
    .q     (fill_toggle_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_slot <= '0;
    end else begin
      request_valid <= arr_free_valid;
      request_slot <= arr_free_slot;
    end
  end

  always_comb begin
    for (int slot = 0; slot < BUF_SLOTS; slot++) begin
      free_select[slot] = (request_valid && request_slot == 3'(slot)) || (read_free_valid && read_free_slot == 3'(slot));
    end
  end

  assign held = fill_toggle_sync ^ free_toggle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_toggle <= '0;
      ctl_full <= 1'b0;
    end else begin
      free_toggle <= free_toggle ^ free_select;
      ctl_full <= &held;
    end
  end

  fifo_never_overflows: assert property (@(posedge rx_clk) disable iff (!rx_rst_n) record_push |-> records_used < 3'(ENTRIES));
  fill_only_free_slot: assert property (@(posedge rx_clk) disable iff (!rx_rst_n) record_fill |-> slot_free[record_slot]);
  index_matches_pointer: assert property (@(posedge core_clk) disable iff (!core_rst_n) read_index == 2'(gray_to_binary(read_pointer)));
  read_never_passes_write: assert property (@(posedge core_clk) disable iff (!core_rst_n) gray_to_binary(write_pointer_sync) - gray_to_binary(read_pointer) <= 3'(ENTRIES));
  free_only_held_slot: assert property (@(posedge core_clk) disable iff (!core_rst_n) (free_select & ~held) == '0);
  one_free_per_slot: assert property (@(posedge core_clk) disable iff (!core_rst_n) !(request_valid && read_free_valid && request_slot == read_free_slot));

endmodule
