include = "signoff/ecte_top.limits.toml"
design = "designs/ecte_top.json"

# run-time copies of the SRAM views without internal power, the partition's views and the layout, written by the flow
[vars]
views = "build/lib"
rail = "build/ecte_rail"
layout = "build/ecte_top"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecte_top.shift.sdc"]

# The scan ports carry no data in functional mode. They keep 10% of the core period outside, so that with
# the wiring across the head and spine to a partition they meet the partition's 40% budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.071]
output_ns = [0.0, 0.071]

# a beat carries 32 bytes or, on the trailer, 4, so these bits of each rail's byte count never move
[[allow]]
what = "constant_output"
names = ["rail_tx_bytes[0]", "rail_tx_bytes[1]", "rail_tx_bytes[3]", "rail_tx_bytes[4]", "rail_tx_bytes[6]", "rail_tx_bytes[7]", "rail_tx_bytes[9]", "rail_tx_bytes[10]", "rail_tx_bytes[12]", "rail_tx_bytes[13]", "rail_tx_bytes[15]", "rail_tx_bytes[16]", "rail_tx_bytes[18]", "rail_tx_bytes[19]", "rail_tx_bytes[21]", "rail_tx_bytes[22]", "rail_tx_bytes[24]", "rail_tx_bytes[25]", "rail_tx_bytes[27]", "rail_tx_bytes[28]", "rail_tx_bytes[30]", "rail_tx_bytes[31]", "rail_tx_bytes[33]", "rail_tx_bytes[34]", "rail_tx_bytes[36]", "rail_tx_bytes[37]", "rail_tx_bytes[39]", "rail_tx_bytes[40]", "rail_tx_bytes[42]", "rail_tx_bytes[43]", "rail_tx_bytes[45]", "rail_tx_bytes[46]"]
reason = "a rail beat carries 32 bytes or 4 on the trailer, so bits 0, 1, 3 and 4 of every byte count are always zero"

# AXI4-Lite: every response is OKAY, and the protection bits and the byte-address bits [1:0] are ignored
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_bresp[1]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "the control port answers every access with OKAY, as its interface specifies"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot[0]", "axil_awprot[1]", "axil_awprot[2]", "axil_arprot[0]", "axil_arprot[1]", "axil_arprot[2]"]
reason = "registers are 32-bit words, so byte-address bits [1:0] are ignored, and the control port ignores the protection bits"

