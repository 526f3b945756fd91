# Beamformer slice sign-off

include = "signoff/dbf_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dbf_slice/1_synth.v"
def = "build/dbf_slice/final.def"
gds = "build/dbf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dbf_tile"
lef = "build/dbf_tile/dbf_tile.lef"
gds = "build/dbf_tile/final.gds"
lib = { slow = "build/dbf_tile/dbf_tile_slow.lib", typical = "build/dbf_tile/dbf_tile_typ.lib", fast = "build/dbf_tile/dbf_tile_fast.lib" }

# Scan chains are stitched in layout; the RTL declares the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
