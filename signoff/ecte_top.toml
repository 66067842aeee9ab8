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
