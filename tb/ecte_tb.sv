module ecte_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ecte_model_pkg::*;
  import ecte_bench_pkg::*;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] TX_DISABLE = 12'h004;
  localparam bit [11:0] TIMEOUT = 12'h008;
  localparam bit [11:0] STATUS = 12'h00c;
  localparam bit [11:0] RX_GOOD = 12'h100;
  localparam bit [11:0] RX_BAD = 12'h120;
  localparam bit [11:0] MSG_REBUILT = 12'h140;
  localparam bit [11:0] MSG_LOST = 12'h144;
  localparam bit [11:0] FRAG_DISCARD = 12'h148;
  localparam bit [11:0] MSG_SENT = 12'h14c;
  localparam bit [11:0] DMA_ERRORS = 12'h150;
  localparam bit [11:0] COEF = 12'h800;

  localparam real RAIL_PERIOD_NS = 1.28;
  localparam int RAIL_PERIOD_PS = 1280;

  // clocks
  real core_period_ns = 0.7092;
  real core_period_actual = 0.7092;
  longint core_half_ps = 355;
  logic core_clk = 1'b0;
  logic [7:0] rail_rx_clk = '0;
  logic [7:0] rail_tx_clk = '0;
  int core_edges = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    core_half_ps = $rtoi(core_period_ns * 500.0 + 0.5);
    #0.2;
    forever begin
      #(core_half_ps / 1000.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_edges++;

  // rail clocks share the MAC period but not its phase
  function automatic int rail_rise_ps(bit transmit, int rail);
    return transmit ? 950 + 151 * rail : 890 + 137 * rail;
  endfunction

  // A rail clock falls at the instant at which another rail clock rises, the one nearest to half its
  // period. No flop takes a falling rail edge, and every separate instant costs the simulator a full
  // evaluation of the design.
  function automatic int rail_high_ps(bit transmit, int rail);
    int rise;
    int high;
    int best;
    rise = rail_rise_ps(transmit, rail);
    best = 0;
    for (int other = 0; other < 2 * RAILS; other++)
      if (other != (transmit ? RAILS + rail : rail)) begin
        high = (rail_rise_ps(other >= RAILS, other % RAILS) - rise + 2 * RAIL_PERIOD_PS) % RAIL_PERIOD_PS;
        if (best == 0 || (high - RAIL_PERIOD_PS / 2) ** 2 < (best - RAIL_PERIOD_PS / 2) ** 2)
          best = high;
      end
    return best;
  endfunction

  for (genvar r = 0; r < RAILS; r++) begin : g_clock
    initial begin
      int high_ps;
      high_ps = rail_high_ps(0, r);
      #(rail_rise_ps(0, r) / 1000.0);
      forever begin
        rail_rx_clk[r] = 1'b1;
        #(high_ps / 1000.0);
        rail_rx_clk[r] = 1'b0;
        #((RAIL_PERIOD_PS - high_ps) / 1000.0);
      end
    end
    initial begin
      int high_ps;
      high_ps = rail_high_ps(1, r);
      #(rail_rise_ps(1, r) / 1000.0);
      forever begin
        rail_tx_clk[r] = 1'b1;
        #(high_ps / 1000.0);
        rail_tx_clk[r] = 1'b0;
        #((RAIL_PERIOD_PS - high_ps) / 1000.0);
      end
    end
  end

  // resets start high so that their fall clears the synchronizers at once
  logic core_rst_n = 1'b1;
  logic [7:0] rail_rx_rst_n = '1;
  logic [7:0] rail_tx_rst_n = '1;
  logic armed = 1'b0;

  // The design's assertions are judged from the end of the first core reset. The per-unit reset copies
  // are plain registers, so from a random power-up state the first core edge samples them before the
  // reset has reached them.
  initial begin
    $assertoff;
    @(posedge core_rst_n);
    $asserton;
  end

  // dut ports
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [25:0]   scan_in = '0;
  logic [25:0]   scan_out;
  logic [7:0]    rail_rx_valid;
  logic [7:0]    rail_rx_ready;
  logic [2047:0] rail_rx_data;
  logic [7:0]    rail_rx_start;
  logic [7:0]    rail_rx_end;
  logic [47:0]   rail_rx_bytes;
  logic [7:0]    rail_tx_valid;
  logic [7:0]    rail_tx_ready;
  logic [2047:0] rail_tx_data;
  logic [7:0]    rail_tx_start;
  logic [7:0]    rail_tx_end;
  logic [47:0]   rail_tx_bytes;
  logic          dma_in_valid;
  logic          dma_in_ready;
  logic [1023:0] dma_in_data;
  logic [63:0]   dma_in_desc;
  logic          dma_in_start;
  logic          dma_in_end;
  logic          dma_out_valid;
  logic          dma_out_ready;
  logic [1023:0] dma_out_data;
  logic [63:0]   dma_out_desc;
  logic          dma_out_start;
  logic          dma_out_end;
  logic          axil_awvalid;
  logic          axil_awready;
  logic [11:0]   axil_awaddr;
  logic [2:0]    axil_awprot;
  logic          axil_wvalid;
  logic          axil_wready;
  logic [31:0]   axil_wdata;
  logic [3:0]    axil_wstrb;
  logic          axil_bvalid;
  logic          axil_bready;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid;
  logic          axil_arready;
  logic [11:0]   axil_araddr;
  logic [2:0]    axil_arprot;
  logic          axil_rvalid;
  logic          axil_rready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          cfg_clk_out;

  ecte_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rail_rx_clk   (rail_rx_clk),
    .rail_rx_rst_n (rail_rx_rst_n),
    .rail_rx_valid (rail_rx_valid),
    .rail_rx_ready (rail_rx_ready),
    .rail_rx_data  (rail_rx_data),
    .rail_rx_start (rail_rx_start),
    .rail_rx_end   (rail_rx_end),
    .rail_rx_bytes (rail_rx_bytes),
    .rail_tx_clk   (rail_tx_clk),
    .rail_tx_rst_n (rail_tx_rst_n),
    .rail_tx_valid (rail_tx_valid),
    .rail_tx_ready (rail_tx_ready),
    .rail_tx_data  (rail_tx_data),
    .rail_tx_start (rail_tx_start),
    .rail_tx_end   (rail_tx_end),
    .rail_tx_bytes (rail_tx_bytes),
    .dma_in_valid  (dma_in_valid),
    .dma_in_ready  (dma_in_ready),
    .dma_in_data   (dma_in_data),
    .dma_in_desc   (dma_in_desc),
    .dma_in_start  (dma_in_start),
    .dma_in_end    (dma_in_end),
    .dma_out_valid (dma_out_valid),
    .dma_out_ready (dma_out_ready),
    .dma_out_data  (dma_out_data),
    .dma_out_desc  (dma_out_desc),
    .dma_out_start (dma_out_start),
    .dma_out_end   (dma_out_end),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_awprot   (axil_awprot),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_arprot   (axil_arprot),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .cfg_clk_out   (cfg_clk_out)
  );

  // rail agents
  logic [255:0] source_data [RAILS];
  logic [5:0] source_bytes [RAILS];

  for (genvar r = 0; r < RAILS; r++) begin : g_rail
    ecte_rail_source #(.RAIL(r)) u_source (
      .clk        (rail_rx_clk[r]),
      .rail_rst_n (rail_rx_rst_n[r]),
      .core_rst_n (core_rst_n),
      .ready      (rail_rx_ready[r]),
      .valid      (rail_rx_valid[r]),
      .data       (source_data[r]),
      .start      (rail_rx_start[r]),
      .last       (rail_rx_end[r]),
      .bytes      (source_bytes[r])
    );

    assign rail_rx_data[256*r +: 256] = source_data[r];
    assign rail_rx_bytes[6*r +: 6] = source_bytes[r];

    ecte_rail_sink #(.RAIL(r)) u_sink (
      .clk        (rail_tx_clk[r]),
      .rail_rst_n (rail_tx_rst_n[r]),
      .core_rst_n (core_rst_n),
      .armed      (armed),
      .valid      (rail_tx_valid[r]),
      .ready      (rail_tx_ready[r]),
      .data       (rail_tx_data[256*r +: 256]),
      .start      (rail_tx_start[r]),
      .last       (rail_tx_end[r]),
      .bytes      (rail_tx_bytes[6*r +: 6])
    );

    ecte_stream_check #(.WIDTH(264), .SOURCE_IS_DUT(0), .NAME("rail_rx"), .INDEX(r)) u_rx_check (
      .clk      (rail_rx_clk[r]),
      .armed    (armed),
      .in_reset (!rail_rx_rst_n[r] || !core_rst_n),
      .valid    (rail_rx_valid[r]),
      .ready    (rail_rx_ready[r]),
      .payload  ({rail_rx_data[256*r +: 256], rail_rx_start[r], rail_rx_end[r], rail_rx_bytes[6*r +: 6]})
    );

    ecte_stream_check #(.WIDTH(264), .SOURCE_IS_DUT(1), .NAME("rail_tx"), .INDEX(r)) u_tx_check (
      .clk      (rail_tx_clk[r]),
      .armed    (armed),
      .in_reset (!rail_tx_rst_n[r] || !core_rst_n),
      .valid    (rail_tx_valid[r]),
      .ready    (rail_tx_ready[r]),
      .payload  ({rail_tx_data[256*r +: 256], rail_tx_start[r], rail_tx_end[r], rail_tx_bytes[6*r +: 6]})
    );

    // receive enable gates every rail_rx_ready
    always @(posedge rail_rx_clk[r])
      if (armed && rail_rx_ready[r] === 1'b1 && !rx_enable_model && $realtime > rx_disable_ns + 16.0)
        fail($sformatf("rail_rx_ready[%0d] high while receive is disabled", r), $realtime);

    // ready held within a frame
    // the framer keeps its slot and record entry from the first beat to the end beat, so only a reset
    // or rx_enable may lower ready in between. a frame that saw rx_enable low is not checked further.
    bit in_frame = 0;
    bit enable_dropped = 0;

    always @(posedge rail_rx_clk[r]) begin
      if (!rail_rx_rst_n[r] || !core_rst_n) begin
        in_frame = 0;
        enable_dropped = 0;
      end else begin
        if (!rx_enable_model)
          enable_dropped = 1;
        if (armed && in_frame && !enable_dropped && rail_rx_ready[r] === 1'b0)
          fail($sformatf("rail_rx_ready[%0d] low within a frame", r), $realtime);
        if (rail_rx_valid[r] === 1'b1 && rail_rx_ready[r] === 1'b1) begin
          in_frame = (rail_rx_end[r] !== 1'b1);
          if (!in_frame)
            enable_dropped = 0;
        end
      end
    end
  end

  // host agents
  ecte_dma_source u_dma_source (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .ready      (dma_in_ready),
    .valid      (dma_in_valid),
    .data       (dma_in_data),
    .desc       (dma_in_desc),
    .start      (dma_in_start),
    .last       (dma_in_end)
  );

  ecte_dma_sink u_dma_sink (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .armed      (armed),
    .valid      (dma_out_valid),
    .ready      (dma_out_ready),
    .data       (dma_out_data),
    .desc       (dma_out_desc),
    .start      (dma_out_start),
    .last       (dma_out_end)
  );

  ecte_stream_check #(.WIDTH(1024+64+2), .SOURCE_IS_DUT(0), .NAME("dma_in")) u_dma_in_check (
    .clk      (core_clk),
    .armed    (armed),
    .in_reset (!core_rst_n),
    .valid    (dma_in_valid),
    .ready    (dma_in_ready),
    .payload  ({dma_in_data, dma_in_desc, dma_in_start, dma_in_end})
  );

  ecte_stream_check #(.WIDTH(1024+64+2), .SOURCE_IS_DUT(1), .NAME("dma_out")) u_dma_out_check (
    .clk      (core_clk),
    .armed    (armed),
    .in_reset (!core_rst_n),
    .valid    (dma_out_valid),
    .ready    (dma_out_ready),
    .payload  ({dma_out_data, dma_out_desc, dma_out_start, dma_out_end})
  );

  // control agent
  ecte_axil_master u_axil (
    .clk        (cfg_clk_out),
    .core_rst_n (core_rst_n),
    .armed      (armed),
    .awvalid    (axil_awvalid),
    .awready    (axil_awready),
    .awaddr     (axil_awaddr),
    .awprot     (axil_awprot),
    .wvalid     (axil_wvalid),
    .wready     (axil_wready),
    .wdata      (axil_wdata),
    .wstrb      (axil_wstrb),
    .bvalid     (axil_bvalid),
    .bready     (axil_bready),
    .bresp      (axil_bresp),
    .arvalid    (axil_arvalid),
    .arready    (axil_arready),
    .araddr     (axil_araddr),
    .arprot     (axil_arprot),
    .rvalid     (axil_rvalid),
    .rready     (axil_rready),
    .rdata      (axil_rdata),
    .rresp      (axil_rresp)
  );

  ecte_stream_check #(.WIDTH(12), .SOURCE_IS_DUT(0), .NAME("axil_aw")) u_aw_check (
    .clk (cfg_clk_out), .armed (armed), .in_reset (!core_rst_n),
    .valid (axil_awvalid), .ready (axil_awready), .payload (axil_awaddr)
  );

  ecte_stream_check #(.WIDTH(32), .SOURCE_IS_DUT(0), .NAME("axil_w")) u_w_check (
    .clk (cfg_clk_out), .armed (armed), .in_reset (!core_rst_n),
    .valid (axil_wvalid), .ready (axil_wready), .payload (axil_wdata)
  );

  ecte_stream_check #(.WIDTH(2), .SOURCE_IS_DUT(1), .NAME("axil_b")) u_b_check (
    .clk (cfg_clk_out), .armed (armed), .in_reset (!core_rst_n),
    .valid (axil_bvalid), .ready (axil_bready), .payload (axil_bresp)
  );

  ecte_stream_check #(.WIDTH(12), .SOURCE_IS_DUT(0), .NAME("axil_ar")) u_ar_check (
    .clk (cfg_clk_out), .armed (armed), .in_reset (!core_rst_n),
    .valid (axil_arvalid), .ready (axil_arready), .payload (axil_araddr)
  );

  ecte_stream_check #(.WIDTH(34), .SOURCE_IS_DUT(1), .NAME("axil_r")) u_r_check (
    .clk (cfg_clk_out), .armed (armed), .in_reset (!core_rst_n),
    .valid (axil_rvalid), .ready (axil_rready), .payload ({axil_rdata, axil_rresp})
  );

  // address and data of a write are taken at one edge, and each kind of access waits for the response before it
  int writes_open = 0;
  int reads_open = 0;
  bit write_ready_before = 0;
  bit read_ready_before = 0;

  always @(posedge cfg_clk_out) begin
    if (!core_rst_n || !armed) begin
      writes_open = 0;
      reads_open = 0;
    end else begin
      if (axil_awready !== axil_wready)
        fail("axil_awready and axil_wready differ", $realtime);
      if ((axil_awvalid && axil_awready) != (axil_wvalid && axil_wready))
        fail("axil write address and data taken at different edges", $realtime);
      if (axil_awready === 1'b1 && write_ready_before)
        fail("axil_awready high for two cycles", $realtime);
      if (axil_arready === 1'b1 && read_ready_before)
        fail("axil_arready high for two cycles", $realtime);
      if (axil_awvalid && axil_awready) begin
        if (writes_open > 0)
          fail("axil write taken before the B response of the previous write", $realtime);
        writes_open++;
      end
      if (axil_bvalid && axil_bready) begin
        if (writes_open == 0)
          fail("axil B response without an open write", $realtime);
        writes_open--;
      end
      if (axil_arvalid && axil_arready) begin
        if (reads_open > 0)
          fail("axil read taken before the R response of the previous read", $realtime);
        reads_open++;
      end
      if (axil_rvalid && axil_rready) begin
        if (reads_open == 0)
          fail("axil R response without an open read", $realtime);
        reads_open--;
      end
    end
    write_ready_before = (axil_awready === 1'b1);
    read_ready_before = (axil_arready === 1'b1);
  end

  // cfg_clk_out rises at every other core_clk edge, checked from 20 ns after each core reset ends
  real cfg_edge_ns = -1.0;
  real core_release_ns = 0.0;

  always @(posedge core_rst_n)
    core_release_ns = $realtime;

  always @(posedge cfg_clk_out) begin
    if (armed && core_rst_n && cfg_edge_ns > core_release_ns + 20.0 &&
        ($realtime - cfg_edge_ns > 2.0 * core_period_actual + 0.003 ||
         $realtime - cfg_edge_ns < 2.0 * core_period_actual - 0.003))
      fail($sformatf("cfg_clk_out period %0.3f ns, core_clk period %0.3f ns", $realtime - cfg_edge_ns,
                     core_period_actual), $realtime);
    cfg_edge_ns = $realtime;
  end

  // cfg_clk_out intervals in test=cfg_clock and test=core_reset, from time zero
  // The phase load after a core reset may stretch the interval that ends at the sixth or seventh
  // core_clk edge after core_rst_n rises to three core periods. Every other interval is two. Times are
  // compared in whole picoseconds, the time precision, because the difference of two $realtime values
  // in ns can come out a fraction short.
  bit cfg_timing = 0;
  longint cfg_rise_ps = 0;
  int cfg_rises = 0;
  int cfg_stretched = 0;
  int cfg_short_run = 0;
  bit cfg_stop_reported = 0;
  bit release_seen = 0;
  bit release_counted = 1;
  longint release_edge_ps = 0;

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return $rtoi(now_ns * 1000.0 + 0.5);
  endfunction

  always @(posedge core_rst_n)
    release_counted = 0;

  // first core_clk edge after the release
  always @(posedge core_clk)
    if (!release_counted) begin
      release_counted = 1;
      release_seen = 1;
      release_edge_ps = now_ps();
    end

  always @(posedge cfg_clk_out)
    if (cfg_timing) begin
      longint period_ps;
      longint interval_ps;
      longint after_release;
      bit at_load;
      period_ps = 2 * core_half_ps;
      interval_ps = now_ps() - cfg_rise_ps;
      after_release = (now_ps() - release_edge_ps) / period_ps + 1;
      at_load = release_seen && core_rst_n && (after_release == 6 || after_release == 7);
      if (cfg_rises > 0) begin
        // a run of short intervals fails once and its length is printed where it ends
        if (interval_ps >= 2 * period_ps && cfg_short_run > 0) begin
          $display("%0.3f ns: the last %0d intervals of cfg_clk_out were under two core periods",
                   $realtime, cfg_short_run);
          cfg_short_run = 0;
        end
        if (interval_ps < 2 * period_ps) begin
          if (cfg_short_run == 0)
            fail($sformatf("cfg_clk_out rose %0d ps after its last rise, under two core periods (%0d ps)",
                           interval_ps, 2 * period_ps), $realtime);
          cfg_short_run++;
        end else if (interval_ps > 3 * period_ps)
          fail($sformatf("cfg_clk_out rose %0d ps after its last rise, over three core periods (%0d ps)",
                         interval_ps, 3 * period_ps), $realtime);
        else if (interval_ps > 2 * period_ps && !at_load)
          fail($sformatf("cfg_clk_out rose %0d ps after its last rise, at no phase load", interval_ps),
               $realtime);
        if (interval_ps > 2 * period_ps)
          cfg_stretched++;
      end
      cfg_rises++;
      cfg_rise_ps = now_ps();
      cfg_stop_reported = 0;
    end

  // cfg_clk_out rises only with core_clk, so the falling edge 3.5 periods after a rise finds it stopped
  always @(negedge core_clk)
    if (cfg_timing && !cfg_stop_reported && now_ps() - cfg_rise_ps > 3 * 2 * core_half_ps) begin
      fail($sformatf("cfg_clk_out has not risen for %0d ps", now_ps() - cfg_rise_ps), $realtime);
      cfg_stop_reported = 1;
    end

  // no control output is unknown once the resets have acted
  ecte_control_check u_control_check (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rail_rx_clk   (rail_rx_clk),
    .rail_tx_clk   (rail_tx_clk),
    .armed         (armed),
    .rail_rx_ready (rail_rx_ready),
    .rail_tx_valid (rail_tx_valid),
    .rail_tx_start (rail_tx_start),
    .rail_tx_end   (rail_tx_end),
    .rail_tx_bytes (rail_tx_bytes),
    .dma_in_ready  (dma_in_ready),
    .dma_out_valid (dma_out_valid),
    .dma_out_start (dma_out_start),
    .dma_out_end   (dma_out_end),
    .axil_awready  (axil_awready),
    .axil_wready   (axil_wready),
    .axil_bvalid   (axil_bvalid),
    .axil_bresp    (axil_bresp),
    .axil_arready  (axil_arready),
    .axil_rvalid   (axil_rvalid),
    .axil_rresp    (axil_rresp),
    .cfg_clk_out   (cfg_clk_out)
  );

  // software state
  int timeout_value = 32'h4000;
  bit [7:0] tx_epoch_value = 8'h00;
  bit active_bank = 0;
  bit [7:0] tx_disable_value = '0;
  int dma_errors_model = 0;
  int desc_counter = 1;
  int rx_seq = 0;
  bit [7:0] rx_epoch = 8'h31;
  bit [127:0] coefficients [PATTERNS];
  bit counting = 0;
  string test_name;

  // waits
  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic rx_edge(int rail);
    case (rail)
      0: @(posedge rail_rx_clk[0]);
      1: @(posedge rail_rx_clk[1]);
      2: @(posedge rail_rx_clk[2]);
      3: @(posedge rail_rx_clk[3]);
      4: @(posedge rail_rx_clk[4]);
      5: @(posedge rail_rx_clk[5]);
      6: @(posedge rail_rx_clk[6]);
      default: @(posedge rail_rx_clk[7]);
    endcase
  endtask

  task automatic tx_edge(int rail);
    case (rail)
      0: @(posedge rail_tx_clk[0]);
      1: @(posedge rail_tx_clk[1]);
      2: @(posedge rail_tx_clk[2]);
      3: @(posedge rail_tx_clk[3]);
      4: @(posedge rail_tx_clk[4]);
      5: @(posedge rail_tx_clk[5]);
      6: @(posedge rail_tx_clk[6]);
      default: @(posedge rail_tx_clk[7]);
    endcase
  endtask

  // a reset that changes at a clock edge races the flops, so resets move only between edges
  // a product with $realtime loses its fraction in one simulator, so the time is copied first
  function automatic bit clock_edge_now();
    real now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = $rtoi(now_ns * 1000.0 + 0.5);
    if (now_ps >= 200 && (now_ps - 200) % core_half_ps == 0)
      return 1;
    // every falling rail edge meets a rising one
    for (int r = 0; r < RAILS; r++) begin
      if ((now_ps - rail_rise_ps(0, r) + 2 * RAIL_PERIOD_PS) % RAIL_PERIOD_PS == 0)
        return 1;
      if ((now_ps - rail_rise_ps(1, r) + 2 * RAIL_PERIOD_PS) % RAIL_PERIOD_PS == 0)
        return 1;
    end
    return 0;
  endfunction

  task automatic between_edges();
    while (clock_edge_now())
      #0.001;
  endtask

  // every reset length is counted in edges of each clock that it must clear
  task automatic hold_reset(int core_cycles, int rail_cycles, bit [7:0] rx_rails, bit [7:0] tx_rails);
    int core_start;
    int rx_start [RAILS];
    int tx_start [RAILS];
    bit held;
    core_start = core_edges;
    for (int r = 0; r < RAILS; r++) begin
      rx_start[r] = rx_edges[r];
      tx_start[r] = tx_edges[r];
    end
    held = 0;
    while (!held) begin
      #0.05;
      held = (core_edges - core_start >= core_cycles);
      for (int r = 0; r < RAILS; r++) begin
        if (rx_rails[r] && rx_edges[r] - rx_start[r] < rail_cycles)
          held = 0;
        if (tx_rails[r] && tx_edges[r] - tx_start[r] < rail_cycles)
          held = 0;
      end
    end
    #($urandom_range(300) / 1000.0);
    between_edges();
  endtask

  // queued frames are dropped as a link reset would drop them, while frames on the wire go on
  function automatic void model_core_reset(bit flush = 1);
    scoreboard.core_reset();
    tx_reference.core_reset();
    if (flush)
      for (int r = 0; r < RAILS; r++)
        rx_queue[r].delete();
    rx_enable_model = 0;
    rx_disable_ns = $realtime;
    dma_errors_model = 0;
    u_axil.abort();
  endfunction

  // core_rst_n alone, or with every rail reset, at the minimum length
  task automatic core_reset(bit with_rails = 0);
    between_edges();
    core_rst_n = 1'b0;
    if (with_rails) begin
      rail_rx_rst_n = '0;
      rail_tx_rst_n = '0;
    end
    model_core_reset();
    hold_reset(32, 16, '1, '1);
    if (with_rails) begin
      rail_rx_rst_n = '1;
      rail_tx_rst_n = '1;
    end
    core_rst_n = 1'b1;
  endtask

  task automatic rx_reset(int rail, int cycles);
    between_edges();
    trace($sformatf("rail_rx_rst_n[%0d] asserted for %0d cycles", rail, cycles), $realtime);
    rail_rx_rst_n[rail] = 1'b0;
    hold_reset(0, cycles, 8'(1 << rail), '0);
    rail_rx_rst_n[rail] = 1'b1;
  endtask

  task automatic tx_reset(int rail, int cycles);
    between_edges();
    rail_tx_rst_n[rail] = 1'b0;
    tx_reference.affect_begin(rail, 0, $realtime);
    hold_reset(0, cycles, '0, 8'(1 << rail));
    rail_tx_rst_n[rail] = 1'b1;
    tx_reference.affect_stop(rail, 0, $realtime);
  endtask

  // software
  task automatic load_bank(int bank, bit garbage);
    bit [127:0] entry;
    for (int u1 = 0; u1 < RAILS; u1++)
      for (int u2 = u1 + 1; u2 < RAILS; u2++) begin
        entry = coefficients[ecte_code::pattern(u1, u2)];
        if (garbage)
          entry = {$urandom(), $urandom(), $urandom(), $urandom()} | {16{8'h01}};
        for (int w = 0; w < 4; w++)
          u_axil.write_posted(COEF + 12'(1024 * bank + 16 * ecte_code::pattern(u1, u2) + 4 * w), entry[32*w +: 32]);
      end
    u_axil.write_flush();
  endtask

  task automatic write_ctrl(bit rx_enable);
    u_axil.write(CTRL, {16'h0, tx_epoch_value, 6'h0, active_bank, rx_enable});
  endtask

  task automatic configure();
    if (timeout_value != 32'h4000)
      u_axil.write(TIMEOUT, timeout_value);
    if (tx_disable_value != 0)
      u_axil.write(TX_DISABLE, {24'h0, tx_disable_value});
    tx_reference.epoch = tx_epoch_value;
    write_ctrl(1);
  endtask

  task automatic set_timeout(int cycles);
    timeout_value = cycles;
    scoreboard.timeout_enabled = (cycles != 0);
    u_axil.write(TIMEOUT, cycles);
  endtask

  task automatic set_tx_disable(bit [7:0] value);
    bit [7:0] previous;
    previous = tx_disable_value;
    for (int r = 0; r < RAILS; r++)
      if (value[r] && !previous[r])
        tx_reference.affect_begin(r, 1, $realtime);
    tx_disable_value = value;
    u_axil.write(TX_DISABLE, {24'h0, value});
    for (int r = 0; r < RAILS; r++)
      if (!value[r] && previous[r])
        tx_reference.affect_stop(r, 1, $realtime);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    u_axil.read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected), $realtime);
  endtask

  task automatic expect_range(bit [11:0] address, int low, int high, string name);
    bit [31:0] value;
    u_axil.read(address, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high), $realtime);
  endtask

  task automatic check_counters();
    for (int r = 0; r < RAILS; r++) begin
      expect_range(RX_GOOD + 12'(4 * r), scoreboard.rx_good_min[r], scoreboard.rx_good_max[r], $sformatf("RX_GOOD[%0d]", r));
      expect_range(RX_BAD + 12'(4 * r), scoreboard.rx_bad_min[r], scoreboard.rx_bad_max[r], $sformatf("RX_BAD[%0d]", r));
    end
    expect_register(MSG_REBUILT, scoreboard.rebuilt_count, "MSG_REBUILT");
    expect_register(MSG_LOST, scoreboard.lost_count, "MSG_LOST");
    expect_range(FRAG_DISCARD, scoreboard.discard_min, scoreboard.discard_max, "FRAG_DISCARD");
    // the background count of the register run checks these two itself, at instants with no beat in flight
    if (!counting) begin
      expect_register(MSG_SENT, tx_reference.messages_accepted, "MSG_SENT");
      expect_register(DMA_ERRORS, dma_errors_model, "DMA_ERRORS");
    end
  endtask

  // a counter clears on a write of any data whatever its strobes, so the strobes can step through every value
  task automatic clear_counters(bit any_strobe = 0);
    bit [11:0] addresses [$];
    for (int r = 0; r < RAILS; r++) begin
      addresses.push_back(RX_GOOD + 12'(4 * r));
      addresses.push_back(RX_BAD + 12'(4 * r));
    end
    addresses.push_back(MSG_REBUILT);
    addresses.push_back(MSG_LOST);
    addresses.push_back(FRAG_DISCARD);
    addresses.push_back(MSG_SENT);
    addresses.push_back(DMA_ERRORS);
    foreach (addresses[i])
      if (any_strobe)
        u_axil.write_strobe(addresses[i], $urandom(), 4'(i));
      else
        u_axil.write_posted(addresses[i], 0);
    u_axil.write_flush();
    scoreboard.clear_counters();
    tx_reference.messages_accepted = 0;
    dma_errors_model = 0;
  endtask

  // bring-up with every reset from time zero at the minimum length
  task automatic start_up(bit skip_reset = 0, bit load = 1, bit enable = 1);
    if (!skip_reset) begin
      #0.1;
      core_rst_n = 1'b0;
      rail_rx_rst_n = '0;
      rail_tx_rst_n = '0;
      model_core_reset(0);
      hold_reset(32, 16, '1, '1);
      rail_rx_rst_n = '1;
      #($urandom_range(200) / 1000.0);
      between_edges();
      rail_tx_rst_n = '1;
      #($urandom_range(200) / 1000.0);
      between_edges();
      core_rst_n = 1'b1;
    end
    armed = 1'b1;
    measure_core_period();
    // bank 1 is read only after a switch, and the runs that switch load it themselves
    if (load)
      load_bank(0, 0);
    if (enable)
      configure();
  endtask

  // the transmit side needs no coefficients, so bank 0 is loaded while the first messages go out, and
  // frames looped back wait at the receive ports until the receive enable
  task automatic start_up_sending();
    start_up(0, 0, 0);
    tx_reference.epoch = tx_epoch_value;
    write_ctrl(0);
    fork
      begin
        load_bank(0, 0);
        configure();
      end
    join_none
  endtask

  task automatic measure_core_period();
    real first;
    @(posedge core_clk);
    first = $realtime;
    @(posedge core_clk);
    core_period_actual = $realtime - first;
  endtask

  function automatic void phase(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  task automatic after_core_edge();
    @(posedge core_clk);
    #0.001;
  endtask

  // traffic
  function automatic ecte_message make_message(int seq, bit [7:0] epoch);
    ecte_message message;
    bit [63:0] desc;
    desc = {$urandom(), 32'(desc_counter)};
    desc_counter++;
    message = new(desc, 16'(seq), epoch);
    scoreboard.add(message);
    return message;
  endfunction

  function automatic ecte_message next_rx_message();
    ecte_message message;
    message = make_message(rx_seq, rx_epoch);
    rx_seq++;
    return message;
  endfunction

  function automatic void send_frame(ecte_message message, int rail, int kind = FRAME_GOOD, int gap = 0);
    ecte_frame frame;
    frame = new(message, rail, kind, gap);
    rx_queue[rail].push_back(frame);
  endfunction

  function automatic void send_rx(ecte_message message, bit [7:0] rails, int gap_max = 2);
    for (int r = 0; r < RAILS; r++)
      if (rails[r])
        send_frame(message, r, FRAME_GOOD, (gap_max > 0) ? $urandom_range(gap_max) : 0);
  endfunction

  function automatic ecte_message send_dma(int start_error = -1, int end_error = -1);
    ecte_message message;
    message = make_message(0, 0);
    dma_in_queue.push_back(message);
    dma_in_start_error.push_back(start_error);
    dma_in_end_error.push_back(end_error);
    return message;
  endfunction

  function automatic bit [7:0] pair_mask(int u1, int u2);
    return ~(8'(1 << u1) | 8'(1 << u2));
  endfunction

  function automatic bit rx_idle();
    for (int r = 0; r < RAILS; r++)
      if (rx_busy[r] || rx_queue[r].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_rx_idle(real limit_ns = 10000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!rx_idle()) begin
      wait_core(1);
      if ($realtime > deadline) begin
        fail("receive sources did not drain", $realtime);
        return;
      end
    end
  endtask

  // every source empty and every output that the model makes certain seen
  task automatic wait_drain(real limit_ns = 10000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!rx_idle() || scoreboard.pending() > 0 || tx_reference.pending($realtime) > 0 || dma_in_queue.size() > 0) begin
      wait_core(1);
      if ($realtime > deadline) begin
        fail($sformatf("drain timed out: %0d outputs (%s) and %0d frames pending, %0d messages queued for dma_in",
                       scoreboard.pending(), scoreboard.describe_pending(), tx_reference.pending($realtime),
                       dma_in_queue.size()), $realtime);
        return;
      end
    end
    wait_core(40);
  endtask

  // the same for the receive side alone, while dma_in is busy elsewhere
  task automatic wait_receive_drain(real limit_ns = 10000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!rx_idle() || scoreboard.pending() > 0) begin
      wait_core(1);
      if ($realtime > deadline) begin
        fail($sformatf("receive drain timed out: %0d outputs (%s) pending", scoreboard.pending(),
                       scoreboard.describe_pending()), $realtime);
        return;
      end
    end
    wait_core(40);
  endtask

  task automatic wait_rebuilt(int count, real limit_ns = 10000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while (scoreboard.rebuilt_seen < count) begin
      wait_core(1);
      if ($realtime > deadline) begin
        fail($sformatf("only %0d of %0d rebuilt messages seen", scoreboard.rebuilt_seen, count), $realtime);
        return;
      end
    end
  endtask

  task automatic wait_lost(int count, real limit_ns = 10000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while (scoreboard.lost_seen < count) begin
      wait_core(1);
      if ($realtime > deadline) begin
        fail($sformatf("only %0d of %0d lost beats seen", scoreboard.lost_seen, count), $realtime);
        return;
      end
    end
  endtask

  task automatic wait_started(ecte_message message, real limit_ns = 10000.0);
    real deadline;
    ecte_record record;
    deadline = $realtime + limit_ns;
    record = scoreboard.find(message);
    while (!record.output_started) begin
      wait_core(1);
      if ($realtime > deadline) begin
        fail($sformatf("message seq %0d never returned", message.seq), $realtime);
        return;
      end
    end
  endtask

  // the start beat of the frame of this message on this rail has been taken
  task automatic wait_rx_frame_start(int rail, ecte_message message);
    forever begin
      rx_edge(rail);
      #0.001;
      if (rx_active[rail] != null && rx_active[rail].message == message && (rx_index[rail] > 0))
        return;
    end
  endtask

  task automatic finish_run();
    scoreboard.final_check($realtime);
    tx_reference.final_check($realtime);
    $display("FIGURE cycles %0d", core_edges);
    if (cfg_timing)
      $display("cfg_clk_out: %0d rising edges, %0d cycles of three core periods", cfg_rises, cfg_stretched);
    $display("%s: %0d dma_out beats, %0d rebuilt, %0d lost, %0d transmit frames checked", test_name,
             scoreboard.beats_seen, scoreboard.rebuilt_seen, scoreboard.lost_seen, tx_reference.frames_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // model self-check before any stimulus
  function automatic void check_model();
    bit [7:0] a;
    bit [7:0] b;
    word_t row [RAILS];
    word_t data [DATA_RAILS];
    word_t lane_a;
    word_t lane_b;
    if (ecte_crc::over_string("123456789") != 32'hcbf43926)
      fail("model CRC-32 check value wrong", $realtime);
    for (int i = 0; i < 200; i++) begin
      a = 8'($urandom());
      b = 8'($urandom());
      if (ecte_gf::mul(a, b) != ecte_gf::mul_slow(a, b))
        fail($sformatf("model GF product %h x %h wrong", a, b), $realtime);
    end
    if (ecte_gf::mul(8'h80, 8'h02) != 8'h1d)
      fail("model field polynomial wrong", $realtime);
    for (int u1 = 0; u1 < RAILS; u1++)
      for (int u2 = u1 + 1; u2 < RAILS; u2++) begin
        coefficients[ecte_code::pattern(u1, u2)] = ecte_code::entry(u1, u2);
        for (int i = 0; i < DATA_RAILS; i++) begin
          for (int k = 0; k < 8; k++)
            data[i][32*k +: 32] = $urandom();
          row[i] = data[i];
        end
        ecte_code::parity(data, row[6], row[7]);
        ecte_code::apply(coefficients[ecte_code::pattern(u1, u2)], row, u1, u2, lane_a, lane_b);
        if (u1 < DATA_RAILS && lane_a != row[u1])
          fail($sformatf("model coefficients of pattern %0d,%0d do not rebuild rail %0d", u1, u2, u1), $realtime);
        if (u2 < DATA_RAILS && lane_b != row[u2])
          fail($sformatf("model coefficients of pattern %0d,%0d do not rebuild rail %0d", u1, u2, u2), $realtime);
      end
  endfunction

  // shared steps
  task automatic measure_latency(output int cycles);
    ecte_message message;
    ecte_record record;
    int frames_before [RAILS];
    bit [7:0] rails;
    bit all_in;
    real sixth_ns;
    real edge_ns;
    real first_edge_ns;
    rails = pair_mask(4, 5);
    message = next_rx_message();
    record = scoreboard.find(message);
    for (int r = 0; r < RAILS; r++)
      frames_before[r] = rx_frames[r];
    send_rx(message, rails, 0);
    all_in = 0;
    while (!all_in) begin
      after_core_edge();
      all_in = 1;
      for (int r = 0; r < RAILS; r++)
        if (rails[r] && rx_frames[r] == frames_before[r])
          all_in = 0;
    end
    edge_ns = $realtime - 0.001;
    sixth_ns = 0.0;
    for (int r = 0; r < RAILS; r++)
      if (rails[r] && rx_trailer_ns[r] > sixth_ns)
        sixth_ns = rx_trailer_ns[r];
    first_edge_ns = (sixth_ns < edge_ns) ? edge_ns : edge_ns + core_period_actual;
    wait_started(message);
    while (scoreboard.current == record && scoreboard.beat_index < 2)
      after_core_edge();
    cycles = int'((scoreboard.second_beat_ns - first_edge_ns) / core_period_actual + 0.5) + 1;
    wait_rebuilt(scoreboard.rebuilt_seen);
  endtask

  // with the host stalled no decode ends, so a slot can come back only through a discard (a seventh
  // or eighth fragment that reached the tracker after the grant); every frame taken beyond the eight
  // slots must be matched by a count in FRAG_DISCARD
  task automatic check_all_slots();
    int frames_before [RAILS];
    int starts_before [RAILS];
    real deadline;
    bit full;
    ecte_message ninth;
    bit [31:0] discards_before;
    bit [31:0] discards_after;
    int beyond;
    dma_out_mode = READY_LOW;
    u_axil.read(FRAG_DISCARD, discards_before);
    for (int r = 0; r < RAILS; r++)
      frames_before[r] = rx_frames[r];
    for (int i = 0; i < BUF_SLOTS; i++)
      send_rx(next_rx_message(), 8'hff, 0);
    deadline = $realtime + 2000.0;
    full = 0;
    while (!full && $realtime < deadline) begin
      wait_core(1);
      full = 1;
      for (int r = 0; r < RAILS; r++)
        if (rx_frames[r] - frames_before[r] < BUF_SLOTS)
          full = 0;
    end
    for (int r = 0; r < RAILS; r++)
      if (rx_frames[r] - frames_before[r] < BUF_SLOTS)
        fail($sformatf("rail %0d took only %0d of eight frames with the host stalled", r, rx_frames[r] - frames_before[r]),
             $realtime);
    ninth = next_rx_message();
    send_rx(ninth, 8'hff, 0);
    for (int r = 0; r < RAILS; r++)
      starts_before[r] = rx_starts[r];
    wait_core(300);
    u_axil.read(FRAG_DISCARD, discards_after);
    beyond = 0;
    for (int r = 0; r < RAILS; r++)
      beyond += rx_starts[r] - starts_before[r];
    if (beyond > int'(discards_after - discards_before))
      fail($sformatf("%0d frames taken beyond the eight slots of their rails, but only %0d fragments discarded", beyond,
                     discards_after - discards_before), $realtime);
    dma_out_mode = READY_HIGH;
    wait_drain();
  endtask

  // every buffer slot has come back: each rail takes eight frames while the host is stalled
  task automatic check_slots_free();
    int frames_before [RAILS];
    real deadline;
    bit full;
    dma_out_mode = READY_LOW;
    for (int r = 0; r < RAILS; r++)
      frames_before[r] = rx_frames[r];
    for (int i = 0; i < BUF_SLOTS; i++)
      send_rx(next_rx_message(), 8'hff, 0);
    deadline = $realtime + 2000.0;
    full = 0;
    while (!full && $realtime < deadline) begin
      wait_core(1);
      full = 1;
      for (int r = 0; r < RAILS; r++)
        if (rx_frames[r] - frames_before[r] < BUF_SLOTS)
          full = 0;
    end
    for (int r = 0; r < RAILS; r++)
      if (rx_frames[r] - frames_before[r] < BUF_SLOTS)
        fail($sformatf("rail %0d took only %0d of eight frames, so a buffer slot was never freed", r,
                       rx_frames[r] - frames_before[r]), $realtime);
    dma_out_mode = READY_HIGH;
    wait_drain();
  endtask

  // the reset asserts in the cycle after the edge that took `offset` more beats than the start,
  // mid-cycle or 30 ps before the next edge
  task automatic reset_in_frame(int rail, ecte_message message, int offset, bit before_edge, int cycles);
    wait_rx_frame_start(rail, message);
    repeat (offset)
      rx_edge(rail);
    if (offset > 0)
      #0.001;
    #((before_edge ? RAIL_PERIOD_NS - 0.03 : RAIL_PERIOD_NS / 2.0) - 0.001);
    rx_reset(rail, cycles);
  endtask

  task automatic wait_tx_beat(int rail, int beat, real limit_ns = 3000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      tx_edge(rail);
      #0.001;
      if (beat == 0 && tx_beats[rail] == 0 && rail_tx_valid[rail] === 1'b1 && rail_tx_start[rail] === 1'b1)
        return;
      if (beat > 0 && tx_beats[rail] == beat)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("rail %0d never reached transmit beat %0d", rail, beat), $realtime);
        return;
      end
    end
  endtask

  // transmit reset at a beat of one frame, released at a row of a later message on a rail that runs
  task automatic tx_reset_span(int rail, int beat, bit long_hold, int release_row, int witness);
    int seq;
    real deadline;
    wait_tx_beat(rail, beat);
    #(RAIL_PERIOD_NS / 2.0);
    seq = tx_open_seq[rail];
    between_edges();
    rail_tx_rst_n[rail] = 1'b0;
    tx_reference.affect_begin(rail, 0, $realtime);
    hold_reset(0, 4, '0, 8'(1 << rail));
    if (long_hold) begin
      deadline = $realtime + 3000.0;
      while (!(tx_open_seq[witness] > seq + 2 && tx_beats[witness] == release_row + 1) && $realtime < deadline)
        begin
          tx_edge(witness);
          #0.001;
        end
      if ($realtime >= deadline)
        fail($sformatf("rail %0d never reached row %0d of a later message", witness, release_row), $realtime);
      #0.2;
      between_edges();
    end
    rail_tx_rst_n[rail] = 1'b1;
    tx_reference.affect_stop(rail, 0, $realtime);
  endtask

  task automatic wait_until_sent(int count, real limit_ns = 5000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while (dma_in_sent < count) begin
      wait_core(1);
      if ($realtime > deadline) begin
        fail($sformatf("dma_in took only %0d of %0d messages", dma_in_sent, count), $realtime);
        return;
      end
    end
  endtask

  task automatic wait_status_bit(int index, bit value, real limit_ns = 2000.0);
    bit [31:0] status;
    real deadline;
    deadline = $realtime + limit_ns;
    do begin
      u_axil.read(STATUS, status);
      if ($realtime > deadline) begin
        fail($sformatf("STATUS[%0d] never became %0d (reads %h)", index, value, status), $realtime);
        return;
      end
    end while (status[index] != value);
  endtask

  // frames leave back to back once the stripe buffer is ahead of the rails
  task automatic measure_transmit_rate(int frames);
    int first_count;
    real first_ns;
    real interval_ns;
    first_count = tx_frames[0];
    while (tx_frames[0] < first_count + 2)
      after_core_edge();
    first_count = tx_frames[0];
    first_ns = $realtime;
    while (tx_frames[0] < first_count + frames)
      after_core_edge();
    interval_ns = ($realtime - first_ns) / frames;
    $display("transmit: %0d frames on rail 0 at %0.2f ns each, %0.2f ns at the rail's rate", frames, interval_ns,
             FRAME_BEATS * RAIL_PERIOD_NS);
    if (interval_ns > 1.05 * FRAME_BEATS * RAIL_PERIOD_NS)
      fail($sformatf("transmit frames %0.2f ns apart on a rail that is always ready", interval_ns), $realtime);
  endtask

  // runs
  task automatic test_workload();
    int latency;
    int beats_before;
    int rebuilt_before;
    int cycles;
    real first_ns;
    real last_ns;
    real rate;
    bit [7:0] rails;
    int u1;
    int u2;
    tx_epoch_value = 8'h11;
    start_up();

    phase("latency with d4 and d5 lost on an idle block");
    measure_latency(latency);

    phase("sustained traffic on every rail, both ways");
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    for (int i = 0; i < 24; i++)
      void'(send_dma());
    fork
      measure_transmit_rate(20);
    join_none
    for (int i = 0; i < 24; i++) begin
      u1 = $urandom_range(DATA_RAILS - 2);
      u2 = $urandom_range(DATA_RAILS - 1, u1 + 1);
      case (i % 4)
        0: rails = 8'hff;
        1: rails = ~8'(1 << $urandom_range(RAILS - 1));
        default: rails = pair_mask(u1, u2);
      endcase
      send_rx(next_rx_message(), rails, 1);
    end
    wait_drain();

    phase("eight two-loss messages held behind a stalled host, then the drain");
    for (int i = 0; i < 12; i++)
      void'(send_dma());
    dma_out_mode = READY_LOW;
    for (int i = 0; i < 8; i++)
      send_rx(next_rx_message(), pair_mask(4, 5), 1);
    wait_rx_idle();
    wait_core(200);
    beats_before = dma_out_beats;
    rebuilt_before = scoreboard.rebuilt_seen;
    dma_out_mode = READY_HIGH;
    while (dma_out_beats == beats_before)
      after_core_edge();
    first_ns = dma_out_beat_ns;
    while (scoreboard.rebuilt_seen < rebuilt_before + 8)
      after_core_edge();
    last_ns = dma_out_beat_ns;
    cycles = int'((last_ns - first_ns) / core_period_actual + 0.5) + 1;
    rate = 8.0 * 2048.0 / cycles;
    wait_drain();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    check_counters();

    $display("drain of eight two-loss messages: %0d beats in %0d core cycles", dma_out_beats - beats_before, cycles);
    $display("grant latency: core_clk edges after the rail edge that took the sixth trailer, up to the edge that moved beat 1");
    $display("FIGURE rebuild_bytes_per_cycle %0.2f", rate);
    $display("FIGURE decode_columns %0d", DECODE_COLUMNS);
    $display("FIGURE grant_latency_cycles %0d", latency);
  endtask

  task automatic test_patterns();
    bit [7:0] masks [$];
    ecte_message first;
    ecte_message single;
    start_up();
    rx_bubble_percent = 5;
    masks.push_back(8'hff);
    for (int r = 0; r < RAILS; r++)
      masks.push_back(~8'(1 << r));
    for (int u1 = 0; u1 < RAILS; u1++)
      for (int u2 = u1 + 1; u2 < RAILS; u2++)
        masks.push_back(pair_mask(u1, u2));
    masks.shuffle();
    foreach (masks[i])
      send_rx(next_rx_message(), masks[i], 3);
    for (int i = 0; i < 6; i++)
      void'(send_dma());
    wait_drain();
    check_counters();

    // the 17th message after rail 0 falls silent takes the tracker slot of rail 0's last record
    phase("rail 0 silent for 20 messages, some with a second loss");
    for (int i = 0; i < 20; i++)
      send_rx(next_rx_message(), (i % 3 == 2) ? pair_mask(0, $urandom_range(1, RAILS - 1)) : 8'hfe, 1);
    wait_drain();
    check_counters();

    phase("one fragment on each of rails 1 to 7 alone, in the tracker slot of rail 0's last record");
    set_timeout(300);
    first = next_rx_message();
    send_rx(first, 8'hff, 0);
    wait_drain();
    for (int r = 1; r < RAILS; r++) begin
      single = make_message(first.seq + 16 * r, rx_epoch);
      send_frame(single, r);
      wait_lost(scoreboard.lost_seen + 1, 2000.0);
    end
    rx_seq = first.seq + 16 * RAILS;
    wait_drain();
    check_counters();
  endtask

  // rails 5 to 7 bring only the waiting message, and its frame can reach the tracker first and take the
  // slot, so the message that is to hold the slot goes in alone
  task automatic hold_slot();
    wait_rx_idle();
    wait_core(40);
  endtask

  task automatic test_errors();
    ecte_message message;
    ecte_message single;
    ecte_message first;
    ecte_message second;
    ecte_message held;
    ecte_message waiting;
    ecte_message partial [3];
    int lost_before;
    int late_cycles;
    start_up();
    set_timeout(400);

    phase("dropped frames: each message keeps exactly six good fragments");
    message = next_rx_message();
    send_rx(message, 8'h7b, 2);
    send_frame(message, 2, FRAME_CRC, 1);
    message = next_rx_message();
    send_rx(message, 8'h5f, 2);
    send_frame(message, 5, FRAME_SHORT, 1);
    message = next_rx_message();
    send_rx(message, 8'hbd, 2);
    send_frame(message, 1, FRAME_BYTES, 1);
    message = next_rx_message();
    send_rx(message, 8'h77, 2);
    send_frame(message, 3, FRAME_INDEX, 1);
    message = next_rx_message();
    send_rx(message, 8'h6f, 2);
    send_frame(message, 4, FRAME_CUT, 1);
    send_frame(message, 4, FRAME_GOOD, 0);
    wait_drain();
    check_counters();

    phase("duplicate before the grant, late fragments after it");
    message = next_rx_message();
    send_frame(message, 0, FRAME_GOOD, 0);
    send_frame(message, 0, FRAME_GOOD, 0);
    send_rx(message, 8'h3e, 3);
    wait_drain();
    message = next_rx_message();
    send_rx(message, 8'h3f, 1);
    wait_started(message);
    wait_core(20);
    send_frame(message, 7);
    send_frame(message, 6);
    wait_drain();

    phase("timeouts with five fragments and with one, then a fragment after the loss");
    lost_before = scoreboard.lost_seen;
    message = next_rx_message();
    send_rx(message, 8'hc7, 1);
    single = next_rx_message();
    send_frame(single, 3);
    wait_lost(lost_before + 2);
    send_frame(message, 3);
    send_frame(message, 4);
    wait_drain();

    phase("order reversed on one rail");
    first = next_rx_message();
    second = next_rx_message();
    send_frame(second, 0, FRAME_GOOD, 0);
    send_frame(first, 0, FRAME_GOOD, 0);
    send_rx(first, 8'h3e, 1);
    send_rx(second, 8'h3e, 1);
    wait_drain();

    phase("an arrival waits while its tracker slot holds another message of the same epoch");
    held = next_rx_message();
    send_rx(held, 8'h1f, 0);
    hold_slot();
    waiting = make_message(held.seq + 16, rx_epoch);
    send_rx(waiting, 8'h3f, 1);
    rx_seq = held.seq + 17;
    wait_drain();
    if (scoreboard.find(held).lost_outputs != 1)
      fail("message with five fragments not reported lost", $realtime);
    if (scoreboard.find(waiting).order < scoreboard.find(held).order)
      fail("message returned before the message that held its tracker slot", $realtime);

    check_counters();
    clear_counters();
    check_counters();

    // the tracker is idle from the grant on, and a fragment within TIMEOUT of the grant must still find
    // the last finished record, so the frame is aimed at about 350 of the 400 cycles
    phase("a fragment that comes while the tracker is idle, within TIMEOUT of its grant, is late");
    message = next_rx_message();
    send_rx(message, 8'h3f, 1);
    wait_started(message);
    wait_core(260);
    send_frame(message, 6);
    wait_rx_idle();
    late_cycles = int'((rx_trailer_ns[6] - scoreboard.find(message).output_ns) / core_period_actual);
    $display("late frame taken %0d core cycles after beat 0 of its message, TIMEOUT %0d", late_cycles, timeout_value);
    if (late_cycles > timeout_value - 40)
      fail($sformatf("late frame taken %0d cycles after beat 0, outside the window of TIMEOUT %0d", late_cycles,
                     timeout_value), $realtime);
    wait_core(1000);
    wait_drain();
    check_counters();

    // the record that waits for its tracker slot and the next two fill the tracker's arrival register
    // and both register slices, so later records wait in the partition's record register with
    // arr_ready low, next to FIFO entries of a new epoch. every queued message has exactly six
    // fragments, so a record field that changes while it waits loses a message.
    phase("records of two epochs queued in every partition behind an arrival that waits for its tracker slot");
    held = next_rx_message();
    send_rx(held, 8'h1f, 0);
    hold_slot();
    waiting = make_message(held.seq + 16, rx_epoch);
    send_rx(waiting, 8'h3f, 0);
    rx_seq = held.seq + 17;
    for (int i = 0; i < 3; i++)
      send_rx(next_rx_message(), 8'h3f, 0);
    rx_epoch = rx_epoch + 8'h02;
    rx_seq = 0;
    for (int i = 0; i < 2; i++)
      send_rx(next_rx_message(), 8'h3f, 0);
    wait_drain();
    if (scoreboard.find(held).lost_outputs != 1)
      fail("message with five fragments not reported lost", $realtime);
    check_counters();

    // three partial messages hold slots 0 to 2 of rails 0-4, so the duplicate is discarded from slot 3
    phase("a duplicate discarded from buffer slot 3 of rails 0-4");
    set_timeout(2000);
    for (int i = 0; i < 3; i++) begin
      partial[i] = next_rx_message();
      send_rx(partial[i], 8'h1f, 0);
    end
    send_rx(partial[2], 8'h1f, 0);
    wait_rx_idle();
    for (int i = 0; i < 3; i++)
      send_frame(partial[i], 5);
    wait_drain();
    check_counters();

    // a bad frame takes no buffer slot, so only the four-entry arrival FIFO holds back the twelve records
    // behind the waiting one on each rail. one good record in three, so a record lost or read twice
    // moves RX_BAD.
    phase("a good frame and two bad ones in turn on every rail behind an arrival that waits for its tracker slot");
    held = next_rx_message();
    send_rx(held, 8'h1f, 0);
    hold_slot();
    waiting = make_message(held.seq + 16, rx_epoch);
    send_rx(waiting, 8'hff, 0);
    rx_seq = held.seq + 17;
    for (int i = 0; i < 4; i++) begin
      message = next_rx_message();
      send_rx(message, 8'hff, 0);
      for (int r = 0; r < RAILS; r++) begin
        send_frame(message, r, FRAME_CRC, 0);
        send_frame(message, r, FRAME_CRC, 0);
      end
    end
    wait_drain();
    if (scoreboard.find(held).lost_outputs != 1)
      fail("message with five fragments not reported lost", $realtime);
    check_counters();

    // bubbles put the frame in each rail's last free slot under the check of ready within a frame
    phase("every buffer slot free after the discards, eight frames a rail with 20% bubbles");
    rx_bubble_percent = 20;
    check_slots_free();
    rx_bubble_percent = 0;
    check_counters();
  endtask

  task automatic test_backpressure();
    int pair [$];
    ecte_message message;
    start_up();
    for (int u1 = 0; u1 < DATA_RAILS; u1++)
      for (int u2 = u1 + 1; u2 < DATA_RAILS; u2++)
        pair.push_back(8 * u1 + u2);

    phase("one beat, then ten cycles low");
    dma_out_mode = READY_R1;
    for (int i = 0; i < 6; i++)
      send_rx(next_rx_message(), pair_mask(pair[i % 15] / 8, pair[i % 15] % 8), 1);
    wait_drain();

    dma_out_mode = READY_HALF;
    for (int i = 6; i < 16; i++)
      send_rx(next_rx_message(), pair_mask(pair[i % 15] / 8, pair[i % 15] % 8), 1);
    wait_drain();

    dma_out_mode = READY_BURSTS;
    for (int i = 16; i < 28; i++)
      send_rx(next_rx_message(), pair_mask(pair[i % 15] / 8, pair[i % 15] % 8), 1);
    wait_drain(15000.0);
    dma_out_mode = READY_HIGH;
    check_counters();
  endtask

  int resets_running = 0;

  // the count rises before the fork, so a wait that follows at once still sees the reset
  task automatic background_reset(int rail, ecte_message message, int offset, bit before_edge, int cycles);
    resets_running++;
    fork
      begin
        reset_in_frame(rail, message, offset, before_edge, cycles);
        resets_running--;
      end
    join_none
  endtask

  task automatic wait_resets();
    while (resets_running > 0)
      wait_core(1);
  endtask

  task automatic test_rx_reset();
    ecte_message message;
    ecte_message held;
    ecte_message queued [4];
    ecte_message hit;
    ecte_message follow;
    bit late_gap [RAILS];
    int a;
    int b;
    int offset_a;
    int offset_b;
    int rail;
    bit [7:0] rails;
    start_up();
    for (int r = 0; r < RAILS; r++)
      late_gap[r] = 0;

    phase("a hundred receive resets, two rails a message, at every cycle of the frame and of the arrival push");
    for (int i = 0; i < 50; i++) begin
      message = next_rx_message();
      a = i % RAILS;
      b = (i + 3) % RAILS;
      offset_a = (2 * i) % 40;
      offset_b = (2 * i + 1) % 40;
      for (int r = 0; r < RAILS; r++) begin
        send_frame(message, r, FRAME_GOOD, late_gap[r] ? 12 : $urandom_range(2));
        late_gap[r] = 0;
      end
      // a reset after the trailer must end before the next frame of its rail starts
      late_gap[a] = (offset_a >= 30);
      late_gap[b] = (offset_b >= 30);
      background_reset(a, message, offset_a, i % 2, (i % 5 == 0) ? 9 : 4);
      background_reset(b, message, offset_b, (i + 1) % 2, 4);
    end
    wait_resets();
    wait_drain();
    check_counters();

    phase("resets while arrival records wait in the crossing");
    set_timeout(1000);
    held = next_rx_message();
    send_rx(held, 8'h1f, 0);
    for (int k = 0; k < 4; k++) begin
      queued[k] = make_message(held.seq + 16 + k, rx_epoch);
      send_rx(queued[k], 8'h1f, 1);
    end
    rx_seq = held.seq + 20;
    background_reset(2, queued[1], 12, 0, 4);
    background_reset(1, queued[3], 32, 1, 4);
    // the other rails follow once the slot is free, so no timer runs on a head-of-line wait
    wait_lost(scoreboard.lost_seen + 1, 3000.0);
    for (int k = 0; k < 4; k++)
      send_rx(queued[k], 8'he0, 1);
    background_reset(6, queued[2], 35, 1, 4);
    wait_resets();
    wait_drain(4000.0);

    phase("reset 30 ps before the edge that takes a trailer, the next frame right behind it");
    set_timeout(400);
    for (int batch = 0; batch < 2; batch++) begin
      dma_out_mode = READY_LOW;
      for (int k = 0; k < 4; k++) begin
        rail = 4 * batch + k;
        rails = '0;
        for (int j = 0; j < DATA_RAILS; j++)
          rails[(rail + j) % RAILS] = 1'b1;
        hit = next_rx_message();
        send_rx(hit, rails, 0);
        follow = next_rx_message();
        send_rx(follow, 8'hff, 0);
        reset_in_frame(rail, hit, 32, 1, 4);
      end
      wait_rx_idle();
      wait_core(200);
      dma_out_mode = READY_HIGH;
      wait_drain();
    end

    check_all_slots();
    check_counters();
  endtask

  bit streams_done = 0;

  task automatic test_tx_reset();
    tx_epoch_value = 8'h42;
    start_up_sending();
    loopback = 1;
    set_timeout(800);
    for (int i = 0; i < 8; i++)
      void'(send_dma());

    phase("rail 2 stalls after nine rows, rail 5 pulses its transmit reset meanwhile");
    tx_stall_after[2] = 10;
    while (!tx_stall[2])
      wait_core(1);
    wait_core(40);
    tx_reset(5, 4);
    wait_core(200);
    tx_stall[2] = 0;

    phase("at every beat, released at every row of a message three later");
    streams_done = 0;
    fork
      while (!streams_done) begin
        if (dma_in_queue.size() < 4)
          void'(send_dma());
        wait_core(1);
      end
    join_none
    fork
      begin
        for (int i = 0; i < FRAME_BEATS; i++) begin
          tx_reset_span(i % 4, i, (i % 2) == 0, i % ROWS, (i + 2) % 4);
          repeat (20)
            tx_edge(i % 4);
        end
      end
      begin
        for (int i = 0; i < FRAME_BEATS; i++) begin
          tx_reset_span(4 + i % 4, FRAME_BEATS - 1 - i, (i % 2) == 1, (7 * i) % ROWS, 4 + (i + 2) % 4);
          repeat (20)
            tx_edge(4 + i % 4);
        end
      end
    join
    streams_done = 1;
    for (int i = 0; i < 6; i++)
      void'(send_dma());
    wait_drain(6000.0);
    check_counters();
  endtask

  task automatic test_core_reset();
    ecte_message message;
    ecte_record record;
    ecte_message messages [RAILS];
    int id;
    int count_before;
    int rail;
    bit [31:0] value;

    phase("every reset together at the minimum length from the start state");
    timeout_value = 600;
    start_up();

    phase("core reset alone in mid-traffic, a read and a message offered in its first cycle after");
    for (int i = 0; i < 12; i++)
      send_rx(next_rx_message(), 8'hff, 2);
    for (int i = 0; i < 12; i++)
      void'(send_dma());
    wait_core(250);
    #0.2;
    between_edges();
    core_rst_n = 1'b0;
    model_core_reset();
    id = u_axil.post(0, CTRL, 0);
    hold_reset(32, 16, '1, '1);
    core_rst_n = 1'b1;
    u_axil.wait_done(id);
    if (u_axil.read_data[id] !== 32'h0)
      fail($sformatf("CTRL reads %h after a core reset", u_axil.read_data[id]), $realtime);
    configure();
    rx_epoch++;
    for (int i = 0; i < 6; i++)
      send_rx(next_rx_message(), 8'hff, 2);
    wait_drain();

    phase("at each cycle of an arrival push");
    for (int d = 0; d < 8; d++) begin
      message = next_rx_message();
      send_rx(message, 8'hff, 0);
      rail = d % RAILS;
      count_before = rx_frames[rail];
      while (rx_frames[rail] == count_before)
        after_core_edge();
      wait_core(d);
      core_reset(0);
      configure();
      rx_epoch++;
    end

    phase("at each cycle of a slot handover, from beat 30 to four cycles after the end");
    for (int k = 0; k < 22; k++) begin
      message = next_rx_message();
      send_rx(message, 8'hff, 0);
      wait_started(message);
      record = scoreboard.find(message);
      while (scoreboard.current == record && scoreboard.beat_index < 30 + k)
        after_core_edge();
      if (k >= 18)
        wait_core(k - 18);
      core_reset(0);
      configure();
      rx_epoch++;
    end

    phase("at every third cycle of a transmit fragment, from the last dma_in beat to the frame");
    for (int d = 0; d < 16; d++) begin
      count_before = dma_in_sent;
      void'(send_dma());
      while (dma_in_sent == count_before)
        after_core_edge();
      wait_core(3 * d);
      core_reset(0);
      configure();
    end
    for (int i = 0; i < 4; i++)
      void'(send_dma());
    send_rx(next_rx_message(), 8'hff, 1);
    wait_drain();

    phase("each rail reset alone in mid-traffic");
    for (int r = 0; r < RAILS; r++) begin
      messages[r] = next_rx_message();
      send_rx(messages[r], 8'hff, 1);
    end
    for (int i = 0; i < 24; i++)
      void'(send_dma());
    for (int r = 0; r < RAILS; r++) begin
      wait_rx_frame_start(r, messages[r]);
      repeat (10)
        rx_edge(r);
      #0.4;
      rx_reset(r, 4);
    end
    for (int r = 0; r < RAILS; r++) begin
      wait_tx_beat(r, 10);
      #0.4;
      tx_reset(r, 4);
    end
    wait_drain();

    phase("every reset together");
    for (int i = 0; i < 6; i++) begin
      send_rx(next_rx_message(), 8'hff, 1);
      void'(send_dma());
    end
    wait_core(150);
    core_reset(1);
    configure();
    for (int i = 0; i < 6; i++) begin
      send_rx(next_rx_message(), 8'hff, 1);
      void'(send_dma());
    end
    wait_drain();

    check_all_slots();
    check_counters();
  endtask

  task automatic test_control();
    tx_epoch_value = 8'h5a;

    phase("frames offered from time zero are not taken before the receive enable");
    for (int k = 0; k < 2; k++)
      send_rx(next_rx_message(), 8'hff, 0);
    start_up(0, 0, 0);
    u_axil.skew = 1;
    expect_register(CTRL, 32'h0, "CTRL");
    expect_register(TX_DISABLE, 32'h0, "TX_DISABLE");
    expect_register(TIMEOUT, 32'h4000, "TIMEOUT");
    expect_register(STATUS, 32'h0, "STATUS");
    expect_register(COEF, 32'h0, "COEF word 0 of bank 0");
    expect_register(COEF + 12'h410, 32'h0, "COEF word 0 of bank 1 pattern 1");
    check_counters();
    load_bank(0, 0);
    wait_core(100);
    for (int r = 0; r < RAILS; r++)
      if (rx_starts[r] != 0)
        fail($sformatf("rail %0d took a frame before the receive enable", r), $realtime);
    configure();
    expect_register(CTRL, {16'h0, tx_epoch_value, 8'h01}, "CTRL");
    wait_drain();

    phase("transmit disable under traffic, checked through the loopback");
    loopback = 1;
    for (int i = 0; i < 16; i++)
      void'(send_dma());
    wait_until_sent(4);
    set_tx_disable(8'h24);
    expect_register(TX_DISABLE, 32'h24, "TX_DISABLE");
    wait_until_sent(10);
    set_tx_disable(8'h00);
    wait_drain();

    phase("misplaced start and end flags are counted and otherwise ignored");
    void'(send_dma(5, 20));
    dma_errors_model += 2;
    void'(send_dma(-1, 30));
    dma_errors_model += 1;
    void'(send_dma());
    wait_drain();
    loopback = 0;
    rx_epoch = tx_epoch_value + 8'h10;

    phase("status: a rail out of credit, and the egress held by the host");
    tx_stall[4] = 1;
    for (int i = 0; i < 4; i++)
      void'(send_dma());
    wait_status_bit(4, 1);
    wait_core(300);
    expect_register(STATUS, 32'h10, "STATUS with rail 4 stalled");
    tx_stall[4] = 0;
    wait_drain();
    expect_register(STATUS, 32'h0, "STATUS");
    dma_out_mode = READY_LOW;
    send_rx(next_rx_message(), 8'hff, 0);
    wait_status_bit(8, 1);
    dma_out_mode = READY_HIGH;
    wait_drain();
    expect_register(STATUS, 32'h0, "STATUS");

    check_counters();
    clear_counters();
    check_counters();
  endtask

  // each bank in turn goes over garbage and back while it is inactive and then becomes active, under
  // receive traffic over all 28 patterns
  task automatic rewrite_inactive_banks();
    int pairs [$];
    bit banks_done;
    for (int u1 = 0; u1 < RAILS; u1++)
      for (int u2 = u1 + 1; u2 < RAILS; u2++)
        pairs.push_back(8 * u1 + u2);
    banks_done = 0;
    fork
      begin
        for (int turn = 0; turn < 2; turn++) begin
          load_bank(!active_bank, 1);
          load_bank(!active_bank, 0);
          active_bank = !active_bank;
          write_ctrl(1);
          wait_core(20);
        end
        banks_done = 1;
      end
      begin
        for (int k = 0; !banks_done; k++) begin
          send_rx(next_rx_message(), pair_mask(pairs[k % 28] / 8, pairs[k % 28] % 8), 1);
          while (rx_queue[0].size() + rx_queue[6].size() > 2 && !banks_done)
            wait_core(1);
        end
      end
    join
    wait_receive_drain();
  endtask

  // a timer loaded with 0 never runs out, and a TIMEOUT write reaches only later allocations
  task automatic timeout_rules();
    ecte_message held;
    ecte_message timed;
    ecte_record record;
    int lost_before;
    int cycles;
    real first_ns;
    set_timeout(0);
    lost_before = scoreboard.lost_seen;
    held = next_rx_message();
    send_rx(held, 8'h1f, 0);
    wait_core(1500);
    if (scoreboard.lost_seen != lost_before)
      fail("message reported lost with TIMEOUT at zero", $realtime);
    set_timeout(300);
    timed = next_rx_message();
    send_rx(timed, 8'h1f, 0);
    wait_lost(lost_before + 1, 2000.0);
    record = scoreboard.find(timed);
    if (record.lost_outputs != 1) begin
      fail("message allocated after the TIMEOUT write not reported lost first", $realtime);
    end else begin
      first_ns = 1.0e12;
      for (int r = 0; r < RAILS; r++)
        if (record.certain[r] && record.arrival_time[r] < first_ns)
          first_ns = record.arrival_time[r];
      cycles = int'((record.output_ns - first_ns) / core_period_actual);
      $display("lost beat %0d core cycles after the first trailer, TIMEOUT 300", cycles);
      if (cycles < 300 || cycles > 400)
        fail($sformatf("lost beat %0d cycles after the first trailer with TIMEOUT 300 and no pause", cycles), $realtime);
    end
    wait_core(1500);
    if (scoreboard.find(held).outputs != 0)
      fail("message allocated while TIMEOUT was 0 returned before its sixth fragment", $realtime);
    send_frame(held, 5);
    wait_receive_drain(2000.0);
    record = scoreboard.find(held);
    if (record.outputs != 1 || record.lost_outputs != 0)
      fail("message allocated while TIMEOUT was 0 not rebuilt once its sixth fragment came", $realtime);
    check_counters();
    set_timeout(32'h4000);
  endtask

  // each word goes over garbage in two writes of complementary strobes and then once with no strobe.
  // address bits [1:0] are set at random in the first write, since the slave ignores them.
  task automatic load_bank_by_bytes(int bank);
    bit [127:0] entry;
    bit [11:0] address;
    bit [3:0] strobe;
    for (int u1 = 0; u1 < RAILS; u1++)
      for (int u2 = u1 + 1; u2 < RAILS; u2++) begin
        entry = coefficients[ecte_code::pattern(u1, u2)];
        for (int w = 0; w < 4; w++) begin
          address = COEF + 12'(1024 * bank + 16 * ecte_code::pattern(u1, u2) + 4 * w);
          strobe = 4'($urandom_range(1, 14));
          u_axil.write_strobe(address, $urandom(), 4'hf);
          u_axil.write_strobe(address | 12'($urandom_range(3)), entry[32*w +: 32], strobe);
          u_axil.write_strobe(address, entry[32*w +: 32], ~strobe);
          u_axil.write_strobe(address, ~entry[32*w +: 32], 4'h0);
        end
      end
    u_axil.write_flush();
  endtask

  // misplaced flags on dma_in are the only event that the ports can raise in every core cycle
  task automatic send_flagged(ecte_message message, int count, int flag_beat, int errors_each);
    int target;
    target = dma_in_sent + count;
    repeat (count) begin
      dma_in_queue.push_back(message);
      dma_in_start_error.push_back(flag_beat);
      dma_in_end_error.push_back(flag_beat);
    end
    wait_until_sent(target, 1.5 * count * MESSAGE_BEATS * core_period_actual + 200.0);
    wait_core(20);
    dma_errors_model += count * errors_each;
  endtask

  // the message is offered again and again with every rail disabled, so that the encoder never waits
  // for a credit and dma_in takes a beat in every cycle
  task automatic count_past_low_half();
    ecte_message message;
    message = make_message(0, 0);
    send_flagged(message, 1365, -3, MESSAGE_BEATS);
    expect_register(DMA_ERRORS, 32'h0000_fff0, "DMA_ERRORS after 1365 messages with both flags on every beat");
    send_flagged(message, 15, 17, 1);
    expect_register(DMA_ERRORS, 32'h0000_ffff, "DMA_ERRORS one event below 65536");
    send_flagged(message, 1, 17, 1);
    expect_register(DMA_ERRORS, 32'h0001_0000, "DMA_ERRORS at 65536");
    send_flagged(message, 1, -3, MESSAGE_BEATS);
    expect_register(DMA_ERRORS, 32'h0001_0030, "DMA_ERRORS 48 events above 65536");
    expect_register(MSG_SENT, tx_reference.messages_accepted, "MSG_SENT after the flagged messages");

    u_axil.write(DMA_ERRORS, 0);
    dma_errors_model = 0;
    expect_register(DMA_ERRORS, 32'h0, "DMA_ERRORS cleared above 65535");
    send_flagged(message, 1, 17, 1);
    expect_register(DMA_ERRORS, 32'h1, "DMA_ERRORS after one event past the clear");
    set_tx_disable(8'h00);
  endtask

  task automatic test_registers();
    bit [11:0] unmapped [$];
    bit [7:0] epoch;
    bit [7:0] lost_rails;
    int pairs [$];
    int garbled [2];
    tx_epoch_value = 8'h3c;

    phase("reset value of every register, and zero at unmapped addresses and COEF");
    start_up(0, 0, 0);
    u_axil.response_hold = 3;
    u_axil.skew = 1;
    if (coefficients[13] != {32'h39397273, 32'h0000c5c4, 32'ha7a69697, 32'h00004b4a})
      fail($sformatf("model entry of pattern 13 is %h, not the example of the interface", coefficients[13]), $realtime);
    expect_register(CTRL, 32'h0, "CTRL");
    expect_register(TX_DISABLE, 32'h0, "TX_DISABLE");
    expect_register(TIMEOUT, 32'h4000, "TIMEOUT");
    expect_register(STATUS, 32'h0, "STATUS");
    for (int index = 0; index < 21; index++)
      expect_register(RX_GOOD + 12'(4 * index), 32'h0, $sformatf("counter at %h", RX_GOOD + 12'(4 * index)));
    unmapped = '{12'h010, 12'h014, 12'h018, 12'h0fc, 12'h154, 12'h158, 12'h1fc, 12'h200, 12'h3f0, 12'h400, 12'h5a4,
                 12'h7fc};
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, $sformatf("address %h", unmapped[i]));
    expect_register(COEF, 32'h0, "COEF word 0 of bank 0 pattern 0");
    expect_register(COEF + 12'h0d4, 32'h0, "COEF word 1 of bank 0 pattern 13");
    expect_register(COEF + 12'h3fc, 32'h0, "COEF word 3 of bank 0 pattern 63");
    expect_register(COEF + 12'h400, 32'h0, "COEF word 0 of bank 1 pattern 0");
    expect_register(COEF + 12'h7fc, 32'h0, "COEF word 3 of bank 1 pattern 63");
    expect_register(TIMEOUT | 12'h3, 32'h4000, "TIMEOUT read with address bits [1:0] set");

    phase("byte strobes of CTRL, TX_DISABLE and TIMEOUT, and writes that must change nothing");
    u_axil.write_strobe(TIMEOUT, 32'h1234_5678, 4'b0001);
    expect_register(TIMEOUT, 32'h0000_4078, "TIMEOUT after a write of byte 0");
    u_axil.write_strobe(TIMEOUT | 12'h2, 32'haabb_ccdd, 4'b0110);
    expect_register(TIMEOUT, 32'h00bb_cc78, "TIMEOUT after a write of bytes 1 and 2");
    u_axil.write_strobe(TIMEOUT, 32'hffff_ffff, 4'b1000);
    u_axil.write_strobe(TIMEOUT, 32'hffff_ffff, 4'b0000);
    expect_register(TIMEOUT, 32'h00bb_cc78, "TIMEOUT after writes of byte 3 and of no byte");
    u_axil.write_strobe(TIMEOUT, 32'hff00_0321, 4'b1111);
    expect_register(TIMEOUT, 32'h0000_0321, "TIMEOUT after a write of every byte");
    u_axil.write_strobe(TX_DISABLE, 32'hffff_ff5a, 4'b1110);
    expect_register(TX_DISABLE, 32'h0, "TX_DISABLE after a write of bytes 1 to 3");
    u_axil.write_strobe(TX_DISABLE, 32'hffff_ffa5, 4'b0001);
    expect_register(TX_DISABLE, 32'h0000_00a5, "TX_DISABLE after a write of byte 0");
    u_axil.write_strobe(CTRL, 32'hffff_a5fc, 4'b0010);
    expect_register(CTRL, 32'h0000_a500, "CTRL after a write of byte 1");
    u_axil.write_strobe(CTRL, 32'hffff_00fe, 4'b0001);
    expect_register(CTRL, 32'h0000_a502, "CTRL after a write of byte 0 with rx_enable 0");
    u_axil.write_strobe(CTRL | 12'h1, 32'hffff_ffff, 4'b1100);
    expect_register(CTRL, 32'h0000_a502, "CTRL after a write of bytes 2 and 3");
    u_axil.write_strobe(STATUS, 32'hffff_ffff, 4'b1111);
    foreach (unmapped[i])
      u_axil.write_strobe(unmapped[i], 32'hffff_ffff, 4'b1111);
    expect_register(STATUS, 32'h0, "STATUS after a write");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, $sformatf("address %h after a write", unmapped[i]));
    expect_register(CTRL, 32'h0000_a502, "CTRL after writes elsewhere");
    expect_register(TX_DISABLE, 32'h0000_00a5, "TX_DISABLE after writes elsewhere");
    expect_register(TIMEOUT, 32'h0000_0321, "TIMEOUT after writes elsewhere");
    u_axil.write(TX_DISABLE, 32'h0);
    set_timeout(32'h4000);
    configure();

    phase("misplaced and missing flags on dma_in, each beat counted once");
    void'(send_dma(-2, -2));
    dma_errors_model += 2;
    void'(send_dma(MESSAGE_BEATS - 1, 0));
    dma_errors_model += 2;
    void'(send_dma(17, 17));
    dma_errors_model += 1;
    void'(send_dma());
    wait_drain();
    check_counters();

    phase("STATUS with every rail out of transmit credit, then released");
    for (int r = 0; r < RAILS; r++)
      tx_stall[r] = 1;
    for (int i = 0; i < 3; i++)
      void'(send_dma());
    wait_status_bit(7, 1);
    wait_core(200);
    expect_register(STATUS, 32'h0000_00ff, "STATUS with every MAC stalled");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, $sformatf("address %h while STATUS is not zero", unmapped[i]));
    for (int r = 0; r < RAILS; r++)
      tx_stall[r] = 0;
    wait_drain();
    expect_register(STATUS, 32'h0, "STATUS after the MACs resume");
    check_counters();

    // dma_in is busy for 47 us while the counter is carried past 65,535, so the receive side and the
    // control port make their own checks meanwhile
    phase("DMA_ERRORS counted past 65535 by beats with misplaced flags, every rail disabled, in the background");
    set_tx_disable(8'hff);
    u_axil.write(DMA_ERRORS, 0);
    dma_errors_model = 0;
    counting = 1;
    fork
      count_past_low_half();
      begin
        phase("bank 1 loaded over garbage with byte strobes, unmapped writes that would alias it, and traffic over all 28 patterns");
        load_bank_by_bytes(1);
        for (int u1 = 0; u1 < RAILS; u1++)
          for (int u2 = u1 + 1; u2 < RAILS; u2++) begin
            pairs.push_back(8 * u1 + u2);
            u_axil.write_posted(12'h400 + 12'(16 * (8 * u1 + u2) + 4 * ((u1 + u2) % 4)), $urandom());
          end
        u_axil.write_flush();
        expect_register(COEF + 12'h4d0, 32'h0, "COEF of bank 1 pattern 13 after loading");
        active_bank = 1;
        configure();
        expect_register(CTRL, {16'h0, tx_epoch_value, 8'h03}, "CTRL");
        pairs.shuffle();
        foreach (pairs[i])
          send_rx(next_rx_message(), pair_mask(pairs[i] / 8, pairs[i] % 8), 2);
        wait_receive_drain();
        check_counters();

        // responses are taken at once here, so the banks load at the full write rate under traffic
        u_axil.response_hold = 0;
        phase("each inactive bank loaded with garbage, then rewritten, under traffic over all 28 patterns, and switched");
        rewrite_inactive_banks();

        phase("timeout zero never expires, and a new TIMEOUT applies from the next allocation on");
        timeout_rules();
        u_axil.response_hold = 3;
        load_bank(0, 1);
      end
    join
    counting = 0;
    check_counters();

    // RX_GOOD[0] and MSG_REBUILT, which take the writes without strobes, are not zero here
    phase("counters cleared by writes of random data, one with no strobe");
    clear_counters(1);
    check_counters();

    phase("tx_epoch written alone by its strobe, while bank 0 holds garbage");
    epoch = tx_epoch_value + 8'h21;
    u_axil.write_strobe(CTRL, {16'hffff, epoch, 8'h00}, 4'b0010);
    tx_epoch_value = epoch;
    tx_reference.epoch = epoch;
    expect_register(CTRL, {16'h0, epoch, 8'h03}, "CTRL after a write of tx_epoch alone");
    for (int i = 0; i < 6; i++) begin
      lost_rails = 8'(1 << $urandom_range(DATA_RAILS - 1));
      send_rx(next_rx_message(), ~lost_rails, 1);
    end
    for (int i = 0; i < 4; i++)
      void'(send_dma());
    wait_drain();

    // a COEF write reaches its RAM at A+2, so a core reset that asserts before then loses it
    phase("garbage COEF writes to the active bank cut by a core reset after A and after A+1");
    for (int late = 0; late < 2; late++) begin
      pairs.shuffle();
      garbled[late] = pairs[0];
      u_axil.write_posted(COEF + 12'(1024 + 16 * garbled[late] + 4 * $urandom_range(3)), $urandom());
      while (!(axil_awvalid && axil_awready))
        @(posedge cfg_clk_out);
      repeat (late)
        @(posedge cfg_clk_out);
      #(core_period_actual / 2.0);
      core_reset();
      tx_epoch_value = tx_epoch_value + 8'h01;
      configure();
    end
    for (int late = 0; late < 2; late++)
      for (int i = 0; i < 2; i++)
        send_rx(next_rx_message(), pair_mask(garbled[late] / 8, garbled[late] % 8), 1);
    wait_drain();
    check_counters();
  endtask

  task automatic test_transmit();
    int sent_before;
    tx_epoch_value = 8'h77;
    start_up_sending();
    loopback = 1;
    phase("eight messages out on every rail, with gaps on dma_in and each MAC taking beats at random");
    dma_in_gap_max = 4;
    dma_in_bubble_percent = 10;
    for (int r = 0; r < RAILS; r++)
      tx_ready_mode[r] = 1;
    for (int i = 0; i < 8; i++)
      void'(send_dma());
    wait_drain();
    for (int r = 0; r < RAILS; r++)
      tx_ready_mode[r] = 0;
    dma_in_gap_max = 0;
    dma_in_bubble_percent = 0;

    phase("rail 6's MAC holds ready low, then its transmit is disabled: the others go on");
    tx_stall[6] = 1;
    for (int i = 0; i < 24; i++)
      void'(send_dma());
    wait_status_bit(6, 1);
    sent_before = dma_in_sent;
    set_tx_disable(8'h40);
    wait_until_sent(sent_before + 12);
    wait_drain();
    tx_stall[6] = 0;
    set_tx_disable(8'h00);
    wait_drain();

    phase("rail 3 stalls with part of a message in its buffer, then its disable is set");
    tx_stall_after[3] = 14;
    for (int i = 0; i < 24; i++)
      void'(send_dma());
    while (!tx_stall[3])
      wait_core(1);
    wait_core(300);
    sent_before = dma_in_sent;
    set_tx_disable(8'h08);
    wait_until_sent(sent_before + 12);
    wait_drain();
    tx_stall[3] = 0;
    wait_core(200);
    set_tx_disable(8'h00);
    for (int i = 0; i < 6; i++)
      void'(send_dma());
    wait_drain();
    check_counters();
  endtask

  task automatic test_review();
    ecte_message message;
    ecte_message stale;
    ecte_message hit;
    ecte_message follow;
    ecte_message blocked;
    ecte_record record;
    int lost_before;
    real rx_done_ns;
    bit [7:0] rails;
    start_up();

    phase("sender reset mid-message: old fragments never join the new epoch's message of the same seq");
    for (int s = 0; s < 5; s++)
      send_rx(make_message(s, 8'h01), 8'hff, 1);
    stale = make_message(5, 8'h01);
    send_rx(stale, 8'h07, 0);
    wait_rx_idle();
    wait_core(100);
    for (int s = 0; s < 8; s++)
      send_rx(make_message(s, 8'h02), 8'hff, 1);
    wait_drain();
    if (scoreboard.find(stale).lost_outputs != 1)
      fail("stale message of the old epoch not reported lost", $realtime);
    rx_seq = 32;

    phase("a fragment after the grant is discarded and no loss is reported");
    set_timeout(300);
    message = next_rx_message();
    send_rx(message, 8'h3f, 1);
    wait_started(message);
    send_frame(message, 6);
    send_frame(message, 7);
    lost_before = scoreboard.lost_seen;
    wait_core(800);
    if (scoreboard.lost_seen != lost_before)
      fail("late fragments led to a lost message", $realtime);
    wait_drain();
    check_counters();

    phase("one rail dead: the rate follows the rails");
    for (int i = 0; i < 16; i++)
      send_rx(next_rx_message(), 8'hef, 0);
    wait_rx_idle();
    rx_done_ns = $realtime;
    wait_drain();
    if (scoreboard.last_beat_ns - rx_done_ns > 120.0)
      fail($sformatf("with rail 4 dead the last message left %0.1f ns after its frames", scoreboard.last_beat_ns - rx_done_ns),
           $realtime);

    phase("timers stop while the block holds messages back: rails 0-5 full, host stalled past TIMEOUT");
    dma_out_mode = READY_LOW;
    for (int i = 0; i < BUF_SLOTS; i++)
      send_rx(next_rx_message(), 8'h3f, 0);
    wait_rx_idle();
    wait_core(100);
    blocked = next_rx_message();
    send_rx(blocked, 8'hff, 0);
    wait_core(700);
    dma_out_mode = READY_HIGH;
    wait_drain();
    record = scoreboard.find(blocked);
    if (record.lost_outputs != 0 || record.outputs != 1)
      fail("message held back by the block was not returned whole", $realtime);

    phase("transmit reset while another rail is back-pressured");
    for (int i = 0; i < 8; i++)
      void'(send_dma());
    tx_stall_after[2] = 10;
    while (!tx_stall[2])
      wait_core(1);
    wait_core(30);
    tx_reset(5, 4);
    wait_core(200);
    tx_stall[2] = 0;
    wait_drain();

    phase("receive reset just before a trailer edge, and a core reset in front of running MACs");
    for (int k = 0; k < 2; k++) begin
      rails = '0;
      for (int j = 0; j < DATA_RAILS; j++)
        rails[(5 * k + 1 + j) % RAILS] = 1'b1;
      hit = next_rx_message();
      send_rx(hit, rails, 0);
      follow = next_rx_message();
      send_rx(follow, 8'hff, 0);
      reset_in_frame(5 * k + 1, hit, 32, 1, 4);
    end
    wait_drain();
    for (int i = 0; i < 6; i++)
      send_rx(next_rx_message(), 8'hff, 0);
    wait_core(100);
    core_reset(0);
    configure();
    for (int i = 0; i < 6; i++)
      send_rx(next_rx_message(), 8'hff, 1);
    wait_drain();
    check_counters();

    // the older frames come within TIMEOUT of the grants, so the last finished records still stand
    phase("a message of an older epoch after a newer epoch finished its slot is discarded and counted");
    set_timeout(2000);
    rx_epoch = rx_epoch + 8'h02;
    for (int s = 0; s < 4; s++)
      send_rx(make_message(s, rx_epoch), 8'hff, 1);
    wait_drain();
    stale = make_message(2, rx_epoch - 8'h01);
    scoreboard.find(stale).discarded = 1;
    send_rx(stale, 8'hff, 1);
    wait_rx_idle();
    wait_core(200);
    wait_drain();
    check_counters();
    check_slots_free();
  endtask

  task automatic wait_taken(int rail, int target, real limit_ns = 3000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while (rx_frames[rail] < target) begin
      wait_core(1);
      if ($realtime > deadline) begin
        fail($sformatf("rail %0d took only %0d of %0d frames", rail, rx_frames[rail], target), $realtime);
        return;
      end
    end
  endtask

  // the rails must stop taking frames: no start on any of them for `quiet` core cycles, within `limit` cycles
  task automatic wait_starts_quiet(bit [7:0] rails, int quiet, int limit);
    int starts [RAILS];
    int still;
    int waited;
    for (int r = 0; r < RAILS; r++)
      starts[r] = rx_starts[r];
    still = 0;
    waited = 0;
    while (still < quiet) begin
      wait_core(1);
      waited++;
      still++;
      for (int r = 0; r < RAILS; r++)
        if (rails[r] && rx_starts[r] != starts[r]) begin
          starts[r] = rx_starts[r];
          still = 0;
        end
      if (waited > limit) begin
        fail($sformatf("rails %b still took frames %0d core cycles after the host stalled", rails, limit), $realtime);
        return;
      end
    end
  endtask

  task automatic expect_returned(ecte_message message, bit lost, string text);
    ecte_record record;
    record = scoreboard.find(message);
    if (record.outputs != 1 || record.lost_outputs != (lost ? 1 : 0))
      fail($sformatf("%s: seq %0d epoch %0d returned %0d times, %0d of them lost", text, message.seq, message.epoch,
                     record.outputs, record.lost_outputs), $realtime);
  endtask

  // records of the columns nearer the tracker may take fewer cycles to reach it, so with `by_column`
  // each column's frames are queued one core cycle later than the column west of it; `shift_ns`
  // moves the group against the rail clocks
  task automatic send_together(ecte_message message, bit [7:0] rails, real shift_ns, bit by_column);
    for (int r = 0; r < RAILS; r++)
      if (rails[r])
        fork
          automatic int rail = r;
          begin
            #(shift_ns + (by_column ? (rail % 4) * core_period_actual : 0.0));
            send_frame(message, rail, FRAME_GOOD, 0);
          end
        join_none
    #(shift_ns + 4.0 * core_period_actual);
  endtask

  task automatic test_protocol();
    ecte_message old_message;
    ecte_message new_message;
    ecte_message first;
    ecte_message ahead;
    ecte_message message;
    ecte_message decoding;
    ecte_message granted;
    ecte_message reuse;
    ecte_message blocker;
    ecte_message held;
    ecte_message lost_messages [$];
    ecte_message together [$];
    bit [7:0] rails;
    int target;
    int base;
    int lost_before;
    int frames_before [RAILS];
    int starts_before;
    rx_epoch = 8'h60;
    start_up();

    phase("older epoch in a busy tracker slot: the late fragment is discarded, the new message returned once");
    old_message = make_message(0, rx_epoch);
    scoreboard.find(old_message).discarded = 1;
    rx_epoch++;
    new_message = make_message(0, rx_epoch);
    target = rx_frames[2] + 1;
    send_frame(new_message, 2);
    wait_taken(2, target);
    wait_core(20);
    target = rx_frames[1] + 1;
    send_frame(old_message, 1);
    send_frame(new_message, 1);
    wait_taken(1, target);
    wait_core(20);
    send_rx(new_message, 8'hf9, 1);
    wait_drain();
    expect_returned(new_message, 0, "message of the new epoch");
    check_counters();

    phase("partial message ended by a newer epoch: lost once, its late fragments discarded before and after the grant");
    old_message = make_message(1, rx_epoch);
    target = rx_frames[5] + 1;
    send_rx(old_message, 8'h30, 0);
    wait_taken(5, target);
    wait_core(20);
    rx_epoch++;
    new_message = make_message(1, rx_epoch);
    send_rx(new_message, 8'h07, 0);
    wait_started(old_message);
    target = rx_frames[3] + 1;
    send_frame(old_message, 3);
    send_frame(new_message, 3);
    wait_taken(3, target);
    wait_core(20);
    send_rx(new_message, 8'h30, 1);
    wait_started(new_message);
    send_frame(old_message, 6);
    send_frame(new_message, 6);
    wait_drain();
    expect_returned(old_message, 1, "message ended by a newer epoch");
    expect_returned(new_message, 0, "message of the newer epoch");
    check_counters();

    // the first message is 16 behind on the other rails, so it finds its tracker slot taken by a
    // newer message and is discarded without a report
    phase("rail 7 sixteen messages ahead while rails 0-6 are full");
    set_timeout(4000);
    base = 16;
    first = make_message(base, rx_epoch);
    scoreboard.find(first).discarded = 1;
    ahead = make_message(base + 16, rx_epoch);
    target = rx_frames[7] + 1;
    send_frame(ahead, 7);
    wait_taken(7, target);
    wait_core(20);
    dma_out_mode = READY_LOW;
    send_rx(first, 8'h7f, 0);
    for (int k = 1; k < 16; k++)
      send_rx(make_message(base + k, rx_epoch), 8'h7f, 0);
    send_rx(ahead, 8'h7f, 0);
    wait_starts_quiet(8'h7f, 300, 1800);
    for (int r = 0; r < 7; r++)
      if (rx_queue[r].size() == 0)
        fail($sformatf("rail %0d did not fill up while the host was stalled", r), $realtime);
    dma_out_mode = READY_HIGH;
    wait_drain(8000.0);
    expect_returned(ahead, 0, "message that rail 7 sent 16 ahead");
    rx_seq = base + 17;
    check_counters();
    check_slots_free();

    phase("rails 5-7 dead: every message lost by timeout, the full rails hold no timer");
    set_timeout(1000);
    lost_before = scoreboard.lost_seen;
    for (int r = 0; r < RAILS; r++)
      frames_before[r] = rx_frames[r];
    for (int k = 0; k < 12; k++) begin
      message = next_rx_message();
      lost_messages.push_back(message);
      send_rx(message, 8'h1f, 0);
    end
    wait_lost(lost_before + 1, 3000.0);
    for (int r = 0; r < 5; r++)
      if (rx_frames[r] - frames_before[r] != BUF_SLOTS)
        fail($sformatf("rail %0d took %0d frames before the first loss, not its eight slots", r,
                       rx_frames[r] - frames_before[r]), $realtime);
    wait_lost(lost_before + 12, 6000.0);
    wait_drain();
    foreach (lost_messages[i])
      expect_returned(lost_messages[i], 1, "message with three rails dead");
    check_counters();
    check_slots_free();

    phase("first fragments on two to eight rails close together: one allocation, rebuilt once");
    for (int count = 2; count <= RAILS; count++)
      for (int shift = 0; shift < 4; shift++) begin
        message = next_rx_message();
        together.push_back(message);
        rails = 8'((1 << count) - 1);
        for (int r = 0; r < RAILS; r++)
          frames_before[r] = rx_frames[r];
        send_together(message, rails, 0.32 * shift, shift % 2);
        for (int r = 0; r < RAILS; r++)
          if (rails[r])
            wait_taken(r, frames_before[r] + 1);
        wait_core(10);
        if (count < DATA_RAILS)
          send_rx(message, 8'((1 << DATA_RAILS) - 1) & ~rails, 0);
      end
    wait_drain();

    // the records of message m+16 wait on their rails while m holds the tracker slot, so when m
    // times out they all judge the free slot in one cycle and only the lowest rail may allocate
    phase("records of one message on two to eight rails released in one cycle: one allocation, rebuilt once");
    set_timeout(300);
    lost_messages.delete();
    for (int count = 2; count <= RAILS; count++) begin
      blocker = next_rx_message();
      lost_messages.push_back(blocker);
      target = rx_frames[7] + 1;
      send_frame(blocker, 7);
      wait_taken(7, target);
      wait_core(20);
      message = make_message(blocker.seq + 16, rx_epoch);
      together.push_back(message);
      rx_seq = blocker.seq + 17;
      rails = 8'((1 << count) - 1);
      send_rx(message, rails, 0);
      wait_started(blocker);
      wait_core(20);
      if (count < DATA_RAILS)
        send_rx(message, 8'((1 << DATA_RAILS) - 1) & ~rails, 0);
    end
    wait_drain();
    foreach (together[i])
      expect_returned(together[i], 0, "message whose first fragments met");
    foreach (lost_messages[i])
      expect_returned(lost_messages[i], 1, "message lost by timeout");
    check_counters();
    check_slots_free();

    // the grant waits while row credits are out, the tracker slot is free from the grant on, and the
    // message 16 later writes its descriptor into the same RAM words
    phase("grant held while the host is stalled and message s+16 takes the tracker slot of s");
    dma_out_mode = READY_LOW;
    decoding = next_rx_message();
    send_rx(decoding, 8'hff, 0);
    wait_status_bit(8, 1);
    granted = next_rx_message();
    send_rx(granted, 8'hff, 0);
    wait_rx_idle();
    wait_core(50);
    reuse = make_message(granted.seq + 16, rx_epoch);
    send_rx(reuse, 8'hff, 0);
    wait_rx_idle();
    wait_core(200);
    dma_out_mode = READY_HIGH;
    wait_drain();
    expect_returned(granted, 0, "message whose grant waited");
    expect_returned(reuse, 0, "message that took the tracker slot of the waiting grant");
    if (scoreboard.find(reuse).order < scoreboard.find(granted).order)
      fail("message s+16 returned before message s", $realtime);
    rx_seq = granted.seq + 17;
    check_counters();

    // the fillers time out 1500 cycles after their allocation and free rail 0, and the message behind
    // them, allocated with TIMEOUT 300, must wait for its rail 0 fragment however long that takes
    phase("complete message whose rail 0 fragment is refused by the full rail: no timeout");
    set_timeout(1500);
    target = rx_frames[0] + BUF_SLOTS;
    for (int k = 0; k < BUF_SLOTS; k++)
      send_frame(next_rx_message(), 0);
    wait_taken(0, target);
    wait_core(20);
    set_timeout(300);
    lost_before = scoreboard.lost_seen;
    starts_before = rx_starts[0];
    held = next_rx_message();
    send_rx(held, 8'h3f, 0);
    wait_core(800);
    if (scoreboard.lost_seen != lost_before || scoreboard.find(held).outputs != 0)
      fail("message returned or a filler lost while rail 0 was full", $realtime);
    if (rx_starts[0] != starts_before)
      fail("rail 0 took a frame while its eight slots were held", $realtime);
    wait_drain();
    expect_returned(held, 0, "message held back by a full rail");
    check_counters();

    phase("complete message whose rail 0 fragment is queued behind a waiting arrival: no timeout");
    set_timeout(1500);
    blocker = next_rx_message();
    target = rx_frames[0] + 1;
    send_frame(blocker, 0);
    wait_taken(0, target);
    wait_core(20);
    set_timeout(300);
    lost_before = scoreboard.lost_seen;
    message = make_message(blocker.seq + 16, rx_epoch);
    send_frame(message, 0);
    held = make_message(blocker.seq + 17, rx_epoch);
    rx_seq = blocker.seq + 18;
    send_rx(held, 8'h3f, 0);
    wait_core(800);
    if (scoreboard.lost_seen != lost_before || scoreboard.find(held).outputs != 0)
      fail("message returned or a message lost while rail 0 waited for a tracker slot", $realtime);
    wait_drain();
    expect_returned(blocker, 1, "message that held the tracker slot");
    expect_returned(message, 1, "message that waited for the tracker slot");
    expect_returned(held, 0, "message queued behind a waiting arrival");
    check_counters();
    check_slots_free();
  endtask

  // A core reset of the minimum length at a random cycle and instant, with a read of CTRL queued
  // during it behind any accesses still waiting. The first transfer after the reset must be taken at
  // the sixth or seventh cfg_clk_out edge, and the read must then be answered, within 16 core cycles
  // for each access in the queue.
  task automatic random_core_reset(int cycles_max);
    int id;
    int ahead;
    int edges;
    bit taken;
    wait_core($urandom_range(cycles_max));
    #($urandom_range(2 * core_half_ps - 1) / 1000.0);
    between_edges();
    core_rst_n = 1'b0;
    model_core_reset();
    ahead = u_axil.requests.size() + 1;
    id = u_axil.post(0, CTRL, 0);
    hold_reset(32, 16, '1, '1);
    core_rst_n = 1'b1;
    edges = 0;
    taken = 0;
    while (!taken && edges < 12) begin
      @(posedge cfg_clk_out);
      edges++;
      taken = (axil_arvalid === 1'b1 && axil_arready === 1'b1) ||
              (axil_awvalid === 1'b1 && axil_awready === 1'b1);
    end
    if (!taken)
      fail("no AXI4-Lite transfer within 12 cfg_clk_out edges after a core reset", $realtime);
    else if (edges < 6 || edges > 7)
      fail($sformatf("first AXI4-Lite transfer after a core reset at cfg_clk_out edge %0d", edges),
           $realtime);
    repeat (16 * ahead)
      if (!u_axil.done.exists(id))
        @(posedge core_clk);
    if (!u_axil.done.exists(id))
      fail("read of CTRL after a core reset not answered", $realtime);
    else if (u_axil.read_data[id] !== 32'h0)
      fail($sformatf("CTRL reads %h after a core reset", u_axil.read_data[id]), $realtime);
    trace($sformatf("first transfer after the core reset at cfg_clk_out edge %0d, %0d accesses queued",
                    edges, ahead), $realtime);
  endtask

  task automatic test_cfg_clock();
    timeout_value = 600;
    phase("every reset together at the minimum length from the start state");
    start_up();

    phase("core resets at random cycles and instants, idle and in control, dma_in and rail traffic");
    for (int i = 0; i < 10; i++) begin
      case (i % 4)
        0: ;
        1:
          for (int k = 0; k < 3; k++)
            void'(send_dma());
        2:
          for (int k = 0; k < 3; k++)
            send_rx(next_rx_message(), 8'hff, 2);
        default: begin
          void'(send_dma());
          send_rx(next_rx_message(), 8'hff, 2);
        end
      endcase
      // control accesses queued ahead of every reset
      for (int k = 0; k < 4; k++) begin
        void'(u_axil.post(0, STATUS, 0));
        void'(u_axil.post(1, TIMEOUT, timeout_value));
      end
      random_core_reset(60);
      configure();
      rx_epoch++;
    end

    phase("traffic after the last reset");
    for (int i = 0; i < 4; i++) begin
      send_rx(next_rx_message(), 8'hff, 2);
      void'(send_dma());
    end
    wait_drain();
    check_counters();
  endtask

  task automatic test_fourstate();
    bit [31:0] value;
    start_up(0, 0, 0);
    u_axil.read(CTRL, value);
    u_axil.read(STATUS, value);
    wait_core(400);
  endtask

  // watchdog
  initial begin
    string text;
    real limit_ns;
    limit_ns = 30000.0;
    // the register run spends 47.6 us carrying a counter past 65,535
    if ($value$plusargs("test=%s", text) && text == "registers")
      limit_ns = 80000.0;
    if ($value$plusargs("watchdog_ns=%s", text))
      limit_ns = text.atoreal();
    #(limit_ns);
    fail("watchdog expired", $realtime);
    finish_run();
  end

  always @(posedge core_clk)
    if (errors > error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // both runs start the design from random two-state values, so the divider has a phase from time zero
    cfg_timing = (test_name == "cfg_clock" || test_name == "core_reset");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_values();
    verbose = $test$plusargs("verbose");
    ecte_gf::build();
    ecte_crc::build();
    check_model();
    case (test_name)
      "workload": test_workload();
      "patterns": test_patterns();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "rx_reset": test_rx_reset();
      "tx_reset": test_tx_reset();
      "core_reset": test_core_reset();
      "control": test_control();
      "transmit": test_transmit();
      "review": test_review();
      "protocol": test_protocol();
      "registers": test_registers();
      "cfg_clock": test_cfg_clock();
      "fourstate": test_fourstate();
      default: fail($sformatf("unknown test %s", test_name), $realtime);
    endcase
    finish_run();
  end

endmodule
