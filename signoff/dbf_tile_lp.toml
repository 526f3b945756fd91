# Beamformer tile sign-off, release 1.3: the low-power build at 150 MHz

include = "signoff/dbf_tile_lp.limits.toml"
design = "designs/dbf_tile_lp.json"
patience = 3

# Release 1.3's tile; the baseline, release 1.0's tile measured in sustained operation, is timed and measured with
# -D tile=build/dbf_tile and an output folder of its own
[vars]
tile = "build/dbf_tile_lp"

# The tile's RTL is release 1.0's, so its synthesized netlist is release 1.0's
[files]
synth = "build/dbf_tile/1_synth.v"
def = "$tile/final.def"
gds = "$tile/final.gds"

# Release 1.0's routed tile is the start. The low-power tile keeps its ports, pins, their order and the outline,
# so that it fits the same column of the slice. Placement and the clock tree are not kept.
[frozen]
start = "build/dbf_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power tile stands in the same column of the slice, so its boundary must not change; the power recovery resizes cells, changes the clock tree and adds spare cells inside it"

# Power in sustained operation: the workload run added for release 1.3, a vector every 8 cycles with no reset,
# between the figures that mark its full-pipeline cycles
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/dbf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_tile_shift.sdc"]

# Scan chains are stitched in layout; the RTL declares the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Budgets inside the slice, derived in the tile constraints
[[timing.port]]
name = ["weight_data*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["sample_load", "sample_data*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["psum_in_*"]
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["psum_out_*"]
modes = ["func"]
output_ns = [0.0, 5.566]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The tile's port list follows the slice's test ports, but nothing in the tile changes in test mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or SRAM enable for test mode to bypass or hold; the port keeps the tile's test interface the same as the slice's"
