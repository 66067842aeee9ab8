module ecte_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [25:0]   scan_in,
  output logic [25:0]   scan_out,

  input  logic [7:0]    rail_rx_clk,
  input  logic [7:0]    rail_rx_rst_n,
  input  logic [7:0]    rail_rx_valid,
  output logic [7:0]    rail_rx_ready,
  input  logic [2047:0] rail_rx_data,
  input  logic [7:0]    rail_rx_start,
  input  logic [7:0]    rail_rx_end,
  input  logic [47:0]   rail_rx_bytes,

  input  logic [7:0]    rail_tx_clk,
  input  logic [7:0]    rail_tx_rst_n,
  output logic [7:0]    rail_tx_valid,
  input  logic [7:0]    rail_tx_ready,
  output logic [2047:0] rail_tx_data,
  output logic [7:0]    rail_tx_start,
  output logic [7:0]    rail_tx_end,
  output logic [47:0]   rail_tx_bytes,

  input  logic          dma_in_valid,
  output logic          dma_in_ready,
  input  logic [1023:0] dma_in_data,
  input  logic [63:0]   dma_in_desc,
  input  logic          dma_in_start,
  input  logic          dma_in_end,

  output logic          dma_out_valid,
  input  logic          dma_out_ready,
  output logic [1023:0] dma_out_data,
  output logic [63:0]   dma_out_desc,
  output logic          dma_out_start,
  output logic          dma_out_end,

  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic [2:0]    axil_awprot,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  input  logic [2:0]    axil_arprot,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          cfg_clk_out
);

  logic                 cfg_clk;
  logic                 csr_core_rst_n;
  logic                 ingress_rst_n;
  logic                 stripe_rst_n;
  logic                 encoder_rst_n;
  logic                 receive_rst_n;
  logic                 tracker_rst_n;
  logic                 coef_core_rst_n;
  logic                 decode_rst_n;
  logic                 egress_rst_n;
  logic                 csr_cfg_rst_n;
  logic                 coef_write_rst_n;
  logic                 dma_port_rst_n;
  logic                 axil_port_rst_n;

  logic                 rx_enable;
  logic                 active_bank;
  logic [7:0]           tx_epoch;
  logic [7:0]           tx_disable;
  logic [23:0]          timeout;
  logic [7:0]           credit_empty;

  logic [2:0]           buffer_wen;
  logic [2:0][6:0]      buffer_waddr;
  logic [23:0][63:0]    buffer_wdata;
  logic                 buffer_ren;
  logic [6:0]           buffer_raddr;
  logic [1535:0]        buffer_rdata;
  logic                 message_done;
  logic                 message_free;
  logic [1:0]           read_slot;
  logic [63:0]          head_desc;
  logic [15:0]          head_seq;
  logic [7:0]           head_epoch;
  logic                 event_dma_error;

  logic [7:0]           enc_valid;
  logic [7:0]           enc_start;
  logic [7:0][255:0]    enc_data;
  logic [7:0][15:0]     enc_seq;
  logic [7:0][7:0]      enc_epoch;
  logic [7:0][63:0]     enc_desc;
  logic [7:0]           enc_credit;

  logic [3:0]           column_rx_enable;

  logic [7:0]           partition_full;
  logic [7:0]           partition_arr_valid;
  logic [7:0]           partition_arr_ready;
  logic [7:0][15:0]     partition_arr_seq;
  logic [7:0][7:0]      partition_arr_epoch;
  logic [7:0][63:0]     partition_arr_desc;
  logic [7:0][2:0]      partition_arr_slot;
  logic [7:0][1:0]      partition_arr_status;
  logic [7:0]           partition_free_valid;
  logic [7:0][2:0]      partition_free_slot;

  logic [7:0]           rail_full;
  logic [7:0]           arr_valid;
  logic [7:0]           arr_ready;
  logic [7:0][15:0]     arr_seq;
  logic [7:0][7:0]      arr_epoch;
  logic [7:0][63:0]     arr_desc;
  logic [7:0][2:0]      arr_slot;
  logic [7:0][1:0]      arr_status;
  logic [7:0]           arr_free_valid;
  logic [7:0][2:0]      arr_free_slot;

  logic                 grant_valid;
  logic                 grant_ready;
  logic                 grant_lost;
  logic [3:0]           grant_tslot;
  logic [15:0]          grant_seq;
  logic [7:0]           grant_epoch;
  logic [7:0]           grant_arrived;
  logic [7:0]           grant_use;
  logic [2:0]           grant_u1;
  logic [2:0]           grant_u2;
  logic [7:0][2:0]      grant_slot;
  logic                 desc_valid;
  logic [63:0]          grant_desc;
  logic [7:0][5:0]      rail_tx_bytes_partition;
  logic                 decode_stall;
  logic [7:0]           event_rx_good;
  logic [7:0]           event_rx_bad;
  logic                 event_discard;

  logic [1:0]           coef_write;
  logic [6:0]           coef_addr;
  logic [31:0]          coef_data;
  logic [7:0]           coef_strb;
  logic                 coef_ren;
  logic [6:0]           coef_raddr;
  logic [127:0]         coef_rdata;

  logic [7:0]           cmd_valid;
  logic [7:0]           cmd_use;
  logic [7:0][2:0]      cmd_slot;
  logic [7:0][4:0]      cmd_row;
  logic [7:0]           cmd_free;
  logic [7:0][7:0]      cmd_coef_a;
  logic [7:0][7:0]      cmd_coef_b;
  logic [7:0][255:0]    dec_word;
  logic [7:0][255:0]    dec_prod_a;
  logic [7:0][255:0]    dec_prod_b;

  logic                 meta_valid;
  logic                 meta_first;
  logic                 meta_last;
  logic                 meta_lost;
  logic [5:0]           meta_sel_a;
  logic [5:0]           meta_sel_b;
  logic [31:0]          meta_info;
  logic [62:0]          meta_desc;
  logic                 decode_idle;

  logic                 row_valid;
  logic                 row_first;
  logic                 row_last;
  logic                 row_lost;
  logic [62:0]          row_desc;
  logic [1535:0]        row_data;
  logic                 row_credit;
  logic                 event_rebuilt;
  logic                 event_lost;
  logic                 egress_idle;

  logic                 unused_signals;

  // clocks and resets
  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .cfg_clk         (cfg_clk),
    .cfg_clk_out     (cfg_clk_out),
    .csr_core_rst_n  (csr_core_rst_n),
    .ingress_rst_n   (ingress_rst_n),
    .stripe_rst_n    (stripe_rst_n),
    .encoder_rst_n   (encoder_rst_n),
    .receive_rst_n   (receive_rst_n),
    .tracker_rst_n   (tracker_rst_n),
    .coef_core_rst_n (coef_core_rst_n),
    .decode_rst_n    (decode_rst_n),
    .egress_rst_n    (egress_rst_n),
    .csr_cfg_rst_n   (csr_cfg_rst_n),
    .coef_write_rst_n (coef_write_rst_n),
    .dma_port_rst_n  (dma_port_rst_n),
    .axil_port_rst_n (axil_port_rst_n)
  );

  // control registers
  csr u_csr (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (csr_cfg_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (csr_core_rst_n),
    .port_rst_n      (axil_port_rst_n),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr[11:2]),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr[11:2]),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .rx_enable       (rx_enable),
    .active_bank     (active_bank),
    .tx_epoch        (tx_epoch),
    .tx_disable      (tx_disable),
    .timeout         (timeout),
    .credit_empty    (credit_empty),
    .egress_stalled  (decode_stall),
    .event_rx_good   (event_rx_good),
    .event_rx_bad    (event_rx_bad),
    .event_rebuilt   (event_rebuilt),
    .event_lost      (event_lost),
    .event_discard   (event_discard),
    .event_sent      (message_done),
    .event_dma_error (event_dma_error),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_strb       (coef_strb)
  );

  // transmit
  host_ingress u_host_ingress (
    .clk             (core_clk),
    .rst_n           (ingress_rst_n),
    .port_rst_n      (dma_port_rst_n),
    .dma_in_valid    (dma_in_valid),
    .dma_in_ready    (dma_in_ready),
    .dma_in_data     (dma_in_data),
    .dma_in_desc     (dma_in_desc),
    .dma_in_start    (dma_in_start),
    .dma_in_end      (dma_in_end),
    .tx_epoch        (tx_epoch),
    .buffer_wen      (buffer_wen),
    .buffer_waddr    (buffer_waddr),
    .buffer_wdata    (buffer_wdata),
    .message_done    (message_done),
    .message_free    (message_free),
    .read_slot       (read_slot),
    .head_desc       (head_desc),
    .head_seq        (head_seq),
    .head_epoch      (head_epoch),
    .event_dma_error (event_dma_error)
  );

  stripe_buffer u_stripe_buffer (
    .clk        (core_clk),
    .rst_n      (stripe_rst_n),
    .write_en   (buffer_wen),
    .write_addr (buffer_waddr),
    .write_data (buffer_wdata),
    .read_en    (buffer_ren),
    .read_addr  (buffer_raddr),
    .read_data  (buffer_rdata)
  );

  parity_encoder u_parity_encoder (
    .clk          (core_clk),
    .rst_n        (encoder_rst_n),
    .scan_en      (scan_en),
    .message_done (message_done),
    .message_free (message_free),
    .read_slot    (read_slot),
    .head_desc    (head_desc),
    .head_seq     (head_seq),
    .head_epoch   (head_epoch),
    .buffer_ren   (buffer_ren),
    .buffer_raddr (buffer_raddr),
    .buffer_rdata (buffer_rdata),
    .tx_disable   (tx_disable),
    .credit_empty (credit_empty),
    .enc_valid    (enc_valid),
    .enc_start    (enc_start),
    .enc_data     (enc_data),
    .enc_seq      (enc_seq),
    .enc_epoch    (enc_epoch),
    .enc_desc     (enc_desc),
    .enc_credit   (enc_credit)
  );

  // receive
  frag_tracker u_tracker (
    .clk            (core_clk),
    .rst_n          (tracker_rst_n),
    .arr_valid      (arr_valid),
    .arr_ready      (arr_ready),
    .arr_seq        (arr_seq),
    .arr_epoch      (arr_epoch),
    .arr_desc       (arr_desc),
    .arr_slot       (arr_slot),
    .arr_status     (arr_status),
    .arr_free_valid (arr_free_valid),
    .arr_free_slot  (arr_free_slot),
    .rail_full      (rail_full),
    .timeout        (timeout),
    .decode_stall   (decode_stall),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_lost     (grant_lost),
    .grant_tslot    (grant_tslot),
    .grant_seq      (grant_seq),
    .grant_epoch    (grant_epoch),
    .grant_arrived  (grant_arrived),
    .grant_use      (grant_use),
    .grant_u1       (grant_u1),
    .grant_u2       (grant_u2),
    .grant_slot     (grant_slot),
    .desc_valid     (desc_valid),
    .desc           (grant_desc),
    .count_good     (event_rx_good),
    .count_bad      (event_rx_bad),
    .count_discard  (event_discard)
  );

  coef_table u_coef_table (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (coef_write_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (coef_core_rst_n),
    .write_en   (coef_write),
    .write_addr (coef_addr),
    .write_data (coef_data),
    .write_strb (coef_strb),
    .read_en    (coef_ren),
    .read_addr  (coef_raddr),
    .read_data  (coef_rdata)
  );

  decode_ctrl u_decode_ctrl (
    .clk           (core_clk),
    .rst_n         (decode_rst_n),
    .grant_valid   (grant_valid),
    .grant_ready   (grant_ready),
    .grant_lost    (grant_lost),
    .grant_seq     (grant_seq),
    .grant_epoch   (grant_epoch),
    .grant_arrived (grant_arrived),
    .grant_use     (grant_use),
    .grant_u1      (grant_u1),
    .grant_u2      (grant_u2),
    .grant_slot    (grant_slot),
    .desc_valid    (desc_valid),
    .desc          (grant_desc[62:0]),
    .decode_stall  (decode_stall),
    .active_bank   (active_bank),
    .coef_ren      (coef_ren),
    .coef_raddr    (coef_raddr),
    .coef_rdata    (coef_rdata),
    .row_credit    (row_credit),
    .cmd_valid     (cmd_valid),
    .cmd_use       (cmd_use),
    .cmd_slot      (cmd_slot),
    .cmd_row       (cmd_row),
    .cmd_free      (cmd_free),
    .cmd_coef_a    (cmd_coef_a),
    .cmd_coef_b    (cmd_coef_b),
    .meta_valid    (meta_valid),
    .meta_first    (meta_first),
    .meta_last     (meta_last),
    .meta_lost     (meta_lost),
    .meta_sel_a    (meta_sel_a),
    .meta_sel_b    (meta_sel_b),
    .meta_info     (meta_info),
    .meta_desc     (meta_desc),
    .idle          (decode_idle)
  );

  spine_reduce u_spine_reduce (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .meta_valid (meta_valid),
    .meta_first (meta_first),
    .meta_last  (meta_last),
    .meta_lost  (meta_lost),
    .meta_sel_a (meta_sel_a),
    .meta_sel_b (meta_sel_b),
    .meta_info  (meta_info),
    .meta_desc  (meta_desc),
    .dec_word   (dec_word[5:0]),
    .dec_prod_a (dec_prod_a),
    .dec_prod_b (dec_prod_b),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_lost   (row_lost),
    .row_desc   (row_desc),
    .row_data   (row_data)
  );

  host_egress u_host_egress (
    .clk           (core_clk),
    .rst_n         (egress_rst_n),
    .port_rst_n    (dma_port_rst_n),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_lost      (row_lost),
    .row_desc      (row_desc),
    .row_data      (row_data),
    .row_credit    (row_credit),
    .dma_out_valid (dma_out_valid),
    .dma_out_ready (dma_out_ready),
    .dma_out_data  (dma_out_data),
    .dma_out_desc  (dma_out_desc),
    .dma_out_start (dma_out_start),
    .dma_out_end   (dma_out_end),
    .event_rebuilt (event_rebuilt),
    .event_lost    (event_lost),
    .idle          (egress_idle)
  );

  // static control crosses the spine one column a cycle
  always_ff @(posedge core_clk) begin
    if (!receive_rst_n)
      column_rx_enable <= 4'd0;
    else
      column_rx_enable <= {column_rx_enable[2:0], rx_enable};
  end

  // arrival records go east to the tracker through two register slices, and the full flags and
  // the discard frees through two register stages. every rail takes the same delay, because a
  // fragment that reaches the tracker after its message is granted is discarded as late, and a
  // delay that grew with the distance would make the fragments of the west columns late
  localparam int HOPS = 2;

  for (genvar rail = 0; rail < 8; rail++) begin : gen_arrival

    logic [HOPS:0]       valid;
    logic [HOPS:0]       ready;
    logic [HOPS:0][92:0] record;
    logic [HOPS:0]       full;
    logic [HOPS:0]       free_valid;
    logic [HOPS:0][2:0]  free_slot;

    assign valid[0] = partition_arr_valid[rail];
    assign partition_arr_ready[rail] = ready[0];
    assign record[0] = {partition_arr_seq[rail], partition_arr_epoch[rail], partition_arr_desc[rail],
                        partition_arr_slot[rail], partition_arr_status[rail]};
    assign full[0] = partition_full[rail];
    assign partition_free_valid[rail] = free_valid[0];
    assign partition_free_slot[rail] = free_slot[0];

    for (genvar hop = 0; hop < HOPS; hop++) begin : gen_hop
      logic       full_stage;
      logic       free_valid_stage;
      logic [2:0] free_slot_stage;

      register_slice #(
        .WIDTH (93)
      ) u_slice (
        .clk       (core_clk),
        .rst_n     (receive_rst_n),
        .scan_en   (scan_en),
        .in_valid  (valid[hop]),
        .in_ready  (ready[hop]),
        .in_data   (record[hop]),
        .out_valid (valid[hop+1]),
        .out_ready (ready[hop+1]),
        .out_data  (record[hop+1])
      );

      always_ff @(posedge core_clk) begin
        if (!receive_rst_n) begin
          full_stage <= 1'b0;
          free_valid_stage <= 1'b0;
        end else begin
          full_stage <= full[hop];
          free_valid_stage <= free_valid[hop+1];
        end
      end

      always_ff @(posedge core_clk)
        free_slot_stage <= free_slot[hop+1];

      assign full[hop+1] = full_stage;
      assign free_valid[hop] = free_valid_stage;
      assign free_slot[hop] = free_slot_stage;
    end

    assign arr_valid[rail] = valid[HOPS];
    assign ready[HOPS] = arr_ready[rail];
    assign {arr_seq[rail], arr_epoch[rail], arr_desc[rail], arr_slot[rail], arr_status[rail]} = record[HOPS];
    assign rail_full[rail] = full[HOPS];
    assign free_valid[HOPS] = arr_free_valid[rail];
    assign free_slot[HOPS] = arr_free_slot[rail];
  end

  // partitions, column k holds rails k and 4+k
  ecte_rail u_rail0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[4:2]),
    .scan_out       (scan_out[4:2]),
    .rail_rx_clk    (rail_rx_clk[0]),
    .rail_rx_rst_n  (rail_rx_rst_n[0]),
    .rail_rx_valid  (rail_rx_valid[0]),
    .rail_rx_ready  (rail_rx_ready[0]),
    .rail_rx_data   (rail_rx_data[255:0]),
    .rail_rx_start  (rail_rx_start[0]),
    .rail_rx_end    (rail_rx_end[0]),
    .rail_rx_bytes  (rail_rx_bytes[5:0]),
    .rail_tx_clk    (rail_tx_clk[0]),
    .rail_tx_rst_n  (rail_tx_rst_n[0]),
    .rail_tx_valid  (rail_tx_valid[0]),
    .rail_tx_ready  (rail_tx_ready[0]),
    .rail_tx_data   (rail_tx_data[255:0]),
    .rail_tx_start  (rail_tx_start[0]),
    .rail_tx_end    (rail_tx_end[0]),
    .rail_tx_bytes  (rail_tx_bytes_partition[0]),
    .ctl_rail_index (3'd0),
    .ctl_rx_enable  (column_rx_enable[0]),
    .ctl_full       (partition_full[0]),
    .arr_valid      (partition_arr_valid[0]),
    .arr_ready      (partition_arr_ready[0]),
    .arr_seq        (partition_arr_seq[0]),
    .arr_epoch      (partition_arr_epoch[0]),
    .arr_desc       (partition_arr_desc[0]),
    .arr_slot       (partition_arr_slot[0]),
    .arr_status     (partition_arr_status[0]),
    .arr_free_valid (partition_free_valid[0]),
    .arr_free_slot  (partition_free_slot[0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_use        (cmd_use[0]),
    .cmd_slot       (cmd_slot[0]),
    .cmd_row        (cmd_row[0]),
    .cmd_free       (cmd_free[0]),
    .cmd_coef_a     (cmd_coef_a[0]),
    .cmd_coef_b     (cmd_coef_b[0]),
    .dec_word       (dec_word[0]),
    .dec_prod_a     (dec_prod_a[0]),
    .dec_prod_b     (dec_prod_b[0]),
    .enc_valid      (enc_valid[0]),
    .enc_start      (enc_start[0]),
    .enc_data       (enc_data[0]),
    .enc_seq        (enc_seq[0]),
    .enc_epoch      (enc_epoch[0]),
    .enc_desc       (enc_desc[0]),
    .enc_credit     (enc_credit[0])
  );

  ecte_rail u_rail1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:5]),
    .scan_out       (scan_out[7:5]),
    .rail_rx_clk    (rail_rx_clk[1]),
    .rail_rx_rst_n  (rail_rx_rst_n[1]),
    .rail_rx_valid  (rail_rx_valid[1]),
    .rail_rx_ready  (rail_rx_ready[1]),
    .rail_rx_data   (rail_rx_data[511:256]),
    .rail_rx_start  (rail_rx_start[1]),
    .rail_rx_end    (rail_rx_end[1]),
    .rail_rx_bytes  (rail_rx_bytes[11:6]),
    .rail_tx_clk    (rail_tx_clk[1]),
    .rail_tx_rst_n  (rail_tx_rst_n[1]),
    .rail_tx_valid  (rail_tx_valid[1]),
    .rail_tx_ready  (rail_tx_ready[1]),
    .rail_tx_data   (rail_tx_data[511:256]),
    .rail_tx_start  (rail_tx_start[1]),
    .rail_tx_end    (rail_tx_end[1]),
    .rail_tx_bytes  (rail_tx_bytes_partition[1]),
    .ctl_rail_index (3'd1),
    .ctl_rx_enable  (column_rx_enable[1]),
    .ctl_full       (partition_full[1]),
    .arr_valid      (partition_arr_valid[1]),
    .arr_ready      (partition_arr_ready[1]),
    .arr_seq        (partition_arr_seq[1]),
    .arr_epoch      (partition_arr_epoch[1]),
    .arr_desc       (partition_arr_desc[1]),
    .arr_slot       (partition_arr_slot[1]),
    .arr_status     (partition_arr_status[1]),
    .arr_free_valid (partition_free_valid[1]),
    .arr_free_slot  (partition_free_slot[1]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_use        (cmd_use[1]),
    .cmd_slot       (cmd_slot[1]),
    .cmd_row        (cmd_row[1]),
    .cmd_free       (cmd_free[1]),
    .cmd_coef_a     (cmd_coef_a[1]),
    .cmd_coef_b     (cmd_coef_b[1]),
    .dec_word       (dec_word[1]),
    .dec_prod_a     (dec_prod_a[1]),
    .dec_prod_b     (dec_prod_b[1]),
    .enc_valid      (enc_valid[1]),
    .enc_start      (enc_start[1]),
    .enc_data       (enc_data[1]),
    .enc_seq        (enc_seq[1]),
    .enc_epoch      (enc_epoch[1]),
    .enc_desc       (enc_desc[1]),
    .enc_credit     (enc_credit[1])
  );

  ecte_rail u_rail2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[10:8]),
    .scan_out       (scan_out[10:8]),
    .rail_rx_clk    (rail_rx_clk[2]),
    .rail_rx_rst_n  (rail_rx_rst_n[2]),
    .rail_rx_valid  (rail_rx_valid[2]),
    .rail_rx_ready  (rail_rx_ready[2]),
    .rail_rx_data   (rail_rx_data[767:512]),
    .rail_rx_start  (rail_rx_start[2]),
    .rail_rx_end    (rail_rx_end[2]),
    .rail_rx_bytes  (rail_rx_bytes[17:12]),
    .rail_tx_clk    (rail_tx_clk[2]),
    .rail_tx_rst_n  (rail_tx_rst_n[2]),
    .rail_tx_valid  (rail_tx_valid[2]),
    .rail_tx_ready  (rail_tx_ready[2]),
    .rail_tx_data   (rail_tx_data[767:512]),
    .rail_tx_start  (rail_tx_start[2]),
    .rail_tx_end    (rail_tx_end[2]),
    .rail_tx_bytes  (rail_tx_bytes_partition[2]),
    .ctl_rail_index (3'd2),
    .ctl_rx_enable  (column_rx_enable[2]),
    .ctl_full       (partition_full[2]),
    .arr_valid      (partition_arr_valid[2]),
    .arr_ready      (partition_arr_ready[2]),
    .arr_seq        (partition_arr_seq[2]),
    .arr_epoch      (partition_arr_epoch[2]),
    .arr_desc       (partition_arr_desc[2]),
    .arr_slot       (partition_arr_slot[2]),
    .arr_status     (partition_arr_status[2]),
    .arr_free_valid (partition_free_valid[2]),
    .arr_free_slot  (partition_free_slot[2]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_use        (cmd_use[2]),
    .cmd_slot       (cmd_slot[2]),
    .cmd_row        (cmd_row[2]),
    .cmd_free       (cmd_free[2]),
    .cmd_coef_a     (cmd_coef_a[2]),
    .cmd_coef_b     (cmd_coef_b[2]),
    .dec_word       (dec_word[2]),
    .dec_prod_a     (dec_prod_a[2]),
    .dec_prod_b     (dec_prod_b[2]),
    .enc_valid      (enc_valid[2]),
    .enc_start      (enc_start[2]),
    .enc_data       (enc_data[2]),
    .enc_seq        (enc_seq[2]),
    .enc_epoch      (enc_epoch[2]),
    .enc_desc       (enc_desc[2]),
    .enc_credit     (enc_credit[2])
  );

  ecte_rail u_rail3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[13:11]),
    .scan_out       (scan_out[13:11]),
    .rail_rx_clk    (rail_rx_clk[3]),
    .rail_rx_rst_n  (rail_rx_rst_n[3]),
    .rail_rx_valid  (rail_rx_valid[3]),
    .rail_rx_ready  (rail_rx_ready[3]),
    .rail_rx_data   (rail_rx_data[1023:768]),
    .rail_rx_start  (rail_rx_start[3]),
    .rail_rx_end    (rail_rx_end[3]),
    .rail_rx_bytes  (rail_rx_bytes[23:18]),
    .rail_tx_clk    (rail_tx_clk[3]),
    .rail_tx_rst_n  (rail_tx_rst_n[3]),
    .rail_tx_valid  (rail_tx_valid[3]),
    .rail_tx_ready  (rail_tx_ready[3]),
    .rail_tx_data   (rail_tx_data[1023:768]),
    .rail_tx_start  (rail_tx_start[3]),
    .rail_tx_end    (rail_tx_end[3]),
    .rail_tx_bytes  (rail_tx_bytes_partition[3]),
    .ctl_rail_index (3'd3),
    .ctl_rx_enable  (column_rx_enable[3]),
    .ctl_full       (partition_full[3]),
    .arr_valid      (partition_arr_valid[3]),
    .arr_ready      (partition_arr_ready[3]),
    .arr_seq        (partition_arr_seq[3]),
    .arr_epoch      (partition_arr_epoch[3]),
    .arr_desc       (partition_arr_desc[3]),
    .arr_slot       (partition_arr_slot[3]),
    .arr_status     (partition_arr_status[3]),
    .arr_free_valid (partition_free_valid[3]),
    .arr_free_slot  (partition_free_slot[3]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_use        (cmd_use[3]),
    .cmd_slot       (cmd_slot[3]),
    .cmd_row        (cmd_row[3]),
    .cmd_free       (cmd_free[3]),
    .cmd_coef_a     (cmd_coef_a[3]),
    .cmd_coef_b     (cmd_coef_b[3]),
    .dec_word       (dec_word[3]),
    .dec_prod_a     (dec_prod_a[3]),
    .dec_prod_b     (dec_prod_b[3]),
    .enc_valid      (enc_valid[3]),
    .enc_start      (enc_start[3]),
    .enc_data       (enc_data[3]),
    .enc_seq        (enc_seq[3]),
    .enc_epoch      (enc_epoch[3]),
    .enc_desc       (enc_desc[3]),
    .enc_credit     (enc_credit[3])
  );

  ecte_rail u_rail4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[16:14]),
    .scan_out       (scan_out[16:14]),
    .rail_rx_clk    (rail_rx_clk[4]),
    .rail_rx_rst_n  (rail_rx_rst_n[4]),
    .rail_rx_valid  (rail_rx_valid[4]),
    .rail_rx_ready  (rail_rx_ready[4]),
    .rail_rx_data   (rail_rx_data[1279:1024]),
    .rail_rx_start  (rail_rx_start[4]),
    .rail_rx_end    (rail_rx_end[4]),
    .rail_rx_bytes  (rail_rx_bytes[29:24]),
    .rail_tx_clk    (rail_tx_clk[4]),
    .rail_tx_rst_n  (rail_tx_rst_n[4]),
    .rail_tx_valid  (rail_tx_valid[4]),
    .rail_tx_ready  (rail_tx_ready[4]),
    .rail_tx_data   (rail_tx_data[1279:1024]),
    .rail_tx_start  (rail_tx_start[4]),
    .rail_tx_end    (rail_tx_end[4]),
    .rail_tx_bytes  (rail_tx_bytes_partition[4]),
    .ctl_rail_index (3'd4),
    .ctl_rx_enable  (column_rx_enable[0]),
    .ctl_full       (partition_full[4]),
    .arr_valid      (partition_arr_valid[4]),
    .arr_ready      (partition_arr_ready[4]),
    .arr_seq        (partition_arr_seq[4]),
    .arr_epoch      (partition_arr_epoch[4]),
    .arr_desc       (partition_arr_desc[4]),
    .arr_slot       (partition_arr_slot[4]),
    .arr_status     (partition_arr_status[4]),
    .arr_free_valid (partition_free_valid[4]),
    .arr_free_slot  (partition_free_slot[4]),
    .cmd_valid      (cmd_valid[4]),
    .cmd_use        (cmd_use[4]),
    .cmd_slot       (cmd_slot[4]),
    .cmd_row        (cmd_row[4]),
    .cmd_free       (cmd_free[4]),
    .cmd_coef_a     (cmd_coef_a[4]),
    .cmd_coef_b     (cmd_coef_b[4]),
    .dec_word       (dec_word[4]),
    .dec_prod_a     (dec_prod_a[4]),
    .dec_prod_b     (dec_prod_b[4]),
    .enc_valid      (enc_valid[4]),
    .enc_start      (enc_start[4]),
    .enc_data       (enc_data[4]),
    .enc_seq        (enc_seq[4]),
    .enc_epoch      (enc_epoch[4]),
    .enc_desc       (enc_desc[4]),
    .enc_credit     (enc_credit[4])
  );

  ecte_rail u_rail5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[19:17]),
    .scan_out       (scan_out[19:17]),
    .rail_rx_clk    (rail_rx_clk[5]),
    .rail_rx_rst_n  (rail_rx_rst_n[5]),
    .rail_rx_valid  (rail_rx_valid[5]),
    .rail_rx_ready  (rail_rx_ready[5]),
    .rail_rx_data   (rail_rx_data[1535:1280]),
    .rail_rx_start  (rail_rx_start[5]),
    .rail_rx_end    (rail_rx_end[5]),
    .rail_rx_bytes  (rail_rx_bytes[35:30]),
    .rail_tx_clk    (rail_tx_clk[5]),
    .rail_tx_rst_n  (rail_tx_rst_n[5]),
    .rail_tx_valid  (rail_tx_valid[5]),
    .rail_tx_ready  (rail_tx_ready[5]),
    .rail_tx_data   (rail_tx_data[1535:1280]),
    .rail_tx_start  (rail_tx_start[5]),
    .rail_tx_end    (rail_tx_end[5]),
    .rail_tx_bytes  (rail_tx_bytes_partition[5]),
    .ctl_rail_index (3'd5),
    .ctl_rx_enable  (column_rx_enable[1]),
    .ctl_full       (partition_full[5]),
    .arr_valid      (partition_arr_valid[5]),
    .arr_ready      (partition_arr_ready[5]),
    .arr_seq        (partition_arr_seq[5]),
    .arr_epoch      (partition_arr_epoch[5]),
    .arr_desc       (partition_arr_desc[5]),
    .arr_slot       (partition_arr_slot[5]),
    .arr_status     (partition_arr_status[5]),
    .arr_free_valid (partition_free_valid[5]),
    .arr_free_slot  (partition_free_slot[5]),
    .cmd_valid      (cmd_valid[5]),
    .cmd_use        (cmd_use[5]),
    .cmd_slot       (cmd_slot[5]),
    .cmd_row        (cmd_row[5]),
    .cmd_free       (cmd_free[5]),
    .cmd_coef_a     (cmd_coef_a[5]),
    .cmd_coef_b     (cmd_coef_b[5]),
    .dec_word       (dec_word[5]),
    .dec_prod_a     (dec_prod_a[5]),
    .dec_prod_b     (dec_prod_b[5]),
    .enc_valid      (enc_valid[5]),
    .enc_start      (enc_start[5]),
    .enc_data       (enc_data[5]),
    .enc_seq        (enc_seq[5]),
    .enc_epoch      (enc_epoch[5]),
    .enc_desc       (enc_desc[5]),
    .enc_credit     (enc_credit[5])
  );

  ecte_rail u_rail6 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[22:20]),
    .scan_out       (scan_out[22:20]),
    .rail_rx_clk    (rail_rx_clk[6]),
    .rail_rx_rst_n  (rail_rx_rst_n[6]),
    .rail_rx_valid  (rail_rx_valid[6]),
    .rail_rx_ready  (rail_rx_ready[6]),
    .rail_rx_data   (rail_rx_data[1791:1536]),
    .rail_rx_start  (rail_rx_start[6]),
    .rail_rx_end    (rail_rx_end[6]),
    .rail_rx_bytes  (rail_rx_bytes[41:36]),
    .rail_tx_clk    (rail_tx_clk[6]),
    .rail_tx_rst_n  (rail_tx_rst_n[6]),
    .rail_tx_valid  (rail_tx_valid[6]),
    .rail_tx_ready  (rail_tx_ready[6]),
    .rail_tx_data   (rail_tx_data[1791:1536]),
    .rail_tx_start  (rail_tx_start[6]),
    .rail_tx_end    (rail_tx_end[6]),
    .rail_tx_bytes  (rail_tx_bytes_partition[6]),
    .ctl_rail_index (3'd6),
    .ctl_rx_enable  (column_rx_enable[2]),
    .ctl_full       (partition_full[6]),
    .arr_valid      (partition_arr_valid[6]),
    .arr_ready      (partition_arr_ready[6]),
    .arr_seq        (partition_arr_seq[6]),
    .arr_epoch      (partition_arr_epoch[6]),
    .arr_desc       (partition_arr_desc[6]),
    .arr_slot       (partition_arr_slot[6]),
    .arr_status     (partition_arr_status[6]),
    .arr_free_valid (partition_free_valid[6]),
    .arr_free_slot  (partition_free_slot[6]),
    .cmd_valid      (cmd_valid[6]),
    .cmd_use        (cmd_use[6]),
    .cmd_slot       (cmd_slot[6]),
    .cmd_row        (cmd_row[6]),
    .cmd_free       (cmd_free[6]),
    .cmd_coef_a     (cmd_coef_a[6]),
    .cmd_coef_b     (cmd_coef_b[6]),
    .dec_word       (dec_word[6]),
    .dec_prod_a     (dec_prod_a[6]),
    .dec_prod_b     (dec_prod_b[6]),
    .enc_valid      (enc_valid[6]),
    .enc_start      (enc_start[6]),
    .enc_data       (enc_data[6]),
    .enc_seq        (enc_seq[6]),
    .enc_epoch      (enc_epoch[6]),
    .enc_desc       (enc_desc[6]),
    .enc_credit     (enc_credit[6])
  );

  ecte_rail u_rail7 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[25:23]),
    .scan_out       (scan_out[25:23]),
    .rail_rx_clk    (rail_rx_clk[7]),
    .rail_rx_rst_n  (rail_rx_rst_n[7]),
    .rail_rx_valid  (rail_rx_valid[7]),
    .rail_rx_ready  (rail_rx_ready[7]),
    .rail_rx_data   (rail_rx_data[2047:1792]),
    .rail_rx_start  (rail_rx_start[7]),
    .rail_rx_end    (rail_rx_end[7]),
    .rail_rx_bytes  (rail_rx_bytes[47:42]),
    .rail_tx_clk    (rail_tx_clk[7]),
    .rail_tx_rst_n  (rail_tx_rst_n[7]),
    .rail_tx_valid  (rail_tx_valid[7]),
    .rail_tx_ready  (rail_tx_ready[7]),
    .rail_tx_data   (rail_tx_data[2047:1792]),
    .rail_tx_start  (rail_tx_start[7]),
    .rail_tx_end    (rail_tx_end[7]),
    .rail_tx_bytes  (rail_tx_bytes_partition[7]),
    .ctl_rail_index (3'd7),
    .ctl_rx_enable  (column_rx_enable[3]),
    .ctl_full       (partition_full[7]),
    .arr_valid      (partition_arr_valid[7]),
    .arr_ready      (partition_arr_ready[7]),
    .arr_seq        (partition_arr_seq[7]),
    .arr_epoch      (partition_arr_epoch[7]),
    .arr_desc       (partition_arr_desc[7]),
    .arr_slot       (partition_arr_slot[7]),
    .arr_status     (partition_arr_status[7]),
    .arr_free_valid (partition_free_valid[7]),
    .arr_free_slot  (partition_free_slot[7]),
    .cmd_valid      (cmd_valid[7]),
    .cmd_use        (cmd_use[7]),
    .cmd_slot       (cmd_slot[7]),
    .cmd_row        (cmd_row[7]),
    .cmd_free       (cmd_free[7]),
    .cmd_coef_a     (cmd_coef_a[7]),
    .cmd_coef_b     (cmd_coef_b[7]),
    .dec_word       (dec_word[7]),
    .dec_prod_a     (dec_prod_a[7]),
    .dec_prod_b     (dec_prod_b[7]),
    .enc_valid      (enc_valid[7]),
    .enc_start      (enc_start[7]),
    .enc_data       (enc_data[7]),
    .enc_seq        (enc_seq[7]),
    .enc_epoch      (enc_epoch[7]),
    .enc_desc       (enc_desc[7]),
    .enc_credit     (enc_credit[7])
  );

  // a beat carries 32 or 4 bytes, so only bits 5 and 2 of each count move
  // The other bits are tied here, where timing sees them as constants, since the partition's
  // timing view has no arc for its own tied outputs.
  for (genvar rail = 0; rail < 8; rail++) begin : g_tx_bytes
    assign rail_tx_bytes[6*rail +: 6] = {rail_tx_bytes_partition[rail][5], 2'b00, rail_tx_bytes_partition[rail][2], 2'b00};
  end

  // the top's own chains are stitched by the flow
  assign scan_out[1:0] = 2'b00;

  // ignored by the specification or not used on receive
  assign unused_signals = ^{axil_awprot, axil_arprot, axil_awaddr[1:0], axil_araddr[1:0], scan_in[1:0],
                            grant_tslot, grant_desc[63], dec_word[7:6], rail_tx_bytes_partition};

  // a grant that finds the decode and the egress empty puts beat 0 on the host port at edge 11
  // and beat 1 at edge 12, which bounds the first rebuilt word to 12 cycles. the delays are
  // nested in steps of six because the simulator builds long $past lines slowly
  rebuild_latency_front : assert property (@(posedge core_clk) disable iff (!egress_rst_n || !dma_port_rst_n)
    $past($past(grant_valid && grant_ready && !grant_lost && decode_idle && egress_idle, 6), 5)
    |-> (dma_out_valid && dma_out_start));

  rebuild_latency_back : assert property (@(posedge core_clk) disable iff (!egress_rst_n || !dma_port_rst_n)
    ($past($past(grant_valid && grant_ready && !grant_lost && decode_idle && egress_idle, 6), 6) && $past(dma_out_ready))
    |-> (dma_out_valid && !dma_out_start));

endmodule
