module csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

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
  logic [COUNTERS-1:0] event_pending;
  logic [31:0]         counter [COUNTERS];
  logic [23:0]         timeout_value;

  assign axil_awready = write_accept;
  assign axil_wready = write_accept;
  assign axil_arready = read_accept;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // write channel, address and data taken together
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_accept <= 1'b0;
      write_busy <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      write_accept <= axil_awvalid && axil_wvalid && !write_accept && !write_busy && !axil_bvalid;
      write_busy <= write_accept;
      if (write_busy)
        axil_bvalid <= 1'b1;
      else if (axil_bready)
        axil_bvalid <= 1'b0;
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
      axil_rvalid <= 1'b0;
    end else begin
      read_accept <= axil_arvalid && !read_accept && !read_busy && !axil_rvalid;
      read_busy <= read_accept;
      if (read_busy)
        axil_rvalid <= 1'b1;
      else if (axil_rready)
        axil_rvalid <= 1'b0;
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
        read_value = counter[index];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      axil_rdata <= 32'd0;
    else if (read_busy)
      axil_rdata <= read_value;
  end

  // the timeout goes to the far end of the spine, so it is registered again on core_clk
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      timeout <= 24'h004000;
    else
      timeout <= timeout_value;
  end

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
    if (!core_rst_n) begin
      clear_seen <= 1'b0;
      event_pending <= '0;
    end else begin
      clear_seen <= |clear_request;
      event_pending <= {event_dma_error, event_sent, event_discard, event_lost, event_rebuilt, event_rx_bad, event_rx_good};
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        counter[index] <= 32'd0;
      else if (clear_request[index] && !clear_seen)
        counter[index] <= {31'd0, event_pending[index]};
      else if (event_pending[index] && (counter[index] != 32'hffff_ffff))
        counter[index] <= counter[index] + 32'd1;
    end
  end

endmodule
