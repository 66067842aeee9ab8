module ecte_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic       clear_n;
  logic [2:0] stage;

  // test mode holds the synchronizer out of reset, so scan shift never sees a reset edge
  // and the raw reset reaches nothing but these three clear pins
  assign clear_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      stage <= 3'b000;
    else
      stage <= {stage[1:0], 1'b1};
  end

  assign rst_n_out = stage[2];

endmodule
