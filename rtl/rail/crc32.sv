module crc32
  import ecte_pkg::*;
(
  input  logic [31:0]          crc_in,
  input  logic [WORD_BITS-1:0] data,
  output logic [31:0]          crc_out
);

  localparam int TERMS = 32 + WORD_BITS;

  // reflected ieee 802.3 polynomial, byte 0 first and each byte lsb first
  localparam logic [31:0] POLYNOMIAL = 32'hedb88320;

  function automatic logic [31:0] serial_crc(input logic [31:0] seed, input logic [WORD_BITS-1:0] word);
    logic [31:0] value;
    value = seed;
    for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
      if (value[0] ^ word[bit_index])
        value = {1'b0, value[31:1]} ^ POLYNOMIAL;
      else
        value = {1'b0, value[31:1]};
    end
    serial_crc = value;
  endfunction

  // the crc is linear, so each output bit is the parity of a fixed set of input bits. the sets are
  // found at elaboration so that synthesis sees balanced xor trees, not a chain of 256 steps.
  function automatic logic [31:0][TERMS-1:0] parity_sets();
    logic [TERMS-1:0] unit;
    logic [31:0] response;
    for (int term = 0; term < TERMS; term++) begin
      unit = TERMS'(1) << term;
      response = serial_crc(unit[31:0], unit[TERMS-1:32]);
      for (int out_bit = 0; out_bit < 32; out_bit++)
        parity_sets[out_bit][term] = response[out_bit];
    end
  endfunction

  localparam logic [31:0][TERMS-1:0] SETS = parity_sets();

  always_comb begin
    for (int out_bit = 0; out_bit < 32; out_bit++)
      crc_out[out_bit] = ^(SETS[out_bit] & {data, crc_in});
  end

endmodule
