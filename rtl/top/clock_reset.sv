module clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_mode,
  output logic cfg_clk,
  output logic cfg_clk_out,
  output logic core_rst_sync_n,
  output logic cfg_rst_sync_n
);

  logic cfg_phase;

  ecte_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // the cfg reset is released on core_clk, so its release reaches the cfg flops as a
  // core-to-cfg path of one core period, and the first cfg cycle after it is a full one
  ecte_reset_sync u_cfg_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // the gate stays open during reset, so cfg flops get the edges they clear on
  always_ff @(posedge core_clk) begin
    if (!cfg_rst_sync_n)
      cfg_phase <= 1'b1;
    else
      cfg_phase <= ~cfg_phase;
  end

  ecte_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (cfg_phase),
    .test_enable (scan_mode),
    .gated_clk   (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

endmodule
