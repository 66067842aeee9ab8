{
  "top": "ecte_top",
  "files": [
    "rtl/common/ecte_pkg.sv",
    "rtl/common/ecte_sync.sv",
    "rtl/common/ecte_reset_sync.sv",
    "rtl/common/ecte_clock_gate.sv",
    "rtl/common/ecte_ram_128x64.sv",
    "rtl/common/ecte_ram_64x64.sv",
    "rtl/common/ecte_ram_256x32.sv",
    "rtl/rail/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "rail_rx_clk[0]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_rx_clk[1]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_rx_clk[2]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_rx_clk[3]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_rx_clk[4]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_rx_clk[5]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_rx_clk[6]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_rx_clk[7]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_tx_clk[0]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_tx_clk[1]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_tx_clk[2]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_tx_clk[3]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_tx_clk[4]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_tx_clk[5]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_tx_clk[6]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rail_tx_clk[7]",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rail_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rail_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ecte_tb",
    "files": [
      "tb/ecte_model_pkg.sv",
      "tb/ecte_bench_pkg.sv",
      "tb/ecte_axil_master.sv",
      "tb/ecte_control_check.sv",
      "tb/ecte_dma_sink.sv",
      "tb/ecte_dma_source.sv",
      "tb/ecte_rail_sink.sv",
      "tb/ecte_rail_source.sv",
      "tb/ecte_stream_check.sv",
      "tb/ecte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=errors",
      "+test=backpressure",
      "+test=rx_reset",
      "+test=tx_reset",
      "+test=core_reset",
      "+test=control",
      "+test=transmit",
      "+test=review",
      "+test=protocol",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecte_model.py",
  "macros": [
    "ecte_rail",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ecte_top/config.mk",
    "sdc": [
      "constraints/ecte_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "rebuild_rate_fraction",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
