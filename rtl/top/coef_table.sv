module coef_table (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   write_en,
  input  logic [6:0]   write_addr,
  input  logic [31:0]  write_data,
  input  logic [7:0]   write_strb,
  input  logic         read_en,
  input  logic [6:0]   read_addr,
  output logic [127:0] read_data
);

  logic [63:0] write_mask;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : gen_mask
    assign write_mask[8*byte_index +: 8] = {8{write_strb[byte_index]}};
  end

  // rails 0 to 3
  ecte_ram_128x64 u_coef_low (
    .wclk  (cfg_clk),
    .wen   (write_en[0] & cfg_rst_n),
    .waddr (write_addr),
    .wdata ({write_data, write_data}),
    .wmask (write_mask),
    .rclk  (core_clk),
    .ren   (read_en & core_rst_n),
    .raddr (read_addr),
    .rdata (read_data[63:0])
  );

  // rails 4 to 7
  ecte_ram_128x64 u_coef_high (
    .wclk  (cfg_clk),
    .wen   (write_en[1] & cfg_rst_n),
    .waddr (write_addr),
    .wdata ({write_data, write_data}),
    .wmask (write_mask),
    .rclk  (core_clk),
    .ren   (read_en & core_rst_n),
    .raddr (read_addr),
    .rdata (read_data[127:64])
  );

endmodule
