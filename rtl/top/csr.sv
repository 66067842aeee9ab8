module csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:2] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:2] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        rx_enable,
  output logic        active_bank,
  output logic [7:0]  tx_epoch,
  output logic [7:0]  tx_disable,
  output logic [23:0] timeout,

  input  logic [7:0]  credit_empty,
  input  logic        egress_stalled,

  input  logic [7:0]  event_rx_good,
  input  logic [7:0]  event_rx_bad,
  input  logic        event_rebuilt,
  input  logic        event_lost,
  input  logic        event_discard,
  input  logic        event_sent,
  input  logic        event_dma_error,

  output logic [1:0]  coef_write,
  output logic [6:0]  coef_addr,
  output logic [31:0] coef_data,
  output logic [7:0]  coef_strb
);

  localparam int COUNTERS = 21;
  localparam logic [9:0] COUNTER_BASE = 10'h040;

  logic                write_accept;
  logic                write_busy;
  logic [11:2]         write_addr;
  logic [31:0]         write_data;
  logic [3:0]          write_strb;
  logic                read_accept;
  logic                read_busy;
  logic [11:2]         read_addr;
  logic [31:0]         read_value;
  logic [COUNTERS-1:0] clear_request;
  logic                clear_seen;
  logic [COUNTERS-1:0] event_low;
  logic [COUNTERS-1:0] event_high;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] low_step;
  logic [COUNTERS-1:0] high_step;
  logic [15:0]         counter_low [COUNTERS];
  logic [15:0]         counter_high [COUNTERS];
  logic [COUNTERS-1:0] low_full;
  logic [COUNTERS-1:0] high_full;
  logic [23:0]         timeout_value;
  logic                write_response;
  logic                read_response;

  // the handshake flops clear at the second cfg edge of a reset, so the port reset masks them first
  assign axil_awready = write_accept & port_rst_n;
  assign axil_wready = write_accept & port_rst_n;
  assign axil_bvalid = write_response & port_rst_n;
  assign axil_arready = read_accept & port_rst_n;
  assign axil_rvalid = read_response & port_rst_n;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // write channel, address and data taken together
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_accept <= 1'b0;
      write_busy <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_accept <= axil_awvalid && axil_wvalid && !write_accept && !write_busy && !write_response;
      write_busy <= write_accept;
      if (write_busy)
        write_response <= 1'b1;
      else if (axil_bready)
        write_response <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_accept) begin
      write_addr <= axil_awaddr;
      write_data <= axil_wdata;
      write_strb <= axil_wstrb;
    end
  end

  // control registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      rx_enable <= 1'b0;
      active_bank <= 1'b0;
      tx_epoch <= 8'd0;
      tx_disable <= 8'd0;
      timeout_value <= 24'h004000;
    end else if (write_busy) begin
      if (write_addr == 10'h000 && write_strb[0]) begin
        rx_enable <= write_data[0];
        active_bank <= write_data[1];
      end
      if (write_addr == 10'h000 && write_strb[1])
        tx_epoch <= write_data[15:8];
      if (write_addr == 10'h001 && write_strb[0])
        tx_disable <= write_data[7:0];
      for (int byte_index = 0; byte_index < 3; byte_index++) begin
        if (write_addr == 10'h002 && write_strb[byte_index])
          timeout_value[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
      end
    end
  end

  // coefficient write, word w of an entry goes to ram w/2, half w%2
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      coef_write <= 2'b00;
    else if (write_busy && write_addr[11])
      coef_write <= write_addr[3] ? 2'b10 : 2'b01;
    else
      coef_write <= 2'b00;
  end

  always_ff @(posedge cfg_clk) begin
    coef_addr <= write_addr[10:4];
    coef_data <= write_data;
    coef_strb <= write_addr[2] ? {write_strb, 4'b0000} : {4'b0000, write_strb};
  end

  // read channel
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_accept <= 1'b0;
      read_busy <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_accept <= axil_arvalid && !read_accept && !read_busy && !read_response;
      read_busy <= read_accept;
      if (read_busy)
        read_response <= 1'b1;
      else if (axil_rready)
        read_response <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_accept)
      read_addr <= axil_araddr;
  end

  always_comb begin
    read_value = 32'd0;
    if (read_addr == 10'h000)
      read_value = {16'd0, tx_epoch, 6'd0, active_bank, rx_enable};
    else if (read_addr == 10'h001)
      read_value = {24'd0, tx_disable};
    else if (read_addr == 10'h002)
      read_value = {8'd0, timeout_value};
    else if (read_addr == 10'h003)
      read_value = {23'd0, egress_stalled, credit_empty};
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_addr == COUNTER_BASE + 10'(index))
        read_value = {counter_high[index], counter_low[index]};
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      axil_rdata <= 32'd0;
    else if (read_busy)
      axil_rdata <= read_value;
  end

  // The timeout goes to the far end of the spine, so it is registered again on core_clk. It has no
  // reset, because it copies the cfg register, which is reset, long before any timer runs.
  always_ff @(posedge core_clk)
    timeout <= timeout_value;

  // counters run on core_clk, a write clears one for a single core cycle
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      clear_request <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++)
        clear_request[index] <= write_busy && (write_addr == COUNTER_BASE + 10'(index));
    end
  end

  // writes are three cfg cycles apart at least, so one edge detector serves all counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      clear_seen <= 1'b0;
    else
      clear_seen <= |clear_request;
  end

  // Events from the east end cross half the die into these registers and the other half into the
  // counters. Each event is registered twice, once for each counter half, to halve the load at the
  // end of the long wire. They have no reset, because every event source is cleared in the first
  // cycles of a reset, long before the counters leave it.
  always_ff @(posedge core_clk) begin
    event_low <= {event_dma_error, event_sent, event_discard, event_lost, event_rebuilt, event_rx_bad, event_rx_good};
    event_high <= {event_dma_error, event_sent, event_discard, event_lost, event_rebuilt, event_rx_bad, event_rx_good};
  end

  // Each counter is two 16-bit halves. The carry into the high half is the registered flag that the
  // low half is all ones, so an event enables both halves without a 32-bit carry chain behind it, and
  // the two halves always read as one exact count.
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    assign counter_clear[index] = clear_request[index] && !clear_seen;
    assign low_step[index] = event_low[index] && !(low_full[index] && high_full[index]);
    assign high_step[index] = event_high[index] && low_full[index] && !high_full[index];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter_low[index] <= 16'd0;
        low_full[index] <= 1'b0;
      end else if (counter_clear[index]) begin
        counter_low[index] <= {15'd0, event_low[index]};
        low_full[index] <= 1'b0;
      end else if (low_step[index]) begin
        counter_low[index] <= counter_low[index] + 16'd1;
        low_full[index] <= (counter_low[index] == 16'hfffe);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter_high[index] <= 16'd0;
        high_full[index] <= 1'b0;
      end else if (counter_clear[index]) begin
        counter_high[index] <= 16'd0;
        high_full[index] <= 1'b0;
      end else if (high_step[index]) begin
        counter_high[index] <= counter_high[index] + 16'd1;
        high_full[index] <= (counter_high[index] == 16'hfffe);
      end
    end
  end

endmodule
