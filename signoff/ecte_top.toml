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
  ["M9", 14.0, 54.0], ["M9", 14.0, 58.0], ["M9", 14.0, 62.0], ["M9", 14.0, 66.0],
  ["M9", 22.0, 54.0], ["M9", 22.0, 58.0], ["M9", 22.0, 62.0], ["M9", 22.0, 66.0],
  ["M9", 14.0, 134.0], ["M9", 14.0, 138.0], ["M9", 14.0, 142.0], ["M9", 14.0, 146.0],
  ["M9", 22.0, 134.0], ["M9", 22.0, 138.0], ["M9", 22.0, 142.0], ["M9", 22.0, 146.0],
  ["M9", 14.0, 214.0], ["M9", 14.0, 218.0], ["M9", 14.0, 222.0], ["M9", 14.0, 226.0],
  ["M9", 22.0, 214.0], ["M9", 22.0, 218.0], ["M9", 22.0, 222.0], ["M9", 22.0, 226.0],
  ["M9", 54.0, 14.0], ["M9", 54.0, 18.0], ["M9", 54.0, 22.0], ["M9", 54.0, 26.0],
  ["M9", 62.0, 14.0], ["M9", 62.0, 18.0], ["M9", 62.0, 22.0], ["M9", 62.0, 26.0],
  ["M9", 54.0, 94.0], ["M9", 54.0, 98.0], ["M9", 54.0, 102.0], ["M9", 54.0, 106.0],
  ["M9", 62.0, 94.0], ["M9", 62.0, 98.0], ["M9", 62.0, 102.0], ["M9", 62.0, 106.0],
  ["M9", 54.0, 174.0], ["M9", 54.0, 178.0], ["M9", 54.0, 182.0], ["M9", 54.0, 186.0],
  ["M9", 62.0, 174.0], ["M9", 62.0, 178.0], ["M9", 62.0, 182.0], ["M9", 62.0, 186.0],
  ["M9", 54.0, 254.0], ["M9", 54.0, 258.0], ["M9", 54.0, 262.0], ["M9", 54.0, 266.0],
  ["M9", 62.0, 254.0], ["M9", 62.0, 258.0], ["M9", 62.0, 262.0], ["M9", 62.0, 266.0],
  ["M9", 94.0, 54.0], ["M9", 94.0, 58.0], ["M9", 94.0, 62.0], ["M9", 94.0, 66.0],
  ["M9", 102.0, 54.0], ["M9", 102.0, 58.0], ["M9", 102.0, 62.0], ["M9", 102.0, 66.0],
  ["M9", 94.0, 134.0], ["M9", 94.0, 138.0], ["M9", 94.0, 142.0], ["M9", 94.0, 146.0],
  ["M9", 102.0, 134.0], ["M9", 102.0, 138.0], ["M9", 102.0, 142.0], ["M9", 102.0, 146.0],
  ["M9", 94.0, 214.0], ["M9", 94.0, 218.0], ["M9", 94.0, 222.0], ["M9", 94.0, 226.0],
  ["M9", 102.0, 214.0], ["M9", 102.0, 218.0], ["M9", 102.0, 222.0], ["M9", 102.0, 226.0],
  ["M9", 134.0, 14.0], ["M9", 134.0, 18.0], ["M9", 134.0, 22.0], ["M9", 134.0, 26.0],
  ["M9", 142.0, 14.0], ["M9", 142.0, 18.0], ["M9", 142.0, 22.0], ["M9", 142.0, 26.0],
  ["M9", 134.0, 94.0], ["M9", 134.0, 98.0], ["M9", 134.0, 102.0], ["M9", 134.0, 106.0],
  ["M9", 142.0, 94.0], ["M9", 142.0, 98.0], ["M9", 142.0, 102.0], ["M9", 142.0, 106.0],
  ["M9", 134.0, 174.0], ["M9", 134.0, 178.0], ["M9", 134.0, 182.0], ["M9", 134.0, 186.0],
  ["M9", 142.0, 174.0], ["M9", 142.0, 178.0], ["M9", 142.0, 182.0], ["M9", 142.0, 186.0],
  ["M9", 134.0, 254.0], ["M9", 134.0, 258.0], ["M9", 134.0, 262.0], ["M9", 134.0, 266.0],
  ["M9", 142.0, 254.0], ["M9", 142.0, 258.0], ["M9", 142.0, 262.0], ["M9", 142.0, 266.0],
  ["M9", 174.0, 54.0], ["M9", 174.0, 58.0], ["M9", 174.0, 62.0], ["M9", 174.0, 66.0],
  ["M9", 182.0, 54.0], ["M9", 182.0, 58.0], ["M9", 182.0, 62.0], ["M9", 182.0, 66.0],
  ["M9", 174.0, 134.0], ["M9", 174.0, 138.0], ["M9", 174.0, 142.0], ["M9", 174.0, 146.0],
  ["M9", 182.0, 134.0], ["M9", 182.0, 138.0], ["M9", 182.0, 142.0], ["M9", 182.0, 146.0],
  ["M9", 174.0, 214.0], ["M9", 174.0, 218.0], ["M9", 174.0, 222.0], ["M9", 174.0, 226.0],
  ["M9", 182.0, 214.0], ["M9", 182.0, 218.0], ["M9", 182.0, 222.0], ["M9", 182.0, 226.0],
  ["M9", 214.0, 14.0], ["M9", 214.0, 18.0], ["M9", 214.0, 22.0], ["M9", 214.0, 26.0],
  ["M9", 222.0, 14.0], ["M9", 222.0, 18.0], ["M9", 222.0, 22.0], ["M9", 222.0, 26.0],
  ["M9", 214.0, 94.0], ["M9", 214.0, 98.0], ["M9", 214.0, 102.0], ["M9", 214.0, 106.0],
  ["M9", 222.0, 94.0], ["M9", 222.0, 98.0], ["M9", 222.0, 102.0], ["M9", 222.0, 106.0],
  ["M9", 214.0, 174.0], ["M9", 214.0, 178.0], ["M9", 214.0, 182.0], ["M9", 214.0, 186.0],
  ["M9", 222.0, 174.0], ["M9", 222.0, 178.0], ["M9", 222.0, 182.0], ["M9", 222.0, 186.0],
  ["M9", 214.0, 254.0], ["M9", 214.0, 258.0], ["M9", 214.0, 262.0], ["M9", 214.0, 266.0],
  ["M9", 222.0, 254.0], ["M9", 222.0, 258.0], ["M9", 222.0, 262.0], ["M9", 222.0, 266.0],
  ["M9", 254.0, 54.0], ["M9", 254.0, 58.0], ["M9", 254.0, 62.0], ["M9", 254.0, 66.0],
  ["M9", 262.0, 54.0], ["M9", 262.0, 58.0], ["M9", 262.0, 62.0], ["M9", 262.0, 66.0],
  ["M9", 254.0, 134.0], ["M9", 254.0, 138.0], ["M9", 254.0, 142.0], ["M9", 254.0, 146.0],
  ["M9", 262.0, 134.0], ["M9", 262.0, 138.0], ["M9", 262.0, 142.0], ["M9", 262.0, 146.0],
  ["M9", 254.0, 214.0], ["M9", 254.0, 218.0], ["M9", 254.0, 222.0], ["M9", 254.0, 226.0],
  ["M9", 262.0, 214.0], ["M9", 262.0, 218.0], ["M9", 262.0, 222.0], ["M9", 262.0, 226.0],
  ["M9", 294.0, 14.0], ["M9", 294.0, 18.0], ["M9", 294.0, 22.0], ["M9", 294.0, 26.0],
  ["M9", 302.0, 14.0], ["M9", 302.0, 18.0], ["M9", 302.0, 22.0], ["M9", 302.0, 26.0],
  ["M9", 294.0, 94.0], ["M9", 294.0, 98.0], ["M9", 294.0, 102.0], ["M9", 294.0, 106.0],
  ["M9", 302.0, 94.0], ["M9", 302.0, 98.0], ["M9", 302.0, 102.0], ["M9", 302.0, 106.0],
  ["M9", 294.0, 174.0], ["M9", 294.0, 178.0], ["M9", 294.0, 182.0], ["M9", 294.0, 186.0],
  ["M9", 302.0, 174.0], ["M9", 302.0, 178.0], ["M9", 302.0, 182.0], ["M9", 302.0, 186.0],
  ["M9", 294.0, 254.0], ["M9", 294.0, 258.0], ["M9", 294.0, 262.0], ["M9", 294.0, 266.0],
  ["M9", 302.0, 254.0], ["M9", 302.0, 258.0], ["M9", 302.0, 262.0], ["M9", 302.0, 266.0],
  ["M9", 334.0, 54.0], ["M9", 334.0, 58.0], ["M9", 334.0, 62.0], ["M9", 334.0, 66.0],
  ["M9", 342.0, 54.0], ["M9", 342.0, 58.0], ["M9", 342.0, 62.0], ["M9", 342.0, 66.0],
  ["M9", 334.0, 134.0], ["M9", 334.0, 138.0], ["M9", 334.0, 142.0], ["M9", 334.0, 146.0],
  ["M9", 342.0, 134.0], ["M9", 342.0, 138.0], ["M9", 342.0, 142.0], ["M9", 342.0, 146.0],
  ["M9", 334.0, 214.0], ["M9", 334.0, 218.0], ["M9", 334.0, 222.0], ["M9", 334.0, 226.0],
  ["M9", 342.0, 214.0], ["M9", 342.0, 218.0], ["M9", 342.0, 222.0], ["M9", 342.0, 226.0],
  ["M9", 374.0, 14.0], ["M9", 374.0, 18.0], ["M9", 374.0, 22.0], ["M9", 374.0, 26.0],
  ["M9", 382.0, 14.0], ["M9", 382.0, 18.0], ["M9", 382.0, 22.0], ["M9", 382.0, 26.0],
  ["M9", 374.0, 94.0], ["M9", 374.0, 98.0], ["M9", 374.0, 102.0], ["M9", 374.0, 106.0],
  ["M9", 382.0, 94.0], ["M9", 382.0, 98.0], ["M9", 382.0, 102.0], ["M9", 382.0, 106.0],
  ["M9", 374.0, 174.0], ["M9", 374.0, 178.0], ["M9", 374.0, 182.0], ["M9", 374.0, 186.0],
  ["M9", 382.0, 174.0], ["M9", 382.0, 178.0], ["M9", 382.0, 182.0], ["M9", 382.0, 186.0],
  ["M9", 374.0, 254.0], ["M9", 374.0, 258.0], ["M9", 374.0, 262.0], ["M9", 374.0, 266.0],
  ["M9", 382.0, 254.0], ["M9", 382.0, 258.0], ["M9", 382.0, 262.0], ["M9", 382.0, 266.0],
  ["M9", 414.0, 54.0], ["M9", 414.0, 58.0], ["M9", 414.0, 62.0], ["M9", 414.0, 66.0],
  ["M9", 422.0, 54.0], ["M9", 422.0, 58.0], ["M9", 422.0, 62.0], ["M9", 422.0, 66.0],
  ["M9", 414.0, 134.0], ["M9", 414.0, 138.0], ["M9", 414.0, 142.0], ["M9", 414.0, 146.0],
  ["M9", 422.0, 134.0], ["M9", 422.0, 138.0], ["M9", 422.0, 142.0], ["M9", 422.0, 146.0],
  ["M9", 414.0, 214.0], ["M9", 414.0, 218.0], ["M9", 414.0, 222.0], ["M9", 414.0, 226.0],
  ["M9", 422.0, 214.0], ["M9", 422.0, 218.0], ["M9", 422.0, 222.0], ["M9", 422.0, 226.0],
  ["M9", 454.0, 14.0], ["M9", 454.0, 18.0], ["M9", 454.0, 22.0], ["M9", 454.0, 26.0],
  ["M9", 462.0, 14.0], ["M9", 462.0, 18.0], ["M9", 462.0, 22.0], ["M9", 462.0, 26.0],
  ["M9", 454.0, 94.0], ["M9", 454.0, 98.0], ["M9", 454.0, 102.0], ["M9", 454.0, 106.0],
  ["M9", 462.0, 94.0], ["M9", 462.0, 98.0], ["M9", 462.0, 102.0], ["M9", 462.0, 106.0],
  ["M9", 454.0, 174.0], ["M9", 454.0, 178.0], ["M9", 454.0, 182.0], ["M9", 454.0, 186.0],
  ["M9", 462.0, 174.0], ["M9", 462.0, 178.0], ["M9", 462.0, 182.0], ["M9", 462.0, 186.0],
  ["M9", 454.0, 254.0], ["M9", 454.0, 258.0], ["M9", 454.0, 262.0], ["M9", 454.0, 266.0],
  ["M9", 462.0, 254.0], ["M9", 462.0, 258.0], ["M9", 462.0, 262.0], ["M9", 462.0, 266.0],
  ["M9", 494.0, 54.0], ["M9", 494.0, 58.0], ["M9", 494.0, 62.0], ["M9", 494.0, 66.0],
  ["M9", 502.0, 54.0], ["M9", 502.0, 58.0], ["M9", 502.0, 62.0], ["M9", 502.0, 66.0],
  ["M9", 494.0, 134.0], ["M9", 494.0, 138.0], ["M9", 494.0, 142.0], ["M9", 494.0, 146.0],
  ["M9", 502.0, 134.0], ["M9", 502.0, 138.0], ["M9", 502.0, 142.0], ["M9", 502.0, 146.0],
  ["M9", 494.0, 214.0], ["M9", 494.0, 218.0], ["M9", 494.0, 222.0], ["M9", 494.0, 226.0],
  ["M9", 502.0, 214.0], ["M9", 502.0, 218.0], ["M9", 502.0, 222.0], ["M9", 502.0, 226.0],
  ["M9", 534.0, 14.0], ["M9", 534.0, 18.0], ["M9", 534.0, 22.0], ["M9", 534.0, 26.0],
  ["M9", 542.0, 14.0], ["M9", 542.0, 18.0], ["M9", 542.0, 22.0], ["M9", 542.0, 26.0],
  ["M9", 534.0, 94.0], ["M9", 534.0, 98.0], ["M9", 534.0, 102.0], ["M9", 534.0, 106.0],
  ["M9", 542.0, 94.0], ["M9", 542.0, 98.0], ["M9", 542.0, 102.0], ["M9", 542.0, 106.0],
  ["M9", 534.0, 174.0], ["M9", 534.0, 178.0], ["M9", 534.0, 182.0], ["M9", 534.0, 186.0],
  ["M9", 542.0, 174.0], ["M9", 542.0, 178.0], ["M9", 542.0, 182.0], ["M9", 542.0, 186.0],
  ["M9", 534.0, 254.0], ["M9", 534.0, 258.0], ["M9", 534.0, 262.0], ["M9", 534.0, 266.0],
  ["M9", 542.0, 254.0], ["M9", 542.0, 258.0], ["M9", 542.0, 262.0], ["M9", 542.0, 266.0],
  ["M9", 574.0, 54.0], ["M9", 574.0, 58.0], ["M9", 574.0, 62.0], ["M9", 574.0, 66.0],
  ["M9", 582.0, 54.0], ["M9", 582.0, 58.0], ["M9", 582.0, 62.0], ["M9", 582.0, 66.0],
  ["M9", 574.0, 134.0], ["M9", 574.0, 138.0], ["M9", 574.0, 142.0], ["M9", 574.0, 146.0],
  ["M9", 582.0, 134.0], ["M9", 582.0, 138.0], ["M9", 582.0, 142.0], ["M9", 582.0, 146.0],
  ["M9", 574.0, 214.0], ["M9", 574.0, 218.0], ["M9", 574.0, 222.0], ["M9", 574.0, 226.0],
  ["M9", 582.0, 214.0], ["M9", 582.0, 218.0], ["M9", 582.0, 222.0], ["M9", 582.0, 226.0],
  ["M9", 614.0, 14.0], ["M9", 614.0, 18.0], ["M9", 614.0, 22.0], ["M9", 614.0, 26.0],
  ["M9", 622.0, 14.0], ["M9", 622.0, 18.0], ["M9", 622.0, 22.0], ["M9", 622.0, 26.0],
  ["M9", 614.0, 94.0], ["M9", 614.0, 98.0], ["M9", 614.0, 102.0], ["M9", 614.0, 106.0],
  ["M9", 622.0, 94.0], ["M9", 622.0, 98.0], ["M9", 622.0, 102.0], ["M9", 622.0, 106.0],
  ["M9", 614.0, 174.0], ["M9", 614.0, 178.0], ["M9", 614.0, 182.0], ["M9", 614.0, 186.0],
  ["M9", 622.0, 174.0], ["M9", 622.0, 178.0], ["M9", 622.0, 182.0], ["M9", 622.0, 186.0],
  ["M9", 614.0, 254.0], ["M9", 614.0, 258.0], ["M9", 614.0, 262.0], ["M9", 614.0, 266.0],
  ["M9", 622.0, 254.0], ["M9", 622.0, 258.0], ["M9", 622.0, 262.0], ["M9", 622.0, 266.0],
]
sources.VSS = [
  ["M9", 18.0, 14.0], ["M9", 18.0, 18.0], ["M9", 18.0, 22.0], ["M9", 18.0, 26.0],
  ["M9", 26.0, 14.0], ["M9", 26.0, 18.0], ["M9", 26.0, 22.0], ["M9", 26.0, 26.0],
  ["M9", 18.0, 94.0], ["M9", 18.0, 98.0], ["M9", 18.0, 102.0], ["M9", 18.0, 106.0],
  ["M9", 26.0, 94.0], ["M9", 26.0, 98.0], ["M9", 26.0, 102.0], ["M9", 26.0, 106.0],
  ["M9", 18.0, 174.0], ["M9", 18.0, 178.0], ["M9", 18.0, 182.0], ["M9", 18.0, 186.0],
  ["M9", 26.0, 174.0], ["M9", 26.0, 178.0], ["M9", 26.0, 182.0], ["M9", 26.0, 186.0],
  ["M9", 18.0, 254.0], ["M9", 18.0, 258.0], ["M9", 18.0, 262.0], ["M9", 18.0, 266.0],
  ["M9", 26.0, 254.0], ["M9", 26.0, 258.0], ["M9", 26.0, 262.0], ["M9", 26.0, 266.0],
  ["M9", 58.0, 54.0], ["M9", 58.0, 58.0], ["M9", 58.0, 62.0], ["M9", 58.0, 66.0],
  ["M9", 66.0, 54.0], ["M9", 66.0, 58.0], ["M9", 66.0, 62.0], ["M9", 66.0, 66.0],
  ["M9", 58.0, 134.0], ["M9", 58.0, 138.0], ["M9", 58.0, 142.0], ["M9", 58.0, 146.0],
  ["M9", 66.0, 134.0], ["M9", 66.0, 138.0], ["M9", 66.0, 142.0], ["M9", 66.0, 146.0],
  ["M9", 58.0, 214.0], ["M9", 58.0, 218.0], ["M9", 58.0, 222.0], ["M9", 58.0, 226.0],
  ["M9", 66.0, 214.0], ["M9", 66.0, 218.0], ["M9", 66.0, 222.0], ["M9", 66.0, 226.0],
  ["M9", 98.0, 14.0], ["M9", 98.0, 18.0], ["M9", 98.0, 22.0], ["M9", 98.0, 26.0],
  ["M9", 106.0, 14.0], ["M9", 106.0, 18.0], ["M9", 106.0, 22.0], ["M9", 106.0, 26.0],
  ["M9", 98.0, 94.0], ["M9", 98.0, 98.0], ["M9", 98.0, 102.0], ["M9", 98.0, 106.0],
  ["M9", 106.0, 94.0], ["M9", 106.0, 98.0], ["M9", 106.0, 102.0], ["M9", 106.0, 106.0],
  ["M9", 98.0, 174.0], ["M9", 98.0, 178.0], ["M9", 98.0, 182.0], ["M9", 98.0, 186.0],
  ["M9", 106.0, 174.0], ["M9", 106.0, 178.0], ["M9", 106.0, 182.0], ["M9", 106.0, 186.0],
  ["M9", 98.0, 254.0], ["M9", 98.0, 258.0], ["M9", 98.0, 262.0], ["M9", 98.0, 266.0],
  ["M9", 106.0, 254.0], ["M9", 106.0, 258.0], ["M9", 106.0, 262.0], ["M9", 106.0, 266.0],
  ["M9", 138.0, 54.0], ["M9", 138.0, 58.0], ["M9", 138.0, 62.0], ["M9", 138.0, 66.0],
  ["M9", 146.0, 54.0], ["M9", 146.0, 58.0], ["M9", 146.0, 62.0], ["M9", 146.0, 66.0],
  ["M9", 138.0, 134.0], ["M9", 138.0, 138.0], ["M9", 138.0, 142.0], ["M9", 138.0, 146.0],
  ["M9", 146.0, 134.0], ["M9", 146.0, 138.0], ["M9", 146.0, 142.0], ["M9", 146.0, 146.0],
  ["M9", 138.0, 214.0], ["M9", 138.0, 218.0], ["M9", 138.0, 222.0], ["M9", 138.0, 226.0],
  ["M9", 146.0, 214.0], ["M9", 146.0, 218.0], ["M9", 146.0, 222.0], ["M9", 146.0, 226.0],
  ["M9", 178.0, 14.0], ["M9", 178.0, 18.0], ["M9", 178.0, 22.0], ["M9", 178.0, 26.0],
  ["M9", 186.0, 14.0], ["M9", 186.0, 18.0], ["M9", 186.0, 22.0], ["M9", 186.0, 26.0],
  ["M9", 178.0, 94.0], ["M9", 178.0, 98.0], ["M9", 178.0, 102.0], ["M9", 178.0, 106.0],
  ["M9", 186.0, 94.0], ["M9", 186.0, 98.0], ["M9", 186.0, 102.0], ["M9", 186.0, 106.0],
  ["M9", 178.0, 174.0], ["M9", 178.0, 178.0], ["M9", 178.0, 182.0], ["M9", 178.0, 186.0],
  ["M9", 186.0, 174.0], ["M9", 186.0, 178.0], ["M9", 186.0, 182.0], ["M9", 186.0, 186.0],
  ["M9", 178.0, 254.0], ["M9", 178.0, 258.0], ["M9", 178.0, 262.0], ["M9", 178.0, 266.0],
  ["M9", 186.0, 254.0], ["M9", 186.0, 258.0], ["M9", 186.0, 262.0], ["M9", 186.0, 266.0],
  ["M9", 218.0, 54.0], ["M9", 218.0, 58.0], ["M9", 218.0, 62.0], ["M9", 218.0, 66.0],
  ["M9", 226.0, 54.0], ["M9", 226.0, 58.0], ["M9", 226.0, 62.0], ["M9", 226.0, 66.0],
  ["M9", 218.0, 134.0], ["M9", 218.0, 138.0], ["M9", 218.0, 142.0], ["M9", 218.0, 146.0],
  ["M9", 226.0, 134.0], ["M9", 226.0, 138.0], ["M9", 226.0, 142.0], ["M9", 226.0, 146.0],
  ["M9", 218.0, 214.0], ["M9", 218.0, 218.0], ["M9", 218.0, 222.0], ["M9", 218.0, 226.0],
  ["M9", 226.0, 214.0], ["M9", 226.0, 218.0], ["M9", 226.0, 222.0], ["M9", 226.0, 226.0],
  ["M9", 258.0, 14.0], ["M9", 258.0, 18.0], ["M9", 258.0, 22.0], ["M9", 258.0, 26.0],
  ["M9", 266.0, 14.0], ["M9", 266.0, 18.0], ["M9", 266.0, 22.0], ["M9", 266.0, 26.0],
  ["M9", 258.0, 94.0], ["M9", 258.0, 98.0], ["M9", 258.0, 102.0], ["M9", 258.0, 106.0],
  ["M9", 266.0, 94.0], ["M9", 266.0, 98.0], ["M9", 266.0, 102.0], ["M9", 266.0, 106.0],
  ["M9", 258.0, 174.0], ["M9", 258.0, 178.0], ["M9", 258.0, 182.0], ["M9", 258.0, 186.0],
  ["M9", 266.0, 174.0], ["M9", 266.0, 178.0], ["M9", 266.0, 182.0], ["M9", 266.0, 186.0],
  ["M9", 258.0, 254.0], ["M9", 258.0, 258.0], ["M9", 258.0, 262.0], ["M9", 258.0, 266.0],
  ["M9", 266.0, 254.0], ["M9", 266.0, 258.0], ["M9", 266.0, 262.0], ["M9", 266.0, 266.0],
  ["M9", 298.0, 54.0], ["M9", 298.0, 58.0], ["M9", 298.0, 62.0], ["M9", 298.0, 66.0],
  ["M9", 306.0, 54.0], ["M9", 306.0, 58.0], ["M9", 306.0, 62.0], ["M9", 306.0, 66.0],
  ["M9", 298.0, 134.0], ["M9", 298.0, 138.0], ["M9", 298.0, 142.0], ["M9", 298.0, 146.0],
  ["M9", 306.0, 134.0], ["M9", 306.0, 138.0], ["M9", 306.0, 142.0], ["M9", 306.0, 146.0],
  ["M9", 298.0, 214.0], ["M9", 298.0, 218.0], ["M9", 298.0, 222.0], ["M9", 298.0, 226.0],
  ["M9", 306.0, 214.0], ["M9", 306.0, 218.0], ["M9", 306.0, 222.0], ["M9", 306.0, 226.0],
  ["M9", 338.0, 14.0], ["M9", 338.0, 18.0], ["M9", 338.0, 22.0], ["M9", 338.0, 26.0],
  ["M9", 346.0, 14.0], ["M9", 346.0, 18.0], ["M9", 346.0, 22.0], ["M9", 346.0, 26.0],
  ["M9", 338.0, 94.0], ["M9", 338.0, 98.0], ["M9", 338.0, 102.0], ["M9", 338.0, 106.0],
  ["M9", 346.0, 94.0], ["M9", 346.0, 98.0], ["M9", 346.0, 102.0], ["M9", 346.0, 106.0],
  ["M9", 338.0, 174.0], ["M9", 338.0, 178.0], ["M9", 338.0, 182.0], ["M9", 338.0, 186.0],
  ["M9", 346.0, 174.0], ["M9", 346.0, 178.0], ["M9", 346.0, 182.0], ["M9", 346.0, 186.0],
  ["M9", 338.0, 254.0], ["M9", 338.0, 258.0], ["M9", 338.0, 262.0], ["M9", 338.0, 266.0],
  ["M9", 346.0, 254.0], ["M9", 346.0, 258.0], ["M9", 346.0, 262.0], ["M9", 346.0, 266.0],
  ["M9", 378.0, 54.0], ["M9", 378.0, 58.0], ["M9", 378.0, 62.0], ["M9", 378.0, 66.0],
  ["M9", 386.0, 54.0], ["M9", 386.0, 58.0], ["M9", 386.0, 62.0], ["M9", 386.0, 66.0],
  ["M9", 378.0, 134.0], ["M9", 378.0, 138.0], ["M9", 378.0, 142.0], ["M9", 378.0, 146.0],
  ["M9", 386.0, 134.0], ["M9", 386.0, 138.0], ["M9", 386.0, 142.0], ["M9", 386.0, 146.0],
  ["M9", 378.0, 214.0], ["M9", 378.0, 218.0], ["M9", 378.0, 222.0], ["M9", 378.0, 226.0],
  ["M9", 386.0, 214.0], ["M9", 386.0, 218.0], ["M9", 386.0, 222.0], ["M9", 386.0, 226.0],
  ["M9", 418.0, 14.0], ["M9", 418.0, 18.0], ["M9", 418.0, 22.0], ["M9", 418.0, 26.0],
  ["M9", 426.0, 14.0], ["M9", 426.0, 18.0], ["M9", 426.0, 22.0], ["M9", 426.0, 26.0],
  ["M9", 418.0, 94.0], ["M9", 418.0, 98.0], ["M9", 418.0, 102.0], ["M9", 418.0, 106.0],
  ["M9", 426.0, 94.0], ["M9", 426.0, 98.0], ["M9", 426.0, 102.0], ["M9", 426.0, 106.0],
  ["M9", 418.0, 174.0], ["M9", 418.0, 178.0], ["M9", 418.0, 182.0], ["M9", 418.0, 186.0],
  ["M9", 426.0, 174.0], ["M9", 426.0, 178.0], ["M9", 426.0, 182.0], ["M9", 426.0, 186.0],
  ["M9", 418.0, 254.0], ["M9", 418.0, 258.0], ["M9", 418.0, 262.0], ["M9", 418.0, 266.0],
  ["M9", 426.0, 254.0], ["M9", 426.0, 258.0], ["M9", 426.0, 262.0], ["M9", 426.0, 266.0],
  ["M9", 458.0, 54.0], ["M9", 458.0, 58.0], ["M9", 458.0, 62.0], ["M9", 458.0, 66.0],
  ["M9", 466.0, 54.0], ["M9", 466.0, 58.0], ["M9", 466.0, 62.0], ["M9", 466.0, 66.0],
  ["M9", 458.0, 134.0], ["M9", 458.0, 138.0], ["M9", 458.0, 142.0], ["M9", 458.0, 146.0],
  ["M9", 466.0, 134.0], ["M9", 466.0, 138.0], ["M9", 466.0, 142.0], ["M9", 466.0, 146.0],
  ["M9", 458.0, 214.0], ["M9", 458.0, 218.0], ["M9", 458.0, 222.0], ["M9", 458.0, 226.0],
  ["M9", 466.0, 214.0], ["M9", 466.0, 218.0], ["M9", 466.0, 222.0], ["M9", 466.0, 226.0],
  ["M9", 498.0, 14.0], ["M9", 498.0, 18.0], ["M9", 498.0, 22.0], ["M9", 498.0, 26.0],
  ["M9", 506.0, 14.0], ["M9", 506.0, 18.0], ["M9", 506.0, 22.0], ["M9", 506.0, 26.0],
  ["M9", 498.0, 94.0], ["M9", 498.0, 98.0], ["M9", 498.0, 102.0], ["M9", 498.0, 106.0],
  ["M9", 506.0, 94.0], ["M9", 506.0, 98.0], ["M9", 506.0, 102.0], ["M9", 506.0, 106.0],
  ["M9", 498.0, 174.0], ["M9", 498.0, 178.0], ["M9", 498.0, 182.0], ["M9", 498.0, 186.0],
  ["M9", 506.0, 174.0], ["M9", 506.0, 178.0], ["M9", 506.0, 182.0], ["M9", 506.0, 186.0],
  ["M9", 498.0, 254.0], ["M9", 498.0, 258.0], ["M9", 498.0, 262.0], ["M9", 498.0, 266.0],
  ["M9", 506.0, 254.0], ["M9", 506.0, 258.0], ["M9", 506.0, 262.0], ["M9", 506.0, 266.0],
  ["M9", 538.0, 54.0], ["M9", 538.0, 58.0], ["M9", 538.0, 62.0], ["M9", 538.0, 66.0],
  ["M9", 546.0, 54.0], ["M9", 546.0, 58.0], ["M9", 546.0, 62.0], ["M9", 546.0, 66.0],
  ["M9", 538.0, 134.0], ["M9", 538.0, 138.0], ["M9", 538.0, 142.0], ["M9", 538.0, 146.0],
  ["M9", 546.0, 134.0], ["M9", 546.0, 138.0], ["M9", 546.0, 142.0], ["M9", 546.0, 146.0],
  ["M9", 538.0, 214.0], ["M9", 538.0, 218.0], ["M9", 538.0, 222.0], ["M9", 538.0, 226.0],
  ["M9", 546.0, 214.0], ["M9", 546.0, 218.0], ["M9", 546.0, 222.0], ["M9", 546.0, 226.0],
  ["M9", 578.0, 14.0], ["M9", 578.0, 18.0], ["M9", 578.0, 22.0], ["M9", 578.0, 26.0],
  ["M9", 586.0, 14.0], ["M9", 586.0, 18.0], ["M9", 586.0, 22.0], ["M9", 586.0, 26.0],
  ["M9", 578.0, 94.0], ["M9", 578.0, 98.0], ["M9", 578.0, 102.0], ["M9", 578.0, 106.0],
  ["M9", 586.0, 94.0], ["M9", 586.0, 98.0], ["M9", 586.0, 102.0], ["M9", 586.0, 106.0],
  ["M9", 578.0, 174.0], ["M9", 578.0, 178.0], ["M9", 578.0, 182.0], ["M9", 578.0, 186.0],
  ["M9", 586.0, 174.0], ["M9", 586.0, 178.0], ["M9", 586.0, 182.0], ["M9", 586.0, 186.0],
  ["M9", 578.0, 254.0], ["M9", 578.0, 258.0], ["M9", 578.0, 262.0], ["M9", 578.0, 266.0],
  ["M9", 586.0, 254.0], ["M9", 586.0, 258.0], ["M9", 586.0, 262.0], ["M9", 586.0, 266.0],
  ["M9", 618.0, 54.0], ["M9", 618.0, 58.0], ["M9", 618.0, 62.0], ["M9", 618.0, 66.0],
  ["M9", 626.0, 54.0], ["M9", 626.0, 58.0], ["M9", 626.0, 62.0], ["M9", 626.0, 66.0],
  ["M9", 618.0, 134.0], ["M9", 618.0, 138.0], ["M9", 618.0, 142.0], ["M9", 618.0, 146.0],
  ["M9", 626.0, 134.0], ["M9", 626.0, 138.0], ["M9", 626.0, 142.0], ["M9", 626.0, 146.0],
  ["M9", 618.0, 214.0], ["M9", 618.0, 218.0], ["M9", 618.0, 222.0], ["M9", 618.0, 226.0],
  ["M9", 626.0, 214.0], ["M9", 626.0, 218.0], ["M9", 626.0, 222.0], ["M9", 626.0, 226.0],
]
