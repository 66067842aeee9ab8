module frag_tracker_timer (
  input  logic        clk,
  input  logic        load,
  input  logic [23:0] timeout,
  input  logic        run,
  output logic        expire
);

  logic [23:0] remaining;

  // a count of zero never expires, which is how a timeout of zero disables it
  assign expire = run & (remaining == 24'd1);

  always_ff @(posedge clk) begin
    if (load)
      remaining <= timeout;
    else if (run && remaining != 24'd0)
      remaining <= remaining - 24'd1;
  end

endmodule
