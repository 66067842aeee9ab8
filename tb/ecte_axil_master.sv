module ecte_axil_master (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        armed,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import ecte_bench_pkg::*;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int id;
  } request_t;

  request_t requests [$];
  request_t current;
  int response_ids [$];
  bit [31:0] read_data [int];
  bit done [int];
  int next_id = 0;
  bit busy = 0;
  bit address_done = 0;
  bit data_done = 0;
  int address_delay = 0;
  int data_delay = 0;
  bit skew = 0;
  int response_hold = 0;
  bit restart = 0;
  int edges = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  function automatic int post(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.id = next_id;
    next_id++;
    requests.push_back(request);
    return request.id;
  endfunction

  task automatic wait_done(int id);
    while (!done.exists(id))
      @(posedge clk);
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data);
    wait_done(post(1, address, data));
  endtask

  // writes queue up and are answered in order, so one wait covers them all
  task automatic write_posted(bit [11:0] address, bit [31:0] data);
    void'(post(1, address, data));
  endtask

  task automatic write_strobe(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    void'(post(1, address, data, strobe));
  endtask

  task automatic write_flush();
    if (next_id > 0)
      wait_done(next_id - 1);
  endtask

  task automatic read(bit [11:0] address, output bit [31:0] data);
    int id;
    id = post(0, address, 0);
    wait_done(id);
    data = read_data[id];
  endtask

  function automatic void retire(int id);
    done[id] = 1;
  endfunction

  function automatic void written(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    if (address[11:2] == 10'h000 && strobe[0]) begin
      if (data[0])
        rx_enable_model = 1;
      else if (rx_enable_model) begin
        rx_enable_model = 0;
        rx_disable_ns = $realtime;
      end
    end
  endfunction

  // a core reset makes the slave forget what it holds, so outstanding accesses end and the current one starts over
  function automatic void abort();
    foreach (response_ids[i])
      retire(response_ids[i]);
    response_ids.delete();
    if (busy && !current.write && address_done) begin
      read_data[current.id] = '0;
      retire(current.id);
      busy = 0;
    end
    address_done = 0;
    data_done = 0;
    address_delay = 0;
    data_delay = 0;
    restart = 1;
  endfunction

  always @(posedge clk) begin
    edges++;
    if (restart) begin
      restart = 0;
      awvalid <= busy && current.write;
      wvalid <= busy && current.write;
      arvalid <= busy && !current.write;
    end
    if (!armed || !core_rst_n) begin
      rready <= 1'b0;
      bready <= 1'b0;
    end else begin
      // with response_hold at N, bready and rready are each high at random in about one cycle of N + 1
      if (response_hold > 0) begin
        bready <= ($urandom_range(response_hold) == 0);
        rready <= ($urandom_range(response_hold) == 0);
      end else begin
        bready <= 1'b1;
        rready <= 1'b1;
      end
      if (bvalid && bready) begin
        if (bresp !== 2'b00)
          fail($sformatf("axil write response %b", bresp), $realtime);
        if (response_ids.size() == 0)
          fail("axil write response without a write", $realtime);
        else
          retire(response_ids.pop_front());
      end
      if (busy && current.write) begin
        if (awvalid && awready) begin
          address_done = 1;
          awvalid <= 1'b0;
        end
        if (wvalid && wready) begin
          data_done = 1;
          wvalid <= 1'b0;
        end
        if (!address_done && !awvalid && address_delay == 0)
          awvalid <= 1'b1;
        if (!data_done && !wvalid && data_delay == 0)
          wvalid <= 1'b1;
        if (address_delay > 0)
          address_delay--;
        if (data_delay > 0)
          data_delay--;
        if (address_done && data_done) begin
          written(current.address, current.data, current.strobe);
          response_ids.push_back(current.id);
          busy = 0;
        end
      end
      if (busy && !current.write) begin
        if (arvalid && arready) begin
          address_done = 1;
          arvalid <= 1'b0;
        end
        if (rvalid && rready && address_done) begin
          if (rresp !== 2'b00)
            fail($sformatf("axil read response %b", rresp), $realtime);
          read_data[current.id] = rdata;
          retire(current.id);
          busy = 0;
        end
      end else if (rvalid && rready) begin
        fail("axil read data without a read", $realtime);
      end
    end

    // a read waits for the writes before it
    if (!busy && requests.size() > 0 && (requests[0].write || response_ids.size() == 0)) begin
      current = requests.pop_front();
      busy = 1;
      address_done = 0;
      data_done = 0;
      address_delay = skew ? $urandom_range(2) : 0;
      data_delay = skew ? $urandom_range(2) : 0;
      if (current.write) begin
        awaddr <= current.address;
        awprot <= 3'($urandom());
        wdata <= current.data;
        wstrb <= current.strobe;
        awvalid <= (address_delay == 0);
        wvalid <= (data_delay == 0);
      end else begin
        araddr <= current.address;
        arprot <= 3'($urandom());
        arvalid <= 1'b1;
      end
    end
  end

endmodule
