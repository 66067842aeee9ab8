include = "signoff/ecte_rail.limits.toml"
design = "designs/ecte_rail.json"

# run-time copies of the SRAM views without internal power, and the layout, written by the flow
[vars]
views = "build/lib"
layout = "build/ecte_rail"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecte_rail.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecte_rail.shift.sdc"]

# Port budgets of the partition, from the top's budgets and the floorplan. Rail ports add the top's port
# buffer and the strip to the rail edge to the top's 580 ps. Spine ports leave 40% of the core period outside,
# for a top register, two repeater stages over about 120 um, the column's XOR stage and the cross-level skew.
[[timing.port]]
name = ["rail_*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.63]

[[timing.port]]
name = ["ctl_*", "arr_*", "cmd_*", "dec_*", "enc_*"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

# the scan ports are wired from the top like the spine ports, and carry no data in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# a beat carries 32 bytes or, on the trailer, 4, so these bits of the byte count never move
[[allow]]
what = "constant_output"
names = ["rail_tx_bytes[0]", "rail_tx_bytes[1]", "rail_tx_bytes[3]", "rail_tx_bytes[4]"]
reason = "a rail beat carries 32 bytes or 4 on the trailer, so bits 0, 1, 3 and 4 of the byte count are always zero"

# The spine XORs the products of all eight partitions, so a fault in one partition's product is seen only
# at the partition's own decode port.
[[extra_bench]]
top = "ecte_rail_tb"
files = ["tb/ecte_model_pkg.sv", "tb/ecte_bench_pkg.sv", "tb/ecte_rail_source.sv", "tb/ecte_stream_check.sv", "tb/ecte_rail_tb.sv"]
plusargs = ["+test=decode"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]
lib = "$views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]
lib = "$views/fakeregfile_64x64.lib"

# the top's descriptor RAM, simulated with the rest of the top around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rail_rx_rst_n", "rail_tx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a three-stage synchronizer in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_arrival_sync.write_pointer", "u_arrival_sync.read_pointer"]
reason = "gray pointers of the arrival record FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_arrival_sync.fill_toggle", "u_arrival_sync.free_toggle"]
reason = "slot handover toggles, one for each buffer slot"

[[crossing]]
scheme = "synchroniser"
from = ["u_arrival_sync.rx_enable_core"]
reason = "registered receive enable, a level that software changes between messages"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_buffer.write_count", "u_tx_buffer.read_count"]
reason = "two-bit gray counts of written and sent fragments"

[[crossing]]
scheme = "qualified"
from = ["u_arrival_sync.entry*"]
reason = "arrival record words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_buffer.g_header*"]
reason = "header words, written with row 0 and read only once the synchronized write count covers their fragment"

[[crossing]]
scheme = "static"
from = ["ctl_rail_index"]
reason = "tied to the rail number at the top"

[power]
workload = "test=workload"
