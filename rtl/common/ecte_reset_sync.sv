module ecte_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [2:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 3'b000;
    else
      stage <= {stage[1:0], 1'b1};
  end

  // in test mode the reset comes straight from the port, so scan controls it
  assign rst_n_out = test_mode ? rst_n_in : stage[2];

endmodule
