module tx_buffer
  import ecte_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_sync_rst_n,
  input  logic                  scan_en,
  input  logic                  enc_valid,
  input  logic                  enc_start,
  input  logic [WORD_BITS-1:0]  enc_data,
  input  logic [SEQ_BITS-1:0]   enc_seq,
  input  logic [EPOCH_BITS-1:0] enc_epoch,
  input  logic [DESC_BITS-1:0]  enc_desc,
  output logic                  enc_credit,

  input  logic                  tx_clk,
  input  logic                  tx_rst_n,
  input  logic                  tx_sync_rst_n,
  output logic                  fragment_ready,
  output logic                  fragment_half,
  input  logic                  fragment_done,
  input  logic                  read_enable,
  input  logic [5:0]            read_address,
  output logic [WORD_BITS-1:0]  read_data,
  output logic [SEQ_BITS-1:0]   header_seq,
  output logic [EPOCH_BITS-1:0] header_epoch,
  output logic [DESC_BITS-1:0]  header_desc
);

  localparam int HEADER_BITS = SEQ_BITS + EPOCH_BITS + DESC_BITS;
  localparam logic [4:0] LAST_ROW = 5'(ROWS - 1);

  // two-bit gray counter: 00, 01, 11, 10
  function automatic logic [1:0] gray_increment(input logic [1:0] gray);
    gray_increment = {gray[0], ~gray[1]};
  endfunction

  function automatic logic [1:0] gray_to_binary(input logic [1:0] gray);
    gray_to_binary = {gray[1], gray[1] ^ gray[0]};
  endfunction

  logic                   data_clk;
  logic                   write_valid;
  logic [5:0]             write_address;
  logic [WORD_BITS-1:0]   write_data;
  logic                   write_last;
  logic [4:0]             row_count;
  logic                   write_half;
  logic [1:0]             write_count;
  logic [1:0]             write_count_sync;
  logic [1:0]             read_count;
  logic [1:0]             read_count_sync;
  logic [1:0]             credited_count;
  logic                   credit_due;

  logic [1:0]             header_load;
  logic [1:0]             header_clk;

  // input register, edge 1
  ecte_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (enc_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= enc_data;
  end

  always_ff @(posedge core_clk) begin
    write_address <= {write_half, row_count};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      row_count <= '0;
      write_half <= 1'b0;
    end else begin
      write_valid <= enc_valid;
      write_last <= enc_valid && row_count == LAST_ROW;
      if (enc_valid) begin
        row_count <= row_count + 5'd1;
        if (row_count == LAST_ROW)
          write_half <= ~write_half;
      end
    end
  end

  // header register
  assign header_load[0] = enc_valid & enc_start & ~write_half;
  assign header_load[1] = enc_valid & enc_start & write_half;

  for (genvar index = 0; index < 2; index++) begin : g_header
    logic [HEADER_BITS-1:0] fields;

    ecte_clock_gate u_header_gate (
      .clk         (core_clk),
      .enable      (header_load[index]),
      .test_enable (scan_en),
      .gated_clk   (header_clk[index])
    );

    always_ff @(posedge header_clk[index]) begin
      fields <= {enc_seq, enc_epoch, enc_desc};
    end
  end

  assign {header_seq, header_epoch, header_desc} = fragment_half ? g_header[1].fields : g_header[0].fields;

  // buffer rams, written at edge 2
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ecte_ram_64x64 u_ram (
      .wclk  (core_clk),
      .wen   (write_valid & core_rst_n),
      .waddr (write_address),
      .wdata (write_data[64*lane +: 64]),
      .wmask ({64{1'b1}}),
      .rclk  (tx_clk),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_data[64*lane +: 64])
    );
  end

  // fragment counters
  // the count advances at the edge that writes row 31, so the framer never sees a partial fragment.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      write_count <= '0;
    else if (write_last)
      write_count <= gray_increment(write_count);
  end

  ecte_sync #(.WIDTH(2)) u_write_count_sync (
    .clk   (tx_clk),
    .rst_n (tx_sync_rst_n),
    .d     (write_count),
    .q     (write_count_sync)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n)
      read_count <= '0;
    else if (fragment_done)
      read_count <= gray_increment(read_count);
  end

  assign fragment_ready = write_count_sync != read_count;
  assign fragment_half = read_count[1] ^ read_count[0];

  // credits
  ecte_sync #(.WIDTH(2)) u_read_count_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (read_count),
    .q     (read_count_sync)
  );

  assign credit_due = credited_count != read_count_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credited_count <= '0;
      enc_credit <= 1'b0;
    end else begin
      if (credit_due)
        credited_count <= gray_increment(credited_count);
      enc_credit <= credit_due;
    end
  end

  row_zero_is_start: assert property (@(posedge core_clk) disable iff (!core_rst_n) enc_valid |-> enc_start == (row_count == '0));
  start_only_with_space: assert property (@(posedge core_clk) disable iff (!core_rst_n) enc_valid && enc_start |-> 2'(gray_to_binary(write_count) + {1'b0, write_last} - gray_to_binary(credited_count)) <= 2'd1);
  read_never_passes_write: assert property (@(posedge tx_clk) disable iff (!tx_rst_n) fragment_done |-> fragment_ready);
  read_only_written: assert property (@(posedge tx_clk) disable iff (!tx_rst_n) read_enable |-> fragment_ready);

endmodule
