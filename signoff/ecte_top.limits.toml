kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeram7_256x32 = 1.4

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func"]
period_ns = 1.4184
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rail_rx_clk*", "rail_tx_clk*"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "cfg_clk", "cfg_clk_out"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]
optional = true

[[timing.clock]]
name = ["rail_rx_clk*", "rail_tx_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["rail_*"]
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "rebuild_rate_fraction"
value = "bench_rebuild_bytes_per_cycle / min(2 * bench_decode_columns, 128 / 3)"
min = 0.95
