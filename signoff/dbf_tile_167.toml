# Beamformer tile sign-off, 166.7 MHz grade

include = "signoff/dbf_tile_167.limits.toml"
design = "designs/dbf_tile_167.json"
patience = 3

# The grade's tile, a timing ECO on release 1.0's routed tile. Release 1.0's tile can be timed at 6.0 ns with
# -D tile=build/dbf_tile.
[vars]
tile = "build/dbf_tile_167"

# The tile's RTL is release 1.0's, so the grade starts from its synthesized netlist
[files]
synth = "build/dbf_tile/1_synth.v"
def = "$tile/final.def"
gds = "$tile/final.gds"

# The grade fits the released tile's slot: its ports, pins, their order and the outline are kept
[frozen]
start = "build/dbf_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade's tile stands in the same column of the slice, so its boundary must not change; the timing ECO resizes, adds and moves cells inside it"

[[mode]]
name = "func"
sdc = ["constraints/dbf_tile_167_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_tile_167_shift.sdc"]

# Scan chains are stitched in layout; the RTL declares the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Budgets inside the slice at 6.0 ns, derived in the tile constraints. The cascade input budget charges the
# setup uncertainty once across the boundary.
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
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["psum_out_*"]
modes = ["func"]
output_ns = [0.0, 4.9]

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
