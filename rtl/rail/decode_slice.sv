module decode_slice
  import ecte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      cmd_valid,
  input  logic                      cmd_use,
  input  logic [2:0]                cmd_slot,
  input  logic [4:0]                cmd_row,
  input  logic                      cmd_free,
  input  logic [7:0]                cmd_coef_a,
  input  logic [7:0]                cmd_coef_b,

  output logic [1:0]                read_enable,
  output logic [6:0]                read_address,
  input  logic [1:0][WORD_BITS-1:0] read_data,
  output logic                      read_free_valid,
  output logic [2:0]                read_free_slot,

  output logic [WORD_BITS-1:0]      dec_word,
  output logic [WORD_BITS-1:0]      dec_prod_a,
  output logic [WORD_BITS-1:0]      dec_prod_b
);

  localparam int COEF_COPIES = DECODE_COLUMNS / 8;

  logic                        read_valid_1;
  logic                        read_group_1;
  logic                        free_valid_1;
  logic [2:0]                  free_slot_1;
  logic                        read_valid_2;
  logic                        read_group_2;
  logic                        read_valid_3;
  logic                        read_valid_4;
  logic                        flush;

  logic                        word_enable;
  logic                        word_clk;
  logic [WORD_BITS-1:0]        word_next;
  logic [WORD_BITS-1:0]        word;
  logic [COEF_COPIES-1:0][7:0] coef_a;
  logic [COEF_COPIES-1:0][7:0] coef_b;

  logic                        output_enable;
  logic                        output_clk;
  logic [WORD_BITS-1:0]        product_a;
  logic [WORD_BITS-1:0]        product_b;

  // command register, edge 1
  always_ff @(posedge clk) begin
    read_address <= {cmd_slot[1:0], cmd_row};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_group_1 <= 1'b0;
      free_valid_1 <= 1'b0;
      free_slot_1 <= '0;
    end else begin
      read_valid_1 <= cmd_valid & cmd_use;
      read_group_1 <= cmd_slot[2];
      free_valid_1 <= cmd_valid & cmd_free;
      free_slot_1 <= cmd_slot;
    end
  end

  assign read_enable[0] = read_valid_1 & ~read_group_1 & rst_n;
  assign read_enable[1] = read_valid_1 & read_group_1 & rst_n;

  // ram read, edge 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_2 <= 1'b0;
      read_group_2 <= 1'b0;
      read_free_valid <= 1'b0;
      read_free_slot <= '0;
    end else begin
      read_valid_2 <= read_valid_1;
      read_group_2 <= read_group_1;
      read_free_valid <= free_valid_1;
      read_free_slot <= free_slot_1;
    end
  end

  // word and coefficients, edge 3
  // the word register loads zero in the cycle after its last command. an unused rail then gives
  // zero words and products whatever its coefficients hold, and both banks stay gated.
  assign word_enable = read_valid_2 | read_valid_3 | flush;
  assign word_next = read_valid_2 ? read_data[read_group_2] : '0;

  ecte_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // each copy of the coefficients serves eight columns, which keeps the load of a coefficient bit
  // near its columns and under 64 gates.
  always_ff @(posedge word_clk) begin
    word <= word_next;
    for (int copy = 0; copy < COEF_COPIES; copy++) begin
      coef_a[copy] <= cmd_coef_a;
      coef_b[copy] <= cmd_coef_b;
    end
  end

  // gf(2^8) products
  for (genvar column = 0; column < DECODE_COLUMNS; column++) begin : g_column
    logic [7:0] scaled_a;
    logic [7:0] scaled_b;

    always_comb begin
      logic [7:0] power;
      power = word[8*column +: 8];
      scaled_a = 8'h00;
      scaled_b = 8'h00;
      for (int exponent = 0; exponent < 8; exponent++) begin
        scaled_a = scaled_a ^ (power & {8{coef_a[column/8][exponent]}});
        scaled_b = scaled_b ^ (power & {8{coef_b[column/8][exponent]}});
        power = gf_mul2(power);
      end
    end

    assign product_a[8*column +: 8] = scaled_a;
    assign product_b[8*column +: 8] = scaled_b;
  end

  // output registers, edge 4
  assign output_enable = read_valid_3 | read_valid_4 | flush;

  ecte_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dec_word <= word;
    dec_prod_a <= product_a;
    dec_prod_b <= product_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_3 <= 1'b0;
      read_valid_4 <= 1'b0;
    end else begin
      read_valid_3 <= read_valid_2;
      read_valid_4 <= read_valid_3;
    end
  end

  // both banks load zeros while in reset, from a flop so that the gate enables see no reset path
  always_ff @(posedge clk) begin
    flush <= !rst_n;
  end

  idle_word_is_zero: assert property (@(posedge clk) disable iff (!rst_n) !read_valid_3 |-> word == '0);
  idle_output_is_zero: assert property (@(posedge clk) disable iff (!rst_n) !read_valid_4 |-> dec_word == '0 && dec_prod_a == '0 && dec_prod_b == '0);

endmodule
