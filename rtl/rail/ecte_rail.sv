module ecte_rail
  import ecte_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SCAN_CHAINS_RAIL-1:0] scan_in,
  output logic [SCAN_CHAINS_RAIL-1:0] scan_out,

  input  logic                        rail_rx_clk,
  input  logic                        rail_rx_rst_n,
  input  logic                        rail_rx_valid,
  output logic                        rail_rx_ready,
  input  logic [WORD_BITS-1:0]        rail_rx_data,
  input  logic                        rail_rx_start,
  input  logic                        rail_rx_end,
  input  logic [5:0]                  rail_rx_bytes,

  input  logic                        rail_tx_clk,
  input  logic                        rail_tx_rst_n,
  output logic                        rail_tx_valid,
  input  logic                        rail_tx_ready,
  output logic [WORD_BITS-1:0]        rail_tx_data,
  output logic                        rail_tx_start,
  output logic                        rail_tx_end,
  output logic [5:0]                  rail_tx_bytes,

  input  logic [2:0]                  ctl_rail_index,
  input  logic                        ctl_rx_enable,

  output logic                        arr_valid,
  input  logic                        arr_ready,
  output logic [SEQ_BITS-1:0]         arr_seq,
  output logic [EPOCH_BITS-1:0]       arr_epoch,
  output logic [DESC_BITS-1:0]        arr_desc,
  output logic [2:0]                  arr_slot,
  output logic [1:0]                  arr_status,
  input  logic                        arr_free_valid,
  input  logic [2:0]                  arr_free_slot,

  input  logic                        cmd_valid,
  input  logic                        cmd_use,
  input  logic [2:0]                  cmd_slot,
  input  logic [4:0]                  cmd_row,
  input  logic                        cmd_free,
  input  logic [7:0]                  cmd_coef_a,
  input  logic [7:0]                  cmd_coef_b,
  output logic [WORD_BITS-1:0]        dec_word,
  output logic [WORD_BITS-1:0]        dec_prod_a,
  output logic [WORD_BITS-1:0]        dec_prod_b,

  input  logic                        enc_valid,
  input  logic                        enc_start,
  input  logic [WORD_BITS-1:0]        enc_data,
  input  logic [SEQ_BITS-1:0]         enc_seq,
  input  logic [EPOCH_BITS-1:0]       enc_epoch,
  input  logic [DESC_BITS-1:0]        enc_desc,
  output logic                        enc_credit,

  output logic                        ctl_full
);

  logic                        core_reset_n;
  logic                        core_sync_reset_n;
  logic                        rx_core_reset_n;
  logic                        rx_sync_reset_n;
  logic                        rx_rail_reset_n;
  logic                        rx_framer_reset_n;
  logic                        tx_core_reset_n;
  logic                        tx_sync_reset_n;
  logic                        tx_rail_reset_n;
  logic                        tx_framer_reset_n;

  logic                        rx_enable;
  logic [BUF_SLOTS-1:0]        slot_free;
  logic [2:0]                  records_used;
  logic                        record_push;
  logic                        record_fill;
  logic [SEQ_BITS-1:0]         record_seq;
  logic [EPOCH_BITS-1:0]       record_epoch;
  logic [DESC_BITS-1:0]        record_desc;
  logic [2:0]                  record_slot;
  logic [1:0]                  record_status;
  logic [1:0]                  buffer_write_enable;
  logic [6:0]                  buffer_write_address;
  logic [WORD_BITS-1:0]        buffer_write_data;
  logic [1:0]                  buffer_read_enable;
  logic [6:0]                  buffer_read_address;
  logic [1:0][WORD_BITS-1:0]   buffer_read_data;
  logic                        read_free_valid;
  logic [2:0]                  read_free_slot;

  logic                        fragment_ready;
  logic                        fragment_half;
  logic                        fragment_done;
  logic                        tx_read_enable;
  logic [5:0]                  tx_read_address;
  logic [WORD_BITS-1:0]        tx_read_data;
  logic [SEQ_BITS-1:0]         header_seq;
  logic [EPOCH_BITS-1:0]       header_epoch;
  logic [DESC_BITS-1:0]        header_desc;

  logic                        unused_scan;

  // chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // resets
  // the synchronizers take their asynchronous clear from reset synchronizers of their own, so no
  // reset net is used both as an asynchronous clear and as a synchronous reset.
  ecte_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  ecte_reset_sync u_core_sync_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (core_sync_reset_n)
  );

  ecte_reset_sync u_rx_core_reset (
    .clk       (rail_rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (rx_core_reset_n)
  );

  ecte_reset_sync u_rx_sync_reset (
    .clk       (rail_rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (rx_sync_reset_n)
  );

  ecte_reset_sync u_rx_rail_reset (
    .clk       (rail_rx_clk),
    .rst_n_in  (rail_rx_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (rx_rail_reset_n)
  );

  ecte_reset_sync u_tx_core_reset (
    .clk       (rail_tx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (tx_core_reset_n)
  );

  ecte_reset_sync u_tx_sync_reset (
    .clk       (rail_tx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (tx_sync_reset_n)
  );

  ecte_reset_sync u_tx_rail_reset (
    .clk       (rail_tx_clk),
    .rst_n_in  (rail_tx_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (tx_rail_reset_n)
  );

  assign rx_framer_reset_n = rx_core_reset_n & rx_rail_reset_n;
  assign tx_framer_reset_n = tx_core_reset_n & tx_rail_reset_n;

  // receive
  rx_framer u_rx_framer (
    .clk           (rail_rx_clk),
    .rst_n         (rx_framer_reset_n),
    .scan_en       (scan_en),
    .rail_index    (ctl_rail_index),
    .rx_enable     (rx_enable),
    .rail_rx_valid (rail_rx_valid),
    .rail_rx_ready (rail_rx_ready),
    .rail_rx_data  (rail_rx_data),
    .rail_rx_start (rail_rx_start),
    .rail_rx_end   (rail_rx_end),
    .rail_rx_bytes (rail_rx_bytes),
    .slot_free     (slot_free),
    .records_used  (records_used),
    .record_push   (record_push),
    .record_fill   (record_fill),
    .record_seq    (record_seq),
    .record_epoch  (record_epoch),
    .record_desc   (record_desc),
    .record_slot   (record_slot),
    .record_status (record_status),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data)
  );

  frag_buffer u_frag_buffer (
    .write_clk     (rail_rx_clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (core_clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  arrival_sync u_arrival_sync (
    .rx_clk          (rail_rx_clk),
    .rx_rst_n        (rx_core_reset_n),
    .rx_sync_rst_n   (rx_sync_reset_n),
    .record_push     (record_push),
    .record_fill     (record_fill),
    .record_seq      (record_seq),
    .record_epoch    (record_epoch),
    .record_desc     (record_desc),
    .record_slot     (record_slot),
    .record_status   (record_status),
    .records_used    (records_used),
    .slot_free       (slot_free),
    .rx_enable       (rx_enable),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_sync_rst_n (core_sync_reset_n),
    .ctl_rx_enable   (ctl_rx_enable),
    .arr_valid       (arr_valid),
    .arr_ready       (arr_ready),
    .arr_seq         (arr_seq),
    .arr_epoch       (arr_epoch),
    .arr_desc        (arr_desc),
    .arr_slot        (arr_slot),
    .arr_status      (arr_status),
    .arr_free_valid  (arr_free_valid),
    .arr_free_slot   (arr_free_slot),
    .read_free_valid (read_free_valid),
    .read_free_slot  (read_free_slot),
    .ctl_full        (ctl_full)
  );

  // decode
  decode_slice u_decode_slice (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_use         (cmd_use),
    .cmd_slot        (cmd_slot),
    .cmd_row         (cmd_row),
    .cmd_free        (cmd_free),
    .cmd_coef_a      (cmd_coef_a),
    .cmd_coef_b      (cmd_coef_b),
    .read_enable     (buffer_read_enable),
    .read_address    (buffer_read_address),
    .read_data       (buffer_read_data),
    .read_free_valid (read_free_valid),
    .read_free_slot  (read_free_slot),
    .dec_word        (dec_word),
    .dec_prod_a      (dec_prod_a),
    .dec_prod_b      (dec_prod_b)
  );

  // transmit
  tx_buffer u_tx_buffer (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_sync_rst_n (core_sync_reset_n),
    .scan_en         (scan_en),
    .enc_valid       (enc_valid),
    .enc_start       (enc_start),
    .enc_data        (enc_data),
    .enc_seq         (enc_seq),
    .enc_epoch       (enc_epoch),
    .enc_desc        (enc_desc),
    .enc_credit      (enc_credit),
    .tx_clk          (rail_tx_clk),
    .tx_rst_n        (tx_core_reset_n),
    .tx_sync_rst_n   (tx_sync_reset_n),
    .fragment_ready  (fragment_ready),
    .fragment_half   (fragment_half),
    .fragment_done   (fragment_done),
    .read_enable     (tx_read_enable),
    .read_address    (tx_read_address),
    .read_data       (tx_read_data),
    .header_seq      (header_seq),
    .header_epoch    (header_epoch),
    .header_desc     (header_desc)
  );

  tx_framer u_tx_framer (
    .clk            (rail_tx_clk),
    .rst_n          (tx_framer_reset_n),
    .rail_rst_n     (tx_rail_reset_n),
    .scan_en        (scan_en),
    .rail_index     (ctl_rail_index),
    .fragment_ready (fragment_ready),
    .fragment_half  (fragment_half),
    .fragment_done  (fragment_done),
    .read_enable    (tx_read_enable),
    .read_address   (tx_read_address),
    .read_data      (tx_read_data),
    .header_seq     (header_seq),
    .header_epoch   (header_epoch),
    .header_desc    (header_desc),
    .rail_tx_valid  (rail_tx_valid),
    .rail_tx_ready  (rail_tx_ready),
    .rail_tx_data   (rail_tx_data),
    .rail_tx_start  (rail_tx_start),
    .rail_tx_end    (rail_tx_end),
    .rail_tx_bytes  (rail_tx_bytes)
  );

endmodule
