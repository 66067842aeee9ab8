module frag_buffer
  import ecte_pkg::*;
(
  input  logic                      write_clk,
  input  logic [1:0]                write_enable,
  input  logic [6:0]                write_address,
  input  logic [WORD_BITS-1:0]      write_data,
  input  logic                      read_clk,
  input  logic [1:0]                read_enable,
  input  logic [6:0]                read_address,
  output logic [1:0][WORD_BITS-1:0] read_data
);

  // group g holds slots 4g to 4g+3, ram j of a group holds bits 64j+63 to 64j
  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      ecte_ram_128x64 u_ram (
        .wclk  (write_clk),
        .wen   (write_enable[group]),
        .waddr (write_address),
        .wdata (write_data[64*lane +: 64]),
        .wmask ({64{1'b1}}),
        .rclk  (read_clk),
        .ren   (read_enable[group]),
        .raddr (read_address),
        .rdata (read_data[group][64*lane +: 64])
      );
    end
  end

endmodule