[[macro]]
name = "ecte_rail"
lef = "$rail/abstract/final/ecte_rail.lef"
gds = "$rail/final.gds"
lib = { slow = "$rail/abstract/final/ecte_rail_slow.lib", typical = "$rail/abstract/final/ecte_rail_typ.lib", fast = "$rail/abstract/final/ecte_rail_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]
lib = "$views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]
lib = "$views/fakeram7_256x32.lib"

# inside the partition only
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after placement"

# the partitions synchronize their resets on their own
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rail_rx_rst_n", "rail_tx_rst_n"]
to = ["u_rail*"]
modes = ["func"]
reason = "the resets pass to the partitions, whose own reset synchronizers take them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through a three-stage synchronizer in each clock"

[power]
workload = "test=workload"
# bumps of the integration notes, written by flow/scripts/bump_sources.py
sources.VDD = [
  ["M9", 20.0, 20.0], ["M9", 20.0, 60.0], ["M9", 20.0, 100.0], ["M9", 20.0, 140.0],
  ["M9", 20.0, 180.0], ["M9", 20.0, 220.0], ["M9", 20.0, 260.0], ["M9", 25.0, 20.0],
  ["M9", 25.0, 60.0], ["M9", 25.0, 100.0], ["M9", 25.0, 140.0], ["M9", 25.0, 180.0],
  ["M9", 25.0, 220.0], ["M9", 25.0, 260.0], ["M9", 100.0, 20.0], ["M9", 100.0, 60.0],
  ["M9", 100.0, 100.0], ["M9", 100.0, 140.0], ["M9", 100.0, 180.0], ["M9", 100.0, 220.0],
  ["M9", 100.0, 260.0], ["M9", 105.0, 20.0], ["M9", 105.0, 60.0], ["M9", 105.0, 100.0],
  ["M9", 105.0, 140.0], ["M9", 105.0, 180.0], ["M9", 105.0, 220.0], ["M9", 105.0, 260.0],
  ["M9", 180.0, 20.0], ["M9", 180.0, 60.0], ["M9", 180.0, 100.0], ["M9", 180.0, 140.0],
  ["M9", 180.0, 180.0], ["M9", 180.0, 220.0], ["M9", 180.0, 260.0], ["M9", 185.0, 20.0],
  ["M9", 185.0, 60.0], ["M9", 185.0, 100.0], ["M9", 185.0, 140.0], ["M9", 185.0, 180.0],
  ["M9", 185.0, 220.0], ["M9", 185.0, 260.0], ["M9", 260.0, 20.0], ["M9", 260.0, 60.0],
  ["M9", 260.0, 100.0], ["M9", 260.0, 140.0], ["M9", 260.0, 180.0], ["M9", 260.0, 220.0],
  ["M9", 260.0, 260.0], ["M9", 265.0, 20.0], ["M9", 265.0, 60.0], ["M9", 265.0, 100.0],
  ["M9", 265.0, 140.0], ["M9", 265.0, 180.0], ["M9", 265.0, 220.0], ["M9", 265.0, 260.0],
  ["M9", 340.0, 20.0], ["M9", 340.0, 60.0], ["M9", 340.0, 100.0], ["M9", 340.0, 140.0],
  ["M9", 340.0, 180.0], ["M9", 340.0, 220.0], ["M9", 340.0, 260.0], ["M9", 345.0, 20.0],
  ["M9", 345.0, 60.0], ["M9", 345.0, 100.0], ["M9", 345.0, 140.0], ["M9", 345.0, 180.0],
  ["M9", 345.0, 220.0], ["M9", 345.0, 260.0], ["M9", 420.0, 20.0], ["M9", 420.0, 60.0],
  ["M9", 420.0, 100.0], ["M9", 420.0, 140.0], ["M9", 420.0, 180.0], ["M9", 420.0, 220.0],
  ["M9", 420.0, 260.0], ["M9", 425.0, 20.0], ["M9", 425.0, 60.0], ["M9", 425.0, 100.0],
  ["M9", 425.0, 140.0], ["M9", 425.0, 180.0], ["M9", 425.0, 220.0], ["M9", 425.0, 260.0],
  ["M9", 500.0, 20.0], ["M9", 500.0, 60.0], ["M9", 500.0, 100.0], ["M9", 500.0, 140.0],
  ["M9", 500.0, 180.0], ["M9", 500.0, 220.0], ["M9", 500.0, 260.0], ["M9", 505.0, 20.0],
  ["M9", 505.0, 60.0], ["M9", 505.0, 100.0], ["M9", 505.0, 140.0], ["M9", 505.0, 180.0],
  ["M9", 505.0, 220.0], ["M9", 505.0, 260.0], ["M9", 580.0, 20.0], ["M9", 580.0, 60.0],
  ["M9", 580.0, 100.0], ["M9", 580.0, 140.0], ["M9", 580.0, 180.0], ["M9", 580.0, 220.0],
  ["M9", 580.0, 260.0], ["M9", 585.0, 20.0], ["M9", 585.0, 60.0], ["M9", 585.0, 100.0],
  ["M9", 585.0, 140.0], ["M9", 585.0, 180.0], ["M9", 585.0, 220.0], ["M9", 585.0, 260.0],
]
sources.VSS = [
  ["M9", 60.0, 20.0], ["M9", 60.0, 60.0], ["M9", 60.0, 100.0], ["M9", 60.0, 140.0],
  ["M9", 60.0, 180.0], ["M9", 60.0, 220.0], ["M9", 60.0, 260.0], ["M9", 65.0, 20.0],
  ["M9", 65.0, 60.0], ["M9", 65.0, 100.0], ["M9", 65.0, 140.0], ["M9", 65.0, 180.0],
  ["M9", 65.0, 220.0], ["M9", 65.0, 260.0], ["M9", 140.0, 20.0], ["M9", 140.0, 60.0],
  ["M9", 140.0, 100.0], ["M9", 140.0, 140.0], ["M9", 140.0, 180.0], ["M9", 140.0, 220.0],
  ["M9", 140.0, 260.0], ["M9", 145.0, 20.0], ["M9", 145.0, 60.0], ["M9", 145.0, 100.0],
  ["M9", 145.0, 140.0], ["M9", 145.0, 180.0], ["M9", 145.0, 220.0], ["M9", 145.0, 260.0],
  ["M9", 220.0, 20.0], ["M9", 220.0, 60.0], ["M9", 220.0, 100.0], ["M9", 220.0, 140.0],
  ["M9", 220.0, 180.0], ["M9", 220.0, 220.0], ["M9", 220.0, 260.0], ["M9", 225.0, 20.0],
  ["M9", 225.0, 60.0], ["M9", 225.0, 100.0], ["M9", 225.0, 140.0], ["M9", 225.0, 180.0],
  ["M9", 225.0, 220.0], ["M9", 225.0, 260.0], ["M9", 300.0, 20.0], ["M9", 300.0, 60.0],
  ["M9", 300.0, 100.0], ["M9", 300.0, 140.0], ["M9", 300.0, 180.0], ["M9", 300.0, 220.0],
  ["M9", 300.0, 260.0], ["M9", 305.0, 20.0], ["M9", 305.0, 60.0], ["M9", 305.0, 100.0],
  ["M9", 305.0, 140.0], ["M9", 305.0, 180.0], ["M9", 305.0, 220.0], ["M9", 305.0, 260.0],
  ["M9", 380.0, 20.0], ["M9", 380.0, 60.0], ["M9", 380.0, 100.0], ["M9", 380.0, 140.0],
  ["M9", 380.0, 180.0], ["M9", 380.0, 220.0], ["M9", 380.0, 260.0], ["M9", 385.0, 20.0],
  ["M9", 385.0, 60.0], ["M9", 385.0, 100.0], ["M9", 385.0, 140.0], ["M9", 385.0, 180.0],
  ["M9", 385.0, 220.0], ["M9", 385.0, 260.0], ["M9", 460.0, 20.0], ["M9", 460.0, 60.0],
  ["M9", 460.0, 100.0], ["M9", 460.0, 140.0], ["M9", 460.0, 180.0], ["M9", 460.0, 220.0],
  ["M9", 460.0, 260.0], ["M9", 465.0, 20.0], ["M9", 465.0, 60.0], ["M9", 465.0, 100.0],
  ["M9", 465.0, 140.0], ["M9", 465.0, 180.0], ["M9", 465.0, 220.0], ["M9", 465.0, 260.0],
  ["M9", 540.0, 20.0], ["M9", 540.0, 60.0], ["M9", 540.0, 100.0], ["M9", 540.0, 140.0],
  ["M9", 540.0, 180.0], ["M9", 540.0, 220.0], ["M9", 540.0, 260.0], ["M9", 545.0, 20.0],
  ["M9", 545.0, 60.0], ["M9", 545.0, 100.0], ["M9", 545.0, 140.0], ["M9", 545.0, 180.0],
  ["M9", 545.0, 220.0], ["M9", 545.0, 260.0], ["M9", 620.0, 20.0], ["M9", 620.0, 60.0],
  ["M9", 620.0, 100.0], ["M9", 620.0, 140.0], ["M9", 620.0, 180.0], ["M9", 620.0, 220.0],
  ["M9", 620.0, 260.0], ["M9", 625.0, 20.0], ["M9", 625.0, 60.0], ["M9", 625.0, 100.0],
  ["M9", 625.0, 140.0], ["M9", 625.0, 180.0], ["M9", 625.0, 220.0], ["M9", 625.0, 260.0],
]
