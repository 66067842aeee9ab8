module stripe_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        write_en,
  input  logic [2:0][6:0]   write_addr,
  input  logic [23:0][63:0] write_data,
  input  logic              read_en,
  input  logic [6:0]        read_addr,
  output logic [1535:0]     read_data
);

  // ram k holds row bytes 8k to 8k+7, group k/8 shares one write address
  for (genvar ram = 0; ram < 24; ram++) begin : gen_ram
    ecte_ram_128x64 u_ram (
      .wclk  (clk),
      .wen   (write_en[ram / 8] & rst_n),
      .waddr (write_addr[ram / 8]),
      .wdata (write_data[ram]),
      .wmask ({64{1'b1}}),
      .rclk  (clk),
      .ren   (read_en & rst_n),
      .raddr (read_addr),
      .rdata (read_data[64*ram +: 64])
    );
  end

endmodule
