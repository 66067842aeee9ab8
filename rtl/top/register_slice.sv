module register_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  // one entry with ready taken from its own valid flop, so a record passes at most every
  // other cycle and no path crosses more than one slice
  assign in_ready = !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_valid)
      out_valid <= !out_ready;
    else
      out_valid <= in_valid;
  end

  ecte_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid && !out_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    out_data <= in_data;

endmodule
