module ecte_control_check (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic [7:0]  rail_rx_clk,
  input logic [7:0]  rail_tx_clk,
  input logic        armed,
  input logic [7:0]  rail_rx_ready,
  input logic [7:0]  rail_tx_valid,
  input logic [7:0]  rail_tx_start,
  input logic [7:0]  rail_tx_end,
  input logic [47:0] rail_tx_bytes,
  input logic        dma_in_ready,
  input logic        dma_out_valid,
  input logic        dma_out_start,
  input logic        dma_out_end,
  input logic        axil_awready,
  input logic        axil_wready,
  input logic        axil_bvalid,
  input logic [1:0]  axil_bresp,
  input logic        axil_arready,
  input logic        axil_rvalid,
  input logic [1:0]  axil_rresp,
  input logic        cfg_clk_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import ecte_bench_pkg::*;

  int unknown_reports = 0;

  // The divider behind cfg_clk has no reset. Its phase is loaded at the fourth core_clk edge after
  // core_rst_n rises, and the clock gate's latch passes it on at the falling edge after that, so
  // cfg_clk_out is checked from that edge on. It stays known through every later core reset.
  int release_edges = 0;
  bit cfg_known = 0;

  always @(posedge core_clk)
    if (!core_rst_n)
      release_edges = 0;
    else if (armed && release_edges < 4)
      release_edges++;

  function automatic void report(string where, string names);
    if (names != "" && unknown_reports < 10) begin
      unknown_reports++;
      fail($sformatf("unknown control output at %s edge:%s", where, names), $realtime);
    end
  endfunction

  function automatic void check(string where);
    string names;
    names = "";
    if ($isunknown(rail_rx_ready)) names = {names, " rail_rx_ready"};
    if ($isunknown(rail_tx_valid)) names = {names, " rail_tx_valid"};
    if ($isunknown(rail_tx_start)) names = {names, " rail_tx_start"};
    if ($isunknown(rail_tx_end)) names = {names, " rail_tx_end"};
    if ($isunknown(rail_tx_bytes)) names = {names, " rail_tx_bytes"};
    if ($isunknown(dma_in_ready)) names = {names, " dma_in_ready"};
    if ($isunknown(dma_out_valid)) names = {names, " dma_out_valid"};
    if ($isunknown(dma_out_start)) names = {names, " dma_out_start"};
    if ($isunknown(dma_out_end)) names = {names, " dma_out_end"};
    if ($isunknown(axil_awready)) names = {names, " axil_awready"};
    if ($isunknown(axil_wready)) names = {names, " axil_wready"};
    if ($isunknown(axil_bvalid)) names = {names, " axil_bvalid"};
    if ($isunknown(axil_bresp)) names = {names, " axil_bresp"};
    if ($isunknown(axil_arready)) names = {names, " axil_arready"};
    if ($isunknown(axil_rvalid)) names = {names, " axil_rvalid"};
    if ($isunknown(axil_rresp)) names = {names, " axil_rresp"};
    if (cfg_known && $isunknown(cfg_clk_out)) names = {names, " cfg_clk_out"};
    report(where, names);
  endfunction

  // sampled on both edges of every clock
  // cfg_clk_out falls with core_clk in the same time step, so at the edge that starts its check it is
  // sampled once that step has settled (#0), not before
  always @(core_clk)
    if (armed) begin
      check("core_clk");
      if (!core_clk && !cfg_known && release_edges == 4) begin
        #0;
        cfg_known = 1;
        if ($isunknown(cfg_clk_out))
          report("core_clk", " cfg_clk_out");
      end
    end

  for (genvar r = 0; r < 8; r++) begin : g_rail
    always @(rail_rx_clk[r])
      if (armed)
        check($sformatf("rail_rx_clk[%0d]", r));
    always @(rail_tx_clk[r])
      if (armed)
        check($sformatf("rail_tx_clk[%0d]", r));
  end

endmodule
