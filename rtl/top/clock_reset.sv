module clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_mode,
  output logic cfg_clk,
  output logic cfg_clk_out,

  output logic csr_core_rst_n,
  output logic ingress_rst_n,
  output logic stripe_rst_n,
  output logic encoder_rst_n,
  output logic receive_rst_n,
  output logic tracker_rst_n,
  output logic coef_core_rst_n,
  output logic decode_rst_n,
  output logic egress_rst_n,

  output logic csr_cfg_rst_n,
  output logic coef_write_rst_n,

  output logic dma_port_rst_n,
  output logic axil_port_rst_n
);

  logic core_rst_sync_n;
  logic core_rst_sync_d;
  logic cfg_rst_sync_n;
  logic cfg_phase;

  ecte_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // The divider toggles at every core_clk edge, in reset or not, so cfg_clk never rises at two
  // edges in a row and keeps running at half rate through a core reset. It has no reset of its own:
  // its phase is set to 0 at the edge after the core reset releases, which can only stretch one cfg
  // cycle, and which gives the four-state simulation a known phase.
  always_ff @(posedge core_clk) begin
    core_rst_sync_d <= core_rst_sync_n;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n && !core_rst_sync_d)
      cfg_phase <= 1'b0;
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

  // the cfg reset is released on cfg_clk, so its copies are cfg-to-cfg paths of a whole cfg period
  ecte_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // The ready and valid outputs of the top's ports are masked by synchronizers of their own, placed
  // beside them, because no copy can reach the west edge in the first cycle of a reset. They release
  // before any unit behind a port leaves reset, so at release the handshake flops alone decide.
  ecte_reset_sync u_dma_port_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (dma_port_rst_n)
  );

  ecte_reset_sync u_axil_port_reset (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (axil_port_rst_n)
  );

  // A COEF write that has not reached its RAM when the core reset asserts must be lost, and a copy
  // falls one cfg edge too late for that, so the write enables have a synchronizer of their own.
  ecte_reset_sync u_coef_write_reset (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (coef_write_rst_n)
  );

  // One registered copy of the synchronized reset per unit, each placed near its unit, so that no
  // reset net crosses the die in the cycle in which it is used. Every copy of a domain is one register
  // deep, so all units of the domain enter and leave reset at the same edge.
  always_ff @(posedge core_clk) begin
    csr_core_rst_n <= core_rst_sync_n;
    ingress_rst_n <= core_rst_sync_n;
    stripe_rst_n <= core_rst_sync_n;
    encoder_rst_n <= core_rst_sync_n;
    receive_rst_n <= core_rst_sync_n;
    tracker_rst_n <= core_rst_sync_n;
    coef_core_rst_n <= core_rst_sync_n;
    decode_rst_n <= core_rst_sync_n;
    egress_rst_n <= core_rst_sync_n;
  end

  // the cfg copy runs on cfg_clk, so it has a whole cfg period to reach its loads
  always_ff @(posedge cfg_clk) begin
    csr_cfg_rst_n <= cfg_rst_sync_n;
  end

endmodule
