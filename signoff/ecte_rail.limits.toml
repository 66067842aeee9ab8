kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rail_rx_clk*", "rail_tx_clk*"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rail_rx_clk*", "rail_tx_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

