package ecte_pkg;

  localparam int RAILS = 8;
  localparam int DATA_RAILS = 6;
  localparam int DECODE_COLUMNS = 32;
  localparam int WORD_BITS = 256;
  localparam int ROWS = 32;
  localparam int SEQ_BITS = 16;
  localparam int EPOCH_BITS = 8;
  localparam int DESC_BITS = 64;
  localparam int TRACK_SLOTS = 16;
  localparam int BUF_SLOTS = 8;
  localparam int SCAN_CHAINS_RAIL = 3;
  localparam int SCAN_CHAINS_TOP = 2 + RAILS * SCAN_CHAINS_RAIL;

  // GF(2^8) with polynomial x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul2(input logic [7:0] a);
    gf_mul2 = {a[6:0], 1'b0} ^ (a[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product = product ^ shifted;
      shifted = gf_mul2(shifted);
    end
    gf_mul = product;
  endfunction

endpackage
