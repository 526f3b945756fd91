# Beamformer tile sign-off, release 1.6: the single-port derivative's tile at 150 MHz

include = "signoff/dbf_tile_sp.limits.toml"
design = "designs/dbf_tile_sp.json"
patience = 3

# Release 1.5's tile RTL in a new outline with its pins on four edges, so nothing of an earlier tile is held
[vars]
tile = "build/dbf_tile_sp"

# The final netlist is compared with the synthesis of the patched RTL at one lane
[files]
synth = "build/dbf_tile_sp_base/1_synth.v"
def = "$tile/final.def"
gds = "$tile/final.gds"

# Power in sustained operation: the workload run at one lane, a vector every 16 cycles with no reset, between the
# figures that mark its full-pipeline cycles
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
