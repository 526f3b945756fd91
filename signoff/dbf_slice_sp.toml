# Beamformer slice sign-off, release 1.6: single-port SRAMs in the one-lane derivative at 150 MHz

include = "signoff/dbf_slice_sp.limits.toml"
design = "designs/dbf_slice_sp.json"
patience = 4

# The single-port slice with its tile
[vars]
slice = "build/dbf_slice_sp"
tile_views = "build/dbf_tile_sp"
tile_report = "build/signoff/dbf_tile_sp/report.json"

# The final netlist is compared with the synthesis of the patched RTL at one lane
[files]
synth = "build/dbf_slice_sp_base/1_synth.v"
def = "$slice/final.def"
gds = "$slice/final.gds"

# Release 1.5's routed slice is the start, as its outline and pins (make sp-frozen-start), read without its nets and
# its components, because its two-port SRAMs and its tile's pins are not among the derivative's views. The
# derivative is a new layout in a slot of its own, so only its ports and their order on each edge are held: they
# are the fabric's.
[frozen]
start = "build/singleport/frozen_start.def"
keep = ["ports", "pin_order"]
reason = "the derivative is a new layout in a slot of its own, but its ports and their order on each edge must stay the fabric's"

[[mode]]
name = "func"
sdc = ["constraints/dbf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dbf_tile"
lef = "$tile_views/dbf_tile.lef"
gds = "$tile_views/final.gds"
lib = { slow = "$tile_views/dbf_tile_slow.lib", typical = "$tile_views/dbf_tile_typ.lib", fast = "$tile_views/dbf_tile_fast.lib" }
report = "$tile_report"

# Recovery branches of the two handshake state machines: the state registers only ever take codes of their
# enumerations, so no input reaches the default branches; they return an upset state register to IDLE
[[coverage.exclude]]
module = "dbf_ctrl_core"
text = ["default: begin"]
reason = "no input leads the core-side handshake to a code outside its enumeration; the branch only recovers an upset state"

[[coverage.exclude]]
module = "dbf_ctrl_port"
text = ["default: begin"]
reason = "no input leads the control-side handshake to a code outside its enumeration; the branch only recovers an upset state"

# Scan chains are stitched in layout; the RTL declares the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Resets: each raw reset port reaches only two-stage synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, synchronized for assertion and release in each domain that they reset"

# Four-phase handshake of the control port, and the core's reset state seen by the control side
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_port.req_level", "u_ctrl_core.ack_level", "u_ctrl_core.u_running_sync.second_stage"]
reason = "level signals of the four-phase handshake and the core's reset state, each through a two-stage synchronizer"

# Request fields, held from the request until the handshake returns to zero
[[crossing]]
scheme = "qualified"
from = ["u_ctrl_port.req_we", "u_ctrl_port.req_addr", "u_ctrl_port.req_wdata"]
gated_by = ["u_ctrl_core.u_req_sync.second_stage"]
reason = "held data, loaded in the core only when the synchronized request level has risen"

# Response, held from before the acknowledge level rises until the request falls
[[crossing]]
scheme = "qualified"
from = ["u_ctrl_core.response_err", "u_ctrl_core.response_rdata"]
gated_by = ["u_ctrl_port.u_ack_sync.second_stage"]
reason = "held data, loaded on the control side only when the synchronized acknowledge level has risen"

# Lane 1 of the partial-sum buses: the slice's ports stay the chip's, but one lane uses lane 0 alone
[[allow]]
what = "constant_output"
names = ["pso_valid[1]", "pso_data[48]", "pso_data[49]", "pso_data[50]", "pso_data[51]", "pso_data[52]", "pso_data[53]", "pso_data[54]", "pso_data[55]", "pso_data[56]", "pso_data[57]", "pso_data[58]", "pso_data[59]", "pso_data[60]", "pso_data[61]", "pso_data[62]", "pso_data[63]", "pso_data[64]", "pso_data[65]", "pso_data[66]", "pso_data[67]", "pso_data[68]", "pso_data[69]", "pso_data[70]", "pso_data[71]", "pso_data[72]", "pso_data[73]", "pso_data[74]", "pso_data[75]", "pso_data[76]", "pso_data[77]", "pso_data[78]", "pso_data[79]", "pso_data[80]", "pso_data[81]", "pso_data[82]", "pso_data[83]", "pso_data[84]", "pso_data[85]", "pso_data[86]", "pso_data[87]", "pso_data[88]", "pso_data[89]", "pso_data[90]", "pso_data[91]", "pso_data[92]", "pso_data[93]", "pso_data[94]", "pso_data[95]"]
reason = "with one lane, lane 1 of pso is driven to zero with its valid low, so that a downstream slice sees no beam on it"

[[allow]]
what = "unread_input"
names = ["psi_data[48]", "psi_data[49]", "psi_data[50]", "psi_data[51]", "psi_data[52]", "psi_data[53]", "psi_data[54]", "psi_data[55]", "psi_data[56]", "psi_data[57]", "psi_data[58]", "psi_data[59]", "psi_data[60]", "psi_data[61]", "psi_data[62]", "psi_data[63]", "psi_data[64]", "psi_data[65]", "psi_data[66]", "psi_data[67]", "psi_data[68]", "psi_data[69]", "psi_data[70]", "psi_data[71]", "psi_data[72]", "psi_data[73]", "psi_data[74]", "psi_data[75]", "psi_data[76]", "psi_data[77]", "psi_data[78]", "psi_data[79]", "psi_data[80]", "psi_data[81]", "psi_data[82]", "psi_data[83]", "psi_data[84]", "psi_data[85]", "psi_data[86]", "psi_data[87]", "psi_data[88]", "psi_data[89]", "psi_data[90]", "psi_data[91]", "psi_data[92]", "psi_data[93]", "psi_data[94]", "psi_data[95]"]
reason = "with one lane, lane 1 of psi carries nothing that the tiles add; its valid is still checked against the schedule"

# Power in sustained operation: the window of the workload run, a vector every 16 cycles. Feed points are where
# the chip's TopMetal2 grid is assumed to land on the TopMetal1 straps (make sp-power-sources writes them).
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
    ["TopMetal1", 24.800, 13.600],
    ["TopMetal1", 24.800, 89.200],
    ["TopMetal1", 24.800, 164.800],
    ["TopMetal1", 24.800, 240.400],
    ["TopMetal1", 24.800, 316.000],
    ["TopMetal1", 24.800, 391.600],
    ["TopMetal1", 24.800, 467.200],
    ["TopMetal1", 24.800, 542.800],
    ["TopMetal1", 24.800, 618.400],
    ["TopMetal1", 24.800, 694.000],
    ["TopMetal1", 24.800, 769.600],
    ["TopMetal1", 24.800, 845.200],
    ["TopMetal1", 24.800, 920.800],
    ["TopMetal1", 24.800, 996.400],
    ["TopMetal1", 24.800, 1072.000],
    ["TopMetal1", 94.800, 13.600],
    ["TopMetal1", 94.800, 89.200],
    ["TopMetal1", 94.800, 164.800],
    ["TopMetal1", 94.800, 240.400],
    ["TopMetal1", 94.800, 316.000],
    ["TopMetal1", 94.800, 391.600],
    ["TopMetal1", 94.800, 467.200],
    ["TopMetal1", 94.800, 542.800],
    ["TopMetal1", 94.800, 618.400],
    ["TopMetal1", 94.800, 694.000],
    ["TopMetal1", 94.800, 769.600],
    ["TopMetal1", 94.800, 845.200],
    ["TopMetal1", 94.800, 920.800],
    ["TopMetal1", 94.800, 996.400],
    ["TopMetal1", 94.800, 1072.000],
    ["TopMetal1", 164.800, 13.600],
    ["TopMetal1", 164.800, 89.200],
    ["TopMetal1", 164.800, 164.800],
    ["TopMetal1", 164.800, 240.400],
    ["TopMetal1", 164.800, 316.000],
    ["TopMetal1", 164.800, 391.600],
    ["TopMetal1", 164.800, 467.200],
    ["TopMetal1", 164.800, 542.800],
    ["TopMetal1", 164.800, 618.400],
    ["TopMetal1", 164.800, 694.000],
    ["TopMetal1", 164.800, 769.600],
    ["TopMetal1", 164.800, 845.200],
    ["TopMetal1", 164.800, 920.800],
    ["TopMetal1", 164.800, 996.400],
    ["TopMetal1", 164.800, 1072.000],
    ["TopMetal1", 234.800, 13.600],
    ["TopMetal1", 234.800, 89.200],
    ["TopMetal1", 234.800, 164.800],
    ["TopMetal1", 234.800, 240.400],
    ["TopMetal1", 234.800, 316.000],
    ["TopMetal1", 234.800, 391.600],
    ["TopMetal1", 234.800, 467.200],
    ["TopMetal1", 234.800, 542.800],
    ["TopMetal1", 234.800, 618.400],
    ["TopMetal1", 234.800, 694.000],
    ["TopMetal1", 234.800, 769.600],
    ["TopMetal1", 234.800, 845.200],
    ["TopMetal1", 234.800, 920.800],
    ["TopMetal1", 234.800, 996.400],
    ["TopMetal1", 234.800, 1072.000],
    ["TopMetal1", 304.800, 13.600],
    ["TopMetal1", 304.800, 89.200],
    ["TopMetal1", 304.800, 164.800],
    ["TopMetal1", 304.800, 240.400],
    ["TopMetal1", 304.800, 316.000],
    ["TopMetal1", 304.800, 391.600],
    ["TopMetal1", 304.800, 467.200],
    ["TopMetal1", 304.800, 542.800],
    ["TopMetal1", 304.800, 618.400],
    ["TopMetal1", 304.800, 694.000],
    ["TopMetal1", 304.800, 769.600],
    ["TopMetal1", 304.800, 845.200],
    ["TopMetal1", 304.800, 920.800],
    ["TopMetal1", 304.800, 996.400],
    ["TopMetal1", 304.800, 1072.000],
    ["TopMetal1", 374.800, 13.600],
    ["TopMetal1", 374.800, 89.200],
    ["TopMetal1", 374.800, 164.800],
    ["TopMetal1", 374.800, 240.400],
    ["TopMetal1", 374.800, 316.000],
    ["TopMetal1", 374.800, 391.600],
    ["TopMetal1", 374.800, 467.200],
    ["TopMetal1", 374.800, 542.800],
    ["TopMetal1", 374.800, 618.400],
    ["TopMetal1", 374.800, 694.000],
    ["TopMetal1", 374.800, 769.600],
    ["TopMetal1", 374.800, 845.200],
    ["TopMetal1", 374.800, 920.800],
    ["TopMetal1", 374.800, 996.400],
    ["TopMetal1", 374.800, 1072.000],
    ["TopMetal1", 444.800, 13.600],
    ["TopMetal1", 444.800, 89.200],
    ["TopMetal1", 444.800, 164.800],
    ["TopMetal1", 444.800, 240.400],
    ["TopMetal1", 444.800, 316.000],
    ["TopMetal1", 444.800, 391.600],
    ["TopMetal1", 444.800, 467.200],
    ["TopMetal1", 444.800, 542.800],
    ["TopMetal1", 444.800, 618.400],
    ["TopMetal1", 444.800, 694.000],
    ["TopMetal1", 444.800, 769.600],
    ["TopMetal1", 444.800, 845.200],
    ["TopMetal1", 444.800, 920.800],
    ["TopMetal1", 444.800, 996.400],
    ["TopMetal1", 444.800, 1072.000],
    ["TopMetal1", 480.520, 89.200],
    ["TopMetal1", 480.520, 164.800],
    ["TopMetal1", 480.520, 240.400],
    ["TopMetal1", 480.520, 316.000],
    ["TopMetal1", 480.520, 391.600],
    ["TopMetal1", 514.800, 13.600],
    ["TopMetal1", 514.800, 89.200],
    ["TopMetal1", 514.800, 164.800],
    ["TopMetal1", 514.800, 240.400],
    ["TopMetal1", 514.800, 316.000],
    ["TopMetal1", 514.800, 391.600],
    ["TopMetal1", 514.800, 467.200],
    ["TopMetal1", 514.800, 542.800],
    ["TopMetal1", 514.800, 618.400],
    ["TopMetal1", 514.800, 694.000],
    ["TopMetal1", 514.800, 769.600],
    ["TopMetal1", 514.800, 845.200],
    ["TopMetal1", 514.800, 920.800],
    ["TopMetal1", 514.800, 996.400],
    ["TopMetal1", 514.800, 1072.000],
    ["TopMetal1", 584.800, 13.600],
    ["TopMetal1", 584.800, 89.200],
    ["TopMetal1", 584.800, 164.800],
    ["TopMetal1", 584.800, 240.400],
    ["TopMetal1", 584.800, 316.000],
    ["TopMetal1", 584.800, 391.600],
    ["TopMetal1", 584.800, 467.200],
    ["TopMetal1", 584.800, 542.800],
    ["TopMetal1", 584.800, 618.400],
    ["TopMetal1", 584.800, 694.000],
    ["TopMetal1", 584.800, 769.600],
    ["TopMetal1", 584.800, 845.200],
    ["TopMetal1", 584.800, 920.800],
    ["TopMetal1", 584.800, 996.400],
    ["TopMetal1", 584.800, 1072.000],
    ["TopMetal1", 654.800, 13.600],
    ["TopMetal1", 654.800, 89.200],
    ["TopMetal1", 654.800, 164.800],
    ["TopMetal1", 654.800, 240.400],
    ["TopMetal1", 654.800, 316.000],
    ["TopMetal1", 654.800, 391.600],
    ["TopMetal1", 654.800, 467.200],
    ["TopMetal1", 654.800, 542.800],
    ["TopMetal1", 654.800, 618.400],
    ["TopMetal1", 654.800, 694.000],
    ["TopMetal1", 654.800, 769.600],
    ["TopMetal1", 654.800, 845.200],
    ["TopMetal1", 654.800, 920.800],
    ["TopMetal1", 654.800, 996.400],
    ["TopMetal1", 654.800, 1072.000],
    ["TopMetal1", 724.800, 13.600],
    ["TopMetal1", 724.800, 89.200],
    ["TopMetal1", 724.800, 164.800],
    ["TopMetal1", 724.800, 240.400],
    ["TopMetal1", 724.800, 316.000],
    ["TopMetal1", 724.800, 391.600],
    ["TopMetal1", 724.800, 467.200],
    ["TopMetal1", 724.800, 542.800],
    ["TopMetal1", 724.800, 618.400],
    ["TopMetal1", 724.800, 694.000],
    ["TopMetal1", 724.800, 769.600],
    ["TopMetal1", 724.800, 845.200],
    ["TopMetal1", 724.800, 920.800],
    ["TopMetal1", 724.800, 996.400],
    ["TopMetal1", 724.800, 1072.000],
    ["TopMetal1", 794.800, 13.600],
    ["TopMetal1", 794.800, 89.200],
    ["TopMetal1", 794.800, 164.800],
    ["TopMetal1", 794.800, 240.400],
    ["TopMetal1", 794.800, 316.000],
    ["TopMetal1", 794.800, 391.600],
    ["TopMetal1", 794.800, 467.200],
    ["TopMetal1", 794.800, 542.800],
    ["TopMetal1", 794.800, 618.400],
    ["TopMetal1", 794.800, 694.000],
    ["TopMetal1", 794.800, 769.600],
    ["TopMetal1", 794.800, 845.200],
    ["TopMetal1", 794.800, 920.800],
    ["TopMetal1", 794.800, 996.400],
    ["TopMetal1", 794.800, 1072.000],
    ["TopMetal1", 864.800, 13.600],
    ["TopMetal1", 864.800, 89.200],
    ["TopMetal1", 864.800, 164.800],
    ["TopMetal1", 864.800, 240.400],
    ["TopMetal1", 864.800, 316.000],
    ["TopMetal1", 864.800, 391.600],
    ["TopMetal1", 864.800, 467.200],
    ["TopMetal1", 864.800, 542.800],
    ["TopMetal1", 864.800, 618.400],
    ["TopMetal1", 864.800, 694.000],
    ["TopMetal1", 864.800, 769.600],
    ["TopMetal1", 864.800, 845.200],
    ["TopMetal1", 864.800, 920.800],
    ["TopMetal1", 864.800, 996.400],
    ["TopMetal1", 864.800, 1072.000],
    ["TopMetal1", 890.520, 89.200],
    ["TopMetal1", 890.520, 164.800],
    ["TopMetal1", 890.520, 240.400],
    ["TopMetal1", 890.520, 316.000],
    ["TopMetal1", 890.520, 391.600],
    ["TopMetal1", 934.800, 13.600],
    ["TopMetal1", 934.800, 89.200],
    ["TopMetal1", 934.800, 164.800],
    ["TopMetal1", 934.800, 240.400],
    ["TopMetal1", 934.800, 316.000],
    ["TopMetal1", 934.800, 391.600],
    ["TopMetal1", 934.800, 467.200],
    ["TopMetal1", 934.800, 542.800],
    ["TopMetal1", 934.800, 618.400],
    ["TopMetal1", 934.800, 694.000],
    ["TopMetal1", 934.800, 769.600],
    ["TopMetal1", 934.800, 845.200],
    ["TopMetal1", 934.800, 920.800],
    ["TopMetal1", 934.800, 996.400],
    ["TopMetal1", 934.800, 1072.000],
    ["TopMetal1", 1004.800, 13.600],
    ["TopMetal1", 1004.800, 89.200],
    ["TopMetal1", 1004.800, 164.800],
    ["TopMetal1", 1004.800, 240.400],
    ["TopMetal1", 1004.800, 316.000],
    ["TopMetal1", 1004.800, 391.600],
    ["TopMetal1", 1004.800, 467.200],
    ["TopMetal1", 1004.800, 542.800],
    ["TopMetal1", 1004.800, 618.400],
    ["TopMetal1", 1004.800, 694.000],
    ["TopMetal1", 1004.800, 769.600],
    ["TopMetal1", 1004.800, 845.200],
    ["TopMetal1", 1004.800, 920.800],
    ["TopMetal1", 1004.800, 996.400],
    ["TopMetal1", 1004.800, 1072.000],
    ["TopMetal1", 1074.800, 13.600],
    ["TopMetal1", 1074.800, 89.200],
    ["TopMetal1", 1074.800, 164.800],
    ["TopMetal1", 1074.800, 240.400],
    ["TopMetal1", 1074.800, 316.000],
    ["TopMetal1", 1074.800, 391.600],
    ["TopMetal1", 1074.800, 467.200],
    ["TopMetal1", 1074.800, 542.800],
    ["TopMetal1", 1074.800, 618.400],
    ["TopMetal1", 1074.800, 694.000],
    ["TopMetal1", 1074.800, 769.600],
    ["TopMetal1", 1074.800, 845.200],
    ["TopMetal1", 1074.800, 920.800],
    ["TopMetal1", 1074.800, 996.400],
    ["TopMetal1", 1074.800, 1072.000],
    ["TopMetal1", 1144.800, 13.600],
    ["TopMetal1", 1144.800, 89.200],
    ["TopMetal1", 1144.800, 164.800],
    ["TopMetal1", 1144.800, 240.400],
    ["TopMetal1", 1144.800, 316.000],
    ["TopMetal1", 1144.800, 391.600],
    ["TopMetal1", 1144.800, 467.200],
    ["TopMetal1", 1144.800, 542.800],
    ["TopMetal1", 1144.800, 618.400],
    ["TopMetal1", 1144.800, 694.000],
    ["TopMetal1", 1144.800, 769.600],
    ["TopMetal1", 1144.800, 845.200],
    ["TopMetal1", 1144.800, 920.800],
    ["TopMetal1", 1144.800, 996.400],
    ["TopMetal1", 1144.800, 1072.000],
    ["TopMetal1", 1214.800, 13.600],
    ["TopMetal1", 1214.800, 89.200],
    ["TopMetal1", 1214.800, 164.800],
    ["TopMetal1", 1214.800, 240.400],
    ["TopMetal1", 1214.800, 316.000],
    ["TopMetal1", 1214.800, 391.600],
    ["TopMetal1", 1214.800, 467.200],
    ["TopMetal1", 1214.800, 542.800],
    ["TopMetal1", 1214.800, 618.400],
    ["TopMetal1", 1214.800, 694.000],
    ["TopMetal1", 1214.800, 769.600],
    ["TopMetal1", 1214.800, 845.200],
    ["TopMetal1", 1214.800, 920.800],
    ["TopMetal1", 1214.800, 996.400],
    ["TopMetal1", 1214.800, 1072.000],
    ["TopMetal1", 1284.800, 13.600],
    ["TopMetal1", 1284.800, 89.200],
    ["TopMetal1", 1284.800, 164.800],
    ["TopMetal1", 1284.800, 240.400],
    ["TopMetal1", 1284.800, 316.000],
    ["TopMetal1", 1284.800, 391.600],
    ["TopMetal1", 1284.800, 467.200],
    ["TopMetal1", 1284.800, 542.800],
    ["TopMetal1", 1284.800, 618.400],
    ["TopMetal1", 1284.800, 694.000],
    ["TopMetal1", 1284.800, 769.600],
    ["TopMetal1", 1284.800, 845.200],
    ["TopMetal1", 1284.800, 920.800],
    ["TopMetal1", 1284.800, 996.400],
    ["TopMetal1", 1284.800, 1072.000],
    ["TopMetal1", 1300.520, 89.200],
    ["TopMetal1", 1300.520, 164.800],
    ["TopMetal1", 1300.520, 240.400],
    ["TopMetal1", 1300.520, 316.000],
    ["TopMetal1", 1300.520, 391.600],
    ["TopMetal1", 1354.800, 13.600],
    ["TopMetal1", 1354.800, 89.200],
    ["TopMetal1", 1354.800, 164.800],
    ["TopMetal1", 1354.800, 240.400],
    ["TopMetal1", 1354.800, 316.000],
    ["TopMetal1", 1354.800, 391.600],
    ["TopMetal1", 1354.800, 467.200],
    ["TopMetal1", 1354.800, 542.800],
    ["TopMetal1", 1354.800, 618.400],
    ["TopMetal1", 1354.800, 694.000],
    ["TopMetal1", 1354.800, 769.600],
    ["TopMetal1", 1354.800, 845.200],
    ["TopMetal1", 1354.800, 920.800],
    ["TopMetal1", 1354.800, 996.400],
    ["TopMetal1", 1354.800, 1072.000],
    ["TopMetal1", 1424.800, 13.600],
    ["TopMetal1", 1424.800, 89.200],
    ["TopMetal1", 1424.800, 164.800],
    ["TopMetal1", 1424.800, 240.400],
    ["TopMetal1", 1424.800, 316.000],
    ["TopMetal1", 1424.800, 391.600],
    ["TopMetal1", 1424.800, 467.200],
    ["TopMetal1", 1424.800, 542.800],
    ["TopMetal1", 1424.800, 618.400],
    ["TopMetal1", 1424.800, 694.000],
    ["TopMetal1", 1424.800, 769.600],
    ["TopMetal1", 1424.800, 845.200],
    ["TopMetal1", 1424.800, 920.800],
    ["TopMetal1", 1424.800, 996.400],
    ["TopMetal1", 1424.800, 1072.000],
    ["TopMetal1", 1494.800, 13.600],
    ["TopMetal1", 1494.800, 89.200],
    ["TopMetal1", 1494.800, 164.800],
    ["TopMetal1", 1494.800, 240.400],
    ["TopMetal1", 1494.800, 316.000],
    ["TopMetal1", 1494.800, 391.600],
    ["TopMetal1", 1494.800, 467.200],
    ["TopMetal1", 1494.800, 542.800],
    ["TopMetal1", 1494.800, 618.400],
    ["TopMetal1", 1494.800, 694.000],
    ["TopMetal1", 1494.800, 769.600],
    ["TopMetal1", 1494.800, 845.200],
    ["TopMetal1", 1494.800, 920.800],
    ["TopMetal1", 1494.800, 996.400],
    ["TopMetal1", 1494.800, 1072.000],
    ["TopMetal1", 1564.800, 13.600],
    ["TopMetal1", 1564.800, 89.200],
    ["TopMetal1", 1564.800, 164.800],
    ["TopMetal1", 1564.800, 240.400],
    ["TopMetal1", 1564.800, 316.000],
    ["TopMetal1", 1564.800, 391.600],
    ["TopMetal1", 1564.800, 467.200],
    ["TopMetal1", 1564.800, 542.800],
    ["TopMetal1", 1564.800, 618.400],
    ["TopMetal1", 1564.800, 694.000],
    ["TopMetal1", 1564.800, 769.600],
    ["TopMetal1", 1564.800, 845.200],
    ["TopMetal1", 1564.800, 920.800],
    ["TopMetal1", 1564.800, 996.400],
    ["TopMetal1", 1564.800, 1072.000],
    ["TopMetal1", 1634.800, 13.600],
    ["TopMetal1", 1634.800, 89.200],
    ["TopMetal1", 1634.800, 164.800],
    ["TopMetal1", 1634.800, 240.400],
    ["TopMetal1", 1634.800, 316.000],
    ["TopMetal1", 1634.800, 391.600],
    ["TopMetal1", 1634.800, 467.200],
    ["TopMetal1", 1634.800, 542.800],
    ["TopMetal1", 1634.800, 618.400],
    ["TopMetal1", 1634.800, 694.000],
    ["TopMetal1", 1634.800, 769.600],
    ["TopMetal1", 1634.800, 845.200],
    ["TopMetal1", 1634.800, 920.800],
    ["TopMetal1", 1634.800, 996.400],
    ["TopMetal1", 1634.800, 1072.000],
    ["TopMetal1", 1704.800, 13.600],
    ["TopMetal1", 1704.800, 89.200],
    ["TopMetal1", 1704.800, 164.800],
    ["TopMetal1", 1704.800, 240.400],
    ["TopMetal1", 1704.800, 316.000],
    ["TopMetal1", 1704.800, 391.600],
    ["TopMetal1", 1704.800, 467.200],
    ["TopMetal1", 1704.800, 542.800],
    ["TopMetal1", 1704.800, 618.400],
    ["TopMetal1", 1704.800, 694.000],
    ["TopMetal1", 1704.800, 769.600],
    ["TopMetal1", 1704.800, 845.200],
    ["TopMetal1", 1704.800, 920.800],
    ["TopMetal1", 1704.800, 996.400],
    ["TopMetal1", 1704.800, 1072.000],
    ["TopMetal1", 1743.320, 89.200],
    ["TopMetal1", 1743.320, 164.800],
    ["TopMetal1", 1743.320, 240.400],
    ["TopMetal1", 1743.320, 316.000],
    ["TopMetal1", 1743.320, 391.600],
    ["TopMetal1", 1746.600, 542.800],
    ["TopMetal1", 1746.600, 618.400],
    ["TopMetal1", 1746.600, 694.000],
    ["TopMetal1", 1746.600, 769.600],
    ["TopMetal1", 1746.600, 845.200],
    ["TopMetal1", 1746.600, 920.800],
    ["TopMetal1", 1746.600, 1072.000],
]
sources.VSS = [
    ["TopMetal1", 33.800, 51.400],
    ["TopMetal1", 33.800, 127.000],
    ["TopMetal1", 33.800, 202.600],
    ["TopMetal1", 33.800, 278.200],
    ["TopMetal1", 33.800, 353.800],
    ["TopMetal1", 33.800, 429.400],
    ["TopMetal1", 33.800, 505.000],
    ["TopMetal1", 33.800, 580.600],
    ["TopMetal1", 33.800, 656.200],
    ["TopMetal1", 33.800, 731.800],
    ["TopMetal1", 33.800, 807.400],
    ["TopMetal1", 33.800, 883.000],
    ["TopMetal1", 33.800, 958.600],
    ["TopMetal1", 33.800, 1034.200],
    ["TopMetal1", 33.800, 1109.800],
    ["TopMetal1", 103.800, 51.400],
    ["TopMetal1", 103.800, 127.000],
    ["TopMetal1", 103.800, 202.600],
    ["TopMetal1", 103.800, 278.200],
    ["TopMetal1", 103.800, 353.800],
    ["TopMetal1", 103.800, 429.400],
    ["TopMetal1", 103.800, 505.000],
    ["TopMetal1", 103.800, 580.600],
    ["TopMetal1", 103.800, 656.200],
    ["TopMetal1", 103.800, 731.800],
    ["TopMetal1", 103.800, 807.400],
    ["TopMetal1", 103.800, 883.000],
    ["TopMetal1", 103.800, 958.600],
    ["TopMetal1", 103.800, 1034.200],
    ["TopMetal1", 103.800, 1109.800],
    ["TopMetal1", 173.800, 51.400],
    ["TopMetal1", 173.800, 127.000],
    ["TopMetal1", 173.800, 202.600],
    ["TopMetal1", 173.800, 278.200],
    ["TopMetal1", 173.800, 353.800],
    ["TopMetal1", 173.800, 429.400],
    ["TopMetal1", 173.800, 505.000],
    ["TopMetal1", 173.800, 580.600],
    ["TopMetal1", 173.800, 656.200],
    ["TopMetal1", 173.800, 731.800],
    ["TopMetal1", 173.800, 807.400],
    ["TopMetal1", 173.800, 883.000],
    ["TopMetal1", 173.800, 958.600],
    ["TopMetal1", 173.800, 1034.200],
    ["TopMetal1", 173.800, 1109.800],
    ["TopMetal1", 243.800, 51.400],
    ["TopMetal1", 243.800, 127.000],
    ["TopMetal1", 243.800, 202.600],
    ["TopMetal1", 243.800, 278.200],
    ["TopMetal1", 243.800, 353.800],
    ["TopMetal1", 243.800, 429.400],
    ["TopMetal1", 243.800, 505.000],
    ["TopMetal1", 243.800, 580.600],
    ["TopMetal1", 243.800, 656.200],
    ["TopMetal1", 243.800, 731.800],
    ["TopMetal1", 243.800, 807.400],
    ["TopMetal1", 243.800, 883.000],
    ["TopMetal1", 243.800, 958.600],
    ["TopMetal1", 243.800, 1034.200],
    ["TopMetal1", 243.800, 1109.800],
    ["TopMetal1", 313.800, 51.400],
    ["TopMetal1", 313.800, 127.000],
    ["TopMetal1", 313.800, 202.600],
    ["TopMetal1", 313.800, 278.200],
    ["TopMetal1", 313.800, 353.800],
    ["TopMetal1", 313.800, 429.400],
    ["TopMetal1", 313.800, 505.000],
    ["TopMetal1", 313.800, 580.600],
    ["TopMetal1", 313.800, 656.200],
    ["TopMetal1", 313.800, 731.800],
    ["TopMetal1", 313.800, 807.400],
    ["TopMetal1", 313.800, 883.000],
    ["TopMetal1", 313.800, 958.600],
    ["TopMetal1", 313.800, 1034.200],
    ["TopMetal1", 313.800, 1109.800],
    ["TopMetal1", 383.800, 51.400],
    ["TopMetal1", 383.800, 127.000],
    ["TopMetal1", 383.800, 202.600],
    ["TopMetal1", 383.800, 278.200],
    ["TopMetal1", 383.800, 353.800],
    ["TopMetal1", 383.800, 429.400],
    ["TopMetal1", 383.800, 505.000],
    ["TopMetal1", 383.800, 580.600],
    ["TopMetal1", 383.800, 656.200],
    ["TopMetal1", 383.800, 731.800],
    ["TopMetal1", 383.800, 807.400],
    ["TopMetal1", 383.800, 883.000],
    ["TopMetal1", 383.800, 958.600],
    ["TopMetal1", 383.800, 1034.200],
    ["TopMetal1", 383.800, 1109.800],
    ["TopMetal1", 453.800, 51.400],
    ["TopMetal1", 453.800, 127.000],
    ["TopMetal1", 453.800, 202.600],
    ["TopMetal1", 453.800, 278.200],
    ["TopMetal1", 453.800, 353.800],
    ["TopMetal1", 453.800, 429.400],
    ["TopMetal1", 453.800, 505.000],
    ["TopMetal1", 453.800, 580.600],
    ["TopMetal1", 453.800, 656.200],
    ["TopMetal1", 453.800, 731.800],
    ["TopMetal1", 453.800, 807.400],
    ["TopMetal1", 453.800, 883.000],
    ["TopMetal1", 453.800, 958.600],
    ["TopMetal1", 453.800, 1034.200],
    ["TopMetal1", 453.800, 1109.800],
    ["TopMetal1", 487.080, 127.000],
    ["TopMetal1", 487.080, 202.600],
    ["TopMetal1", 487.080, 278.200],
    ["TopMetal1", 487.080, 353.800],
    ["TopMetal1", 487.080, 429.400],
    ["TopMetal1", 523.800, 51.400],
    ["TopMetal1", 523.800, 127.000],
    ["TopMetal1", 523.800, 202.600],
    ["TopMetal1", 523.800, 278.200],
    ["TopMetal1", 523.800, 353.800],
    ["TopMetal1", 523.800, 429.400],
    ["TopMetal1", 523.800, 505.000],
    ["TopMetal1", 523.800, 580.600],
    ["TopMetal1", 523.800, 656.200],
    ["TopMetal1", 523.800, 731.800],
    ["TopMetal1", 523.800, 807.400],
    ["TopMetal1", 523.800, 883.000],
    ["TopMetal1", 523.800, 958.600],
    ["TopMetal1", 523.800, 1034.200],
    ["TopMetal1", 523.800, 1109.800],
    ["TopMetal1", 593.800, 51.400],
    ["TopMetal1", 593.800, 127.000],
    ["TopMetal1", 593.800, 202.600],
    ["TopMetal1", 593.800, 278.200],
    ["TopMetal1", 593.800, 353.800],
    ["TopMetal1", 593.800, 429.400],
    ["TopMetal1", 593.800, 505.000],
    ["TopMetal1", 593.800, 580.600],
    ["TopMetal1", 593.800, 656.200],
    ["TopMetal1", 593.800, 731.800],
    ["TopMetal1", 593.800, 807.400],
    ["TopMetal1", 593.800, 883.000],
    ["TopMetal1", 593.800, 958.600],
    ["TopMetal1", 593.800, 1034.200],
    ["TopMetal1", 593.800, 1109.800],
    ["TopMetal1", 663.800, 51.400],
    ["TopMetal1", 663.800, 127.000],
    ["TopMetal1", 663.800, 202.600],
    ["TopMetal1", 663.800, 278.200],
    ["TopMetal1", 663.800, 353.800],
    ["TopMetal1", 663.800, 429.400],
    ["TopMetal1", 663.800, 505.000],
    ["TopMetal1", 663.800, 580.600],
    ["TopMetal1", 663.800, 656.200],
    ["TopMetal1", 663.800, 731.800],
    ["TopMetal1", 663.800, 807.400],
    ["TopMetal1", 663.800, 883.000],
    ["TopMetal1", 663.800, 958.600],
    ["TopMetal1", 663.800, 1034.200],
    ["TopMetal1", 663.800, 1109.800],
    ["TopMetal1", 733.800, 51.400],
    ["TopMetal1", 733.800, 127.000],
    ["TopMetal1", 733.800, 202.600],
    ["TopMetal1", 733.800, 278.200],
    ["TopMetal1", 733.800, 353.800],
    ["TopMetal1", 733.800, 429.400],
    ["TopMetal1", 733.800, 505.000],
    ["TopMetal1", 733.800, 580.600],
    ["TopMetal1", 733.800, 656.200],
    ["TopMetal1", 733.800, 731.800],
    ["TopMetal1", 733.800, 807.400],
    ["TopMetal1", 733.800, 883.000],
    ["TopMetal1", 733.800, 958.600],
    ["TopMetal1", 733.800, 1034.200],
    ["TopMetal1", 733.800, 1109.800],
    ["TopMetal1", 803.800, 51.400],
    ["TopMetal1", 803.800, 127.000],
    ["TopMetal1", 803.800, 202.600],
    ["TopMetal1", 803.800, 278.200],
    ["TopMetal1", 803.800, 353.800],
    ["TopMetal1", 803.800, 429.400],
    ["TopMetal1", 803.800, 505.000],
    ["TopMetal1", 803.800, 580.600],
    ["TopMetal1", 803.800, 656.200],
    ["TopMetal1", 803.800, 731.800],
    ["TopMetal1", 803.800, 807.400],
    ["TopMetal1", 803.800, 883.000],
    ["TopMetal1", 803.800, 958.600],
    ["TopMetal1", 803.800, 1034.200],
    ["TopMetal1", 803.800, 1109.800],
    ["TopMetal1", 873.800, 51.400],
    ["TopMetal1", 873.800, 127.000],
    ["TopMetal1", 873.800, 202.600],
    ["TopMetal1", 873.800, 278.200],
    ["TopMetal1", 873.800, 353.800],
    ["TopMetal1", 873.800, 429.400],
    ["TopMetal1", 873.800, 505.000],
    ["TopMetal1", 873.800, 580.600],
    ["TopMetal1", 873.800, 656.200],
    ["TopMetal1", 873.800, 731.800],
    ["TopMetal1", 873.800, 807.400],
    ["TopMetal1", 873.800, 883.000],
    ["TopMetal1", 873.800, 958.600],
    ["TopMetal1", 873.800, 1034.200],
    ["TopMetal1", 873.800, 1109.800],
    ["TopMetal1", 897.080, 127.000],
    ["TopMetal1", 897.080, 202.600],
    ["TopMetal1", 897.080, 278.200],
    ["TopMetal1", 897.080, 353.800],
    ["TopMetal1", 897.080, 429.400],
    ["TopMetal1", 943.800, 51.400],
    ["TopMetal1", 943.800, 127.000],
    ["TopMetal1", 943.800, 202.600],
    ["TopMetal1", 943.800, 278.200],
    ["TopMetal1", 943.800, 353.800],
    ["TopMetal1", 943.800, 429.400],
    ["TopMetal1", 943.800, 505.000],
    ["TopMetal1", 943.800, 580.600],
    ["TopMetal1", 943.800, 656.200],
    ["TopMetal1", 943.800, 731.800],
    ["TopMetal1", 943.800, 807.400],
    ["TopMetal1", 943.800, 883.000],
    ["TopMetal1", 943.800, 958.600],
    ["TopMetal1", 943.800, 1034.200],
    ["TopMetal1", 943.800, 1109.800],
    ["TopMetal1", 1013.800, 51.400],
    ["TopMetal1", 1013.800, 127.000],
    ["TopMetal1", 1013.800, 202.600],
    ["TopMetal1", 1013.800, 278.200],
    ["TopMetal1", 1013.800, 353.800],
    ["TopMetal1", 1013.800, 429.400],
    ["TopMetal1", 1013.800, 505.000],
    ["TopMetal1", 1013.800, 580.600],
    ["TopMetal1", 1013.800, 656.200],
    ["TopMetal1", 1013.800, 731.800],
    ["TopMetal1", 1013.800, 807.400],
    ["TopMetal1", 1013.800, 883.000],
    ["TopMetal1", 1013.800, 958.600],
    ["TopMetal1", 1013.800, 1034.200],
    ["TopMetal1", 1013.800, 1109.800],
    ["TopMetal1", 1083.800, 51.400],
    ["TopMetal1", 1083.800, 127.000],
    ["TopMetal1", 1083.800, 202.600],
    ["TopMetal1", 1083.800, 278.200],
    ["TopMetal1", 1083.800, 353.800],
    ["TopMetal1", 1083.800, 429.400],
    ["TopMetal1", 1083.800, 505.000],
    ["TopMetal1", 1083.800, 580.600],
    ["TopMetal1", 1083.800, 656.200],
    ["TopMetal1", 1083.800, 731.800],
    ["TopMetal1", 1083.800, 807.400],
    ["TopMetal1", 1083.800, 883.000],
    ["TopMetal1", 1083.800, 958.600],
    ["TopMetal1", 1083.800, 1034.200],
    ["TopMetal1", 1083.800, 1109.800],
    ["TopMetal1", 1153.800, 51.400],
    ["TopMetal1", 1153.800, 127.000],
    ["TopMetal1", 1153.800, 202.600],
    ["TopMetal1", 1153.800, 278.200],
    ["TopMetal1", 1153.800, 353.800],
    ["TopMetal1", 1153.800, 429.400],
    ["TopMetal1", 1153.800, 505.000],
    ["TopMetal1", 1153.800, 580.600],
    ["TopMetal1", 1153.800, 656.200],
    ["TopMetal1", 1153.800, 731.800],
    ["TopMetal1", 1153.800, 807.400],
    ["TopMetal1", 1153.800, 883.000],
    ["TopMetal1", 1153.800, 958.600],
    ["TopMetal1", 1153.800, 1034.200],
    ["TopMetal1", 1153.800, 1109.800],
    ["TopMetal1", 1223.800, 51.400],
    ["TopMetal1", 1223.800, 127.000],
    ["TopMetal1", 1223.800, 202.600],
    ["TopMetal1", 1223.800, 278.200],
    ["TopMetal1", 1223.800, 353.800],
    ["TopMetal1", 1223.800, 429.400],
    ["TopMetal1", 1223.800, 505.000],
    ["TopMetal1", 1223.800, 580.600],
    ["TopMetal1", 1223.800, 656.200],
    ["TopMetal1", 1223.800, 731.800],
    ["TopMetal1", 1223.800, 807.400],
    ["TopMetal1", 1223.800, 883.000],
    ["TopMetal1", 1223.800, 958.600],
    ["TopMetal1", 1223.800, 1034.200],
    ["TopMetal1", 1223.800, 1109.800],
    ["TopMetal1", 1293.800, 51.400],
    ["TopMetal1", 1293.800, 127.000],
    ["TopMetal1", 1293.800, 202.600],
    ["TopMetal1", 1293.800, 278.200],
    ["TopMetal1", 1293.800, 353.800],
    ["TopMetal1", 1293.800, 429.400],
    ["TopMetal1", 1293.800, 505.000],
    ["TopMetal1", 1293.800, 580.600],
    ["TopMetal1", 1293.800, 656.200],
    ["TopMetal1", 1293.800, 731.800],
    ["TopMetal1", 1293.800, 807.400],
    ["TopMetal1", 1293.800, 883.000],
    ["TopMetal1", 1293.800, 958.600],
    ["TopMetal1", 1293.800, 1034.200],
    ["TopMetal1", 1293.800, 1109.800],
    ["TopMetal1", 1307.080, 127.000],
    ["TopMetal1", 1307.080, 202.600],
    ["TopMetal1", 1307.080, 278.200],
    ["TopMetal1", 1307.080, 353.800],
    ["TopMetal1", 1307.080, 429.400],
    ["TopMetal1", 1363.800, 51.400],
    ["TopMetal1", 1363.800, 127.000],
    ["TopMetal1", 1363.800, 202.600],
    ["TopMetal1", 1363.800, 278.200],
    ["TopMetal1", 1363.800, 353.800],
    ["TopMetal1", 1363.800, 429.400],
    ["TopMetal1", 1363.800, 505.000],
    ["TopMetal1", 1363.800, 580.600],
    ["TopMetal1", 1363.800, 656.200],
    ["TopMetal1", 1363.800, 731.800],
    ["TopMetal1", 1363.800, 807.400],
    ["TopMetal1", 1363.800, 883.000],
    ["TopMetal1", 1363.800, 958.600],
    ["TopMetal1", 1363.800, 1034.200],
    ["TopMetal1", 1363.800, 1109.800],
    ["TopMetal1", 1433.800, 51.400],
    ["TopMetal1", 1433.800, 127.000],
    ["TopMetal1", 1433.800, 202.600],
    ["TopMetal1", 1433.800, 278.200],
    ["TopMetal1", 1433.800, 353.800],
    ["TopMetal1", 1433.800, 429.400],
    ["TopMetal1", 1433.800, 505.000],
    ["TopMetal1", 1433.800, 580.600],
    ["TopMetal1", 1433.800, 656.200],
    ["TopMetal1", 1433.800, 731.800],
    ["TopMetal1", 1433.800, 807.400],
    ["TopMetal1", 1433.800, 883.000],
    ["TopMetal1", 1433.800, 958.600],
    ["TopMetal1", 1433.800, 1034.200],
    ["TopMetal1", 1433.800, 1109.800],
    ["TopMetal1", 1503.800, 51.400],
    ["TopMetal1", 1503.800, 127.000],
    ["TopMetal1", 1503.800, 202.600],
    ["TopMetal1", 1503.800, 278.200],
    ["TopMetal1", 1503.800, 353.800],
    ["TopMetal1", 1503.800, 429.400],
    ["TopMetal1", 1503.800, 505.000],
    ["TopMetal1", 1503.800, 580.600],
    ["TopMetal1", 1503.800, 656.200],
    ["TopMetal1", 1503.800, 731.800],
    ["TopMetal1", 1503.800, 807.400],
    ["TopMetal1", 1503.800, 883.000],
    ["TopMetal1", 1503.800, 958.600],
    ["TopMetal1", 1503.800, 1034.200],
    ["TopMetal1", 1503.800, 1109.800],
    ["TopMetal1", 1573.800, 51.400],
    ["TopMetal1", 1573.800, 127.000],
    ["TopMetal1", 1573.800, 202.600],
    ["TopMetal1", 1573.800, 278.200],
    ["TopMetal1", 1573.800, 353.800],
    ["TopMetal1", 1573.800, 429.400],
    ["TopMetal1", 1573.800, 505.000],
    ["TopMetal1", 1573.800, 580.600],
    ["TopMetal1", 1573.800, 656.200],
    ["TopMetal1", 1573.800, 731.800],
    ["TopMetal1", 1573.800, 807.400],
    ["TopMetal1", 1573.800, 883.000],
    ["TopMetal1", 1573.800, 958.600],
    ["TopMetal1", 1573.800, 1034.200],
    ["TopMetal1", 1573.800, 1109.800],
    ["TopMetal1", 1643.800, 51.400],
    ["TopMetal1", 1643.800, 127.000],
    ["TopMetal1", 1643.800, 202.600],
    ["TopMetal1", 1643.800, 278.200],
    ["TopMetal1", 1643.800, 353.800],
    ["TopMetal1", 1643.800, 429.400],
    ["TopMetal1", 1643.800, 505.000],
    ["TopMetal1", 1643.800, 580.600],
    ["TopMetal1", 1643.800, 656.200],
    ["TopMetal1", 1643.800, 731.800],
    ["TopMetal1", 1643.800, 807.400],
    ["TopMetal1", 1643.800, 883.000],
    ["TopMetal1", 1643.800, 958.600],
    ["TopMetal1", 1643.800, 1034.200],
    ["TopMetal1", 1643.800, 1109.800],
    ["TopMetal1", 1713.800, 51.400],
    ["TopMetal1", 1713.800, 127.000],
    ["TopMetal1", 1713.800, 202.600],
    ["TopMetal1", 1713.800, 278.200],
    ["TopMetal1", 1713.800, 353.800],
    ["TopMetal1", 1713.800, 429.400],
    ["TopMetal1", 1713.800, 505.000],
    ["TopMetal1", 1713.800, 580.600],
    ["TopMetal1", 1713.800, 656.200],
    ["TopMetal1", 1713.800, 731.800],
    ["TopMetal1", 1713.800, 807.400],
    ["TopMetal1", 1713.800, 883.000],
    ["TopMetal1", 1713.800, 958.600],
    ["TopMetal1", 1713.800, 1034.200],
    ["TopMetal1", 1713.800, 1109.800],
    ["TopMetal1", 1756.440, 505.000],
    ["TopMetal1", 1756.440, 580.600],
    ["TopMetal1", 1756.440, 731.800],
    ["TopMetal1", 1756.440, 807.400],
    ["TopMetal1", 1756.440, 883.000],
    ["TopMetal1", 1756.440, 1034.200],
    ["TopMetal1", 1756.440, 1109.800],
]
