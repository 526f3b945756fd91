# Beamformer tile sign-off

include = "signoff/dbf_tile.limits.toml"
design = "designs/dbf_tile.json"
patience = 3

[files]
synth = "build/dbf_tile/1_synth.v"
def = "build/dbf_tile/final.def"
gds = "build/dbf_tile/final.gds"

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
