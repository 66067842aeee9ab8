module frag_tracker_desc
  import ecte_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             read_start,
  input  logic [3:0]                       read_tslot,
  input  logic                             handshake,
  input  logic [RAILS-1:0]                 pending,
  input  logic [RAILS-1:0][3:0]            pending_tslot,
  input  logic [RAILS-1:0][DESC_BITS-1:0]  pending_desc,
  output logic                             write_done,
  output logic [2:0]                       write_rail,
  output logic [3:0]                       write_tslot,
  output logic                             desc_valid,
  output logic [DESC_BITS-1:0]             desc
);

  logic        writer_active;
  logic [2:0]  writer_rail;
  logic        writer_word;
  logic [2:0]  writer_next;
  logic        read_second;
  logic        capture_low;
  logic        capture_high;
  logic [1:0]  handshake_delay;
  logic        port_write;
  logic        writer_found;
  logic [2:0]  writer_pick;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] desc_low;
  logic [DESC_BITS-2:0] desc_kept;

  // port order: the grant's two reads, then the writer
  assign port_write = writer_active & ~read_start & ~read_second;
  assign write_done = port_write & writer_word;
  assign write_rail = writer_rail;
  assign write_tslot = pending_tslot[writer_rail];

  // writer, round robin over rails that allocated a slot
  always_comb begin
    writer_found = 1'b0;
    writer_pick = writer_next;
    for (int step = 0; step < RAILS; step++) begin
      if (!writer_found && pending[3'(writer_next + 3'(step))]) begin
        writer_found = 1'b1;
        writer_pick = 3'(writer_next + 3'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      writer_word <= 1'b0;
      writer_next <= 3'd0;
    end else if (writer_active) begin
      if (port_write) begin
        writer_word <= ~writer_word;
        writer_active <= ~writer_word;
      end
    end else if (writer_found) begin
      writer_active <= 1'b1;
      writer_word <= 1'b0;
      writer_next <= writer_pick + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!writer_active)
      writer_rail <= writer_pick;
  end

  // RAM control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_second <= 1'b0;
      capture_low <= 1'b0;
      capture_high <= 1'b0;
    end else begin
      ram_enable <= read_start | read_second | writer_active;
      ram_write <= port_write;
      read_second <= read_start;
      capture_low <= read_second;
      capture_high <= capture_low;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start)
      ram_address <= {read_tslot, 4'd0};
    else if (read_second)
      ram_address <= {ram_address[7:4], 4'd1};
    else
      ram_address <= {pending_tslot[writer_rail], 3'd0, writer_word};
  end

  always_ff @(posedge clk) begin
    if (writer_word)
      ram_wdata <= pending_desc[writer_rail][63:32];
    else
      ram_wdata <= pending_desc[writer_rail][31:0];
  end

  // enables are forced low during reset so that no RAM word is written then
  ecte_ram_256x32 u_desc_ram (
    .clk  (clk),
    .ce   (ram_enable & rst_n),
    .we   (ram_write & rst_n),
    .addr (ram_address),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // descriptor capture, word 0 two edges and word 1 three edges after the grant
  // bit 63 leaves the block as the lost flag, which the egress sets, so it is not kept
  always_ff @(posedge clk) begin
    if (capture_low)
      desc_low <= ram_rdata;
    if (capture_high)
      desc_kept <= {ram_rdata[30:0], desc_low};
  end

  assign desc = {1'b0, desc_kept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_delay <= 2'b00;
      desc_valid <= 1'b0;
    end else begin
      handshake_delay <= {handshake_delay[0], handshake};
      desc_valid <= handshake_delay[1];
    end
  end

  // assertions
  reads_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_start && read_second));

endmodule
