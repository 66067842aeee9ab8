include = "signoff/ecte_top.limits.toml"
design = "designs/ecte_top.json"

# The timing sessions that audit the constraints run over an hour a mode at this size, and with no
# setting here (patience 3) they were stopped at 60 minutes.
patience = 8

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
  ["M9", 54.0, 20.0], ["M9", 54.0, 60.0], ["M9", 54.0, 100.0], ["M9", 54.0, 140.0],
  ["M9", 54.0, 180.0], ["M9", 54.0, 220.0], ["M9", 54.0, 260.0], ["M9", 59.0, 20.0],
  ["M9", 59.0, 60.0], ["M9", 59.0, 100.0], ["M9", 59.0, 140.0], ["M9", 59.0, 180.0],
  ["M9", 59.0, 220.0], ["M9", 59.0, 260.0], ["M9", 64.0, 20.0], ["M9", 64.0, 60.0],
  ["M9", 64.0, 100.0], ["M9", 64.0, 140.0], ["M9", 64.0, 180.0], ["M9", 64.0, 220.0],
  ["M9", 64.0, 260.0], ["M9", 134.0, 20.0], ["M9", 134.0, 60.0], ["M9", 134.0, 100.0],
  ["M9", 134.0, 140.0], ["M9", 134.0, 180.0], ["M9", 134.0, 220.0], ["M9", 134.0, 260.0],
  ["M9", 139.0, 20.0], ["M9", 139.0, 60.0], ["M9", 139.0, 100.0], ["M9", 139.0, 140.0],
  ["M9", 139.0, 180.0], ["M9", 139.0, 220.0], ["M9", 139.0, 260.0], ["M9", 144.0, 20.0],
  ["M9", 144.0, 60.0], ["M9", 144.0, 100.0], ["M9", 144.0, 140.0], ["M9", 144.0, 180.0],
  ["M9", 144.0, 220.0], ["M9", 144.0, 260.0], ["M9", 214.0, 20.0], ["M9", 214.0, 60.0],
  ["M9", 214.0, 100.0], ["M9", 214.0, 140.0], ["M9", 214.0, 180.0], ["M9", 214.0, 220.0],
  ["M9", 214.0, 260.0], ["M9", 219.0, 20.0], ["M9", 219.0, 60.0], ["M9", 219.0, 100.0],
  ["M9", 219.0, 140.0], ["M9", 219.0, 180.0], ["M9", 219.0, 220.0], ["M9", 219.0, 260.0],
  ["M9", 224.0, 20.0], ["M9", 224.0, 60.0], ["M9", 224.0, 100.0], ["M9", 224.0, 140.0],
  ["M9", 224.0, 180.0], ["M9", 224.0, 220.0], ["M9", 224.0, 260.0], ["M9", 294.0, 20.0],
  ["M9", 294.0, 60.0], ["M9", 294.0, 100.0], ["M9", 294.0, 140.0], ["M9", 294.0, 180.0],
  ["M9", 294.0, 220.0], ["M9", 294.0, 260.0], ["M9", 299.0, 20.0], ["M9", 299.0, 60.0],
  ["M9", 299.0, 100.0], ["M9", 299.0, 140.0], ["M9", 299.0, 180.0], ["M9", 299.0, 220.0],
  ["M9", 299.0, 260.0], ["M9", 304.0, 20.0], ["M9", 304.0, 60.0], ["M9", 304.0, 100.0],
  ["M9", 304.0, 140.0], ["M9", 304.0, 180.0], ["M9", 304.0, 220.0], ["M9", 304.0, 260.0],
  ["M9", 374.0, 20.0], ["M9", 374.0, 60.0], ["M9", 374.0, 100.0], ["M9", 374.0, 140.0],
  ["M9", 374.0, 180.0], ["M9", 374.0, 220.0], ["M9", 374.0, 260.0], ["M9", 379.0, 20.0],
  ["M9", 379.0, 60.0], ["M9", 379.0, 100.0], ["M9", 379.0, 140.0], ["M9", 379.0, 180.0],
  ["M9", 379.0, 220.0], ["M9", 379.0, 260.0], ["M9", 384.0, 20.0], ["M9", 384.0, 60.0],
  ["M9", 384.0, 100.0], ["M9", 384.0, 140.0], ["M9", 384.0, 180.0], ["M9", 384.0, 220.0],
  ["M9", 384.0, 260.0], ["M9", 454.0, 20.0], ["M9", 454.0, 60.0], ["M9", 454.0, 100.0],
  ["M9", 454.0, 140.0], ["M9", 454.0, 180.0], ["M9", 454.0, 220.0], ["M9", 454.0, 260.0],
  ["M9", 459.0, 20.0], ["M9", 459.0, 60.0], ["M9", 459.0, 100.0], ["M9", 459.0, 140.0],
  ["M9", 459.0, 180.0], ["M9", 459.0, 220.0], ["M9", 459.0, 260.0], ["M9", 464.0, 20.0],
  ["M9", 464.0, 60.0], ["M9", 464.0, 100.0], ["M9", 464.0, 140.0], ["M9", 464.0, 180.0],
  ["M9", 464.0, 220.0], ["M9", 464.0, 260.0], ["M9", 534.0, 20.0], ["M9", 534.0, 60.0],
  ["M9", 534.0, 100.0], ["M9", 534.0, 140.0], ["M9", 534.0, 180.0], ["M9", 534.0, 220.0],
  ["M9", 534.0, 260.0], ["M9", 539.0, 20.0], ["M9", 539.0, 60.0], ["M9", 539.0, 100.0],
  ["M9", 539.0, 140.0], ["M9", 539.0, 180.0], ["M9", 539.0, 220.0], ["M9", 539.0, 260.0],
  ["M9", 544.0, 20.0], ["M9", 544.0, 60.0], ["M9", 544.0, 100.0], ["M9", 544.0, 140.0],
  ["M9", 544.0, 180.0], ["M9", 544.0, 220.0], ["M9", 544.0, 260.0], ["M9", 614.0, 20.0],
  ["M9", 614.0, 60.0], ["M9", 614.0, 100.0], ["M9", 614.0, 140.0], ["M9", 614.0, 180.0],
  ["M9", 614.0, 220.0], ["M9", 614.0, 260.0], ["M9", 619.0, 20.0], ["M9", 619.0, 60.0],
  ["M9", 619.0, 100.0], ["M9", 619.0, 140.0], ["M9", 619.0, 180.0], ["M9", 619.0, 220.0],
  ["M9", 619.0, 260.0], ["M9", 624.0, 20.0], ["M9", 624.0, 60.0], ["M9", 624.0, 100.0],
  ["M9", 624.0, 140.0], ["M9", 624.0, 180.0], ["M9", 624.0, 220.0], ["M9", 624.0, 260.0],
]
sources.VSS = [
  ["M9", 14.0, 20.0], ["M9", 14.0, 60.0], ["M9", 14.0, 100.0], ["M9", 14.0, 140.0],
  ["M9", 14.0, 180.0], ["M9", 14.0, 220.0], ["M9", 14.0, 260.0], ["M9", 19.0, 20.0],
  ["M9", 19.0, 60.0], ["M9", 19.0, 100.0], ["M9", 19.0, 140.0], ["M9", 19.0, 180.0],
  ["M9", 19.0, 220.0], ["M9", 19.0, 260.0], ["M9", 24.0, 20.0], ["M9", 24.0, 60.0],
  ["M9", 24.0, 100.0], ["M9", 24.0, 140.0], ["M9", 24.0, 180.0], ["M9", 24.0, 220.0],
  ["M9", 24.0, 260.0], ["M9", 94.0, 20.0], ["M9", 94.0, 60.0], ["M9", 94.0, 100.0],
  ["M9", 94.0, 140.0], ["M9", 94.0, 180.0], ["M9", 94.0, 220.0], ["M9", 94.0, 260.0],
  ["M9", 99.0, 20.0], ["M9", 99.0, 60.0], ["M9", 99.0, 100.0], ["M9", 99.0, 140.0],
  ["M9", 99.0, 180.0], ["M9", 99.0, 220.0], ["M9", 99.0, 260.0], ["M9", 104.0, 20.0],
  ["M9", 104.0, 60.0], ["M9", 104.0, 100.0], ["M9", 104.0, 140.0], ["M9", 104.0, 180.0],
  ["M9", 104.0, 220.0], ["M9", 104.0, 260.0], ["M9", 174.0, 20.0], ["M9", 174.0, 60.0],
  ["M9", 174.0, 100.0], ["M9", 174.0, 140.0], ["M9", 174.0, 180.0], ["M9", 174.0, 220.0],
  ["M9", 174.0, 260.0], ["M9", 179.0, 20.0], ["M9", 179.0, 60.0], ["M9", 179.0, 100.0],
  ["M9", 179.0, 140.0], ["M9", 179.0, 180.0], ["M9", 179.0, 220.0], ["M9", 179.0, 260.0],
  ["M9", 184.0, 20.0], ["M9", 184.0, 60.0], ["M9", 184.0, 100.0], ["M9", 184.0, 140.0],
  ["M9", 184.0, 180.0], ["M9", 184.0, 220.0], ["M9", 184.0, 260.0], ["M9", 254.0, 20.0],
  ["M9", 254.0, 60.0], ["M9", 254.0, 100.0], ["M9", 254.0, 140.0], ["M9", 254.0, 180.0],
  ["M9", 254.0, 220.0], ["M9", 254.0, 260.0], ["M9", 259.0, 20.0], ["M9", 259.0, 60.0],
  ["M9", 259.0, 100.0], ["M9", 259.0, 140.0], ["M9", 259.0, 180.0], ["M9", 259.0, 220.0],
  ["M9", 259.0, 260.0], ["M9", 264.0, 20.0], ["M9", 264.0, 60.0], ["M9", 264.0, 100.0],
  ["M9", 264.0, 140.0], ["M9", 264.0, 180.0], ["M9", 264.0, 220.0], ["M9", 264.0, 260.0],
  ["M9", 334.0, 20.0], ["M9", 334.0, 60.0], ["M9", 334.0, 100.0], ["M9", 334.0, 140.0],
  ["M9", 334.0, 180.0], ["M9", 334.0, 220.0], ["M9", 334.0, 260.0], ["M9", 339.0, 20.0],
  ["M9", 339.0, 60.0], ["M9", 339.0, 100.0], ["M9", 339.0, 140.0], ["M9", 339.0, 180.0],
  ["M9", 339.0, 220.0], ["M9", 339.0, 260.0], ["M9", 344.0, 20.0], ["M9", 344.0, 60.0],
  ["M9", 344.0, 100.0], ["M9", 344.0, 140.0], ["M9", 344.0, 180.0], ["M9", 344.0, 220.0],
  ["M9", 344.0, 260.0], ["M9", 414.0, 20.0], ["M9", 414.0, 60.0], ["M9", 414.0, 100.0],
  ["M9", 414.0, 140.0], ["M9", 414.0, 180.0], ["M9", 414.0, 220.0], ["M9", 414.0, 260.0],
  ["M9", 419.0, 20.0], ["M9", 419.0, 60.0], ["M9", 419.0, 100.0], ["M9", 419.0, 140.0],
  ["M9", 419.0, 180.0], ["M9", 419.0, 220.0], ["M9", 419.0, 260.0], ["M9", 424.0, 20.0],
  ["M9", 424.0, 60.0], ["M9", 424.0, 100.0], ["M9", 424.0, 140.0], ["M9", 424.0, 180.0],
  ["M9", 424.0, 220.0], ["M9", 424.0, 260.0], ["M9", 494.0, 20.0], ["M9", 494.0, 60.0],
  ["M9", 494.0, 100.0], ["M9", 494.0, 140.0], ["M9", 494.0, 180.0], ["M9", 494.0, 220.0],
  ["M9", 494.0, 260.0], ["M9", 499.0, 20.0], ["M9", 499.0, 60.0], ["M9", 499.0, 100.0],
  ["M9", 499.0, 140.0], ["M9", 499.0, 180.0], ["M9", 499.0, 220.0], ["M9", 499.0, 260.0],
  ["M9", 504.0, 20.0], ["M9", 504.0, 60.0], ["M9", 504.0, 100.0], ["M9", 504.0, 140.0],
  ["M9", 504.0, 180.0], ["M9", 504.0, 220.0], ["M9", 504.0, 260.0], ["M9", 574.0, 20.0],
  ["M9", 574.0, 60.0], ["M9", 574.0, 100.0], ["M9", 574.0, 140.0], ["M9", 574.0, 180.0],
  ["M9", 574.0, 220.0], ["M9", 574.0, 260.0], ["M9", 579.0, 20.0], ["M9", 579.0, 60.0],
  ["M9", 579.0, 100.0], ["M9", 579.0, 140.0], ["M9", 579.0, 180.0], ["M9", 579.0, 220.0],
  ["M9", 579.0, 260.0], ["M9", 584.0, 20.0], ["M9", 584.0, 60.0], ["M9", 584.0, 100.0],
  ["M9", 584.0, 140.0], ["M9", 584.0, 180.0], ["M9", 584.0, 220.0], ["M9", 584.0, 260.0],
]
