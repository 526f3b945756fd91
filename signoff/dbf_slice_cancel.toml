# Beamformer slice sign-off, release 1.4: swap cancel by a metal-only ECO on release 1.3's slice

include = "signoff/dbf_slice_cancel.limits.toml"
design = "designs/dbf_slice_cancel.json"
patience = 4

# Release 1.4's slice with release 1.3's tile, used as it is
[vars]
slice = "build/dbf_slice_cancel"
tile_views = "build/dbf_tile_lp"
tile_report = "build/signoff/dbf_tile_lp/report.json"

# The final netlist is compared with the synthesis of the patched RTL
[files]
synth = "build/dbf_slice_cancel/1_synth.v"
def = "$slice/final.def"
gds = "$slice/final.gds"

# Release 1.3's routed slice is the start. Every cell keeps its place and size, fill included, and only Metal1 to
# Metal3 with Via1 and Via2 may change, so the masks from Via3 up are held.
[frozen]
start = "build/dbf_slice_lp/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is a metal-only change of release 1.3 on its spare cells, in Metal1 to Metal3"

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

# A metal-only change: the spares are connected where they stand
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted nets: exactly the 14 that the ECO changes, its 7 new nets, the 4 nets tapped for the new gates, the reset
# net that one of them taps and that is cut at the pin it gives up, and the 2 spare tie nets that give up pins
# (flow/cancel_eco.tcl lists them in 8_cancel_changes.rpt)
[[goal]]
figure = "nets_rerouted"
min = 14
max = 14

# Release 1.3's power in the same window (186.83 mW) with a margin of 0.12 mW: the connected spares must not
# switch with the traffic
[[goal]]
figure = "power_mw"
max = 186.95

# Power in sustained operation: release 1.3's window of the workload run and its feed points on the TopMetal1 straps
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
    ["TopMetal1", 32.680, 13.600],
    ["TopMetal1", 32.680, 89.200],
    ["TopMetal1", 32.680, 164.800],
    ["TopMetal1", 32.680, 240.400],
    ["TopMetal1", 32.680, 316.000],
    ["TopMetal1", 32.680, 391.600],
    ["TopMetal1", 32.680, 467.200],
    ["TopMetal1", 32.680, 542.800],
    ["TopMetal1", 32.680, 618.400],
    ["TopMetal1", 32.680, 694.000],
    ["TopMetal1", 32.680, 769.600],
    ["TopMetal1", 32.680, 845.200],
    ["TopMetal1", 32.680, 920.800],
    ["TopMetal1", 32.680, 996.400],
    ["TopMetal1", 32.680, 1072.000],
    ["TopMetal1", 32.680, 1147.600],
    ["TopMetal1", 32.680, 1223.200],
    ["TopMetal1", 32.680, 1298.800],
    ["TopMetal1", 32.680, 1374.400],
    ["TopMetal1", 32.680, 1450.000],
    ["TopMetal1", 107.680, 13.600],
    ["TopMetal1", 107.680, 89.200],
    ["TopMetal1", 107.680, 164.800],
    ["TopMetal1", 107.680, 240.400],
    ["TopMetal1", 107.680, 316.000],
    ["TopMetal1", 107.680, 391.600],
    ["TopMetal1", 107.680, 467.200],
    ["TopMetal1", 107.680, 542.800],
    ["TopMetal1", 107.680, 618.400],
    ["TopMetal1", 107.680, 694.000],
    ["TopMetal1", 107.680, 769.600],
    ["TopMetal1", 107.680, 845.200],
    ["TopMetal1", 107.680, 920.800],
    ["TopMetal1", 107.680, 996.400],
    ["TopMetal1", 107.680, 1072.000],
    ["TopMetal1", 107.680, 1147.600],
    ["TopMetal1", 107.680, 1223.200],
    ["TopMetal1", 107.680, 1298.800],
    ["TopMetal1", 107.680, 1374.400],
    ["TopMetal1", 107.680, 1450.000],
    ["TopMetal1", 167.190, 13.600],
    ["TopMetal1", 167.190, 89.200],
    ["TopMetal1", 167.190, 164.800],
    ["TopMetal1", 167.190, 240.400],
    ["TopMetal1", 167.190, 316.000],
    ["TopMetal1", 167.190, 391.600],
    ["TopMetal1", 167.190, 467.200],
    ["TopMetal1", 167.190, 542.800],
    ["TopMetal1", 167.190, 618.400],
    ["TopMetal1", 167.190, 694.000],
    ["TopMetal1", 167.190, 769.600],
    ["TopMetal1", 167.190, 845.200],
    ["TopMetal1", 167.190, 920.800],
    ["TopMetal1", 167.190, 996.400],
    ["TopMetal1", 167.190, 1072.000],
    ["TopMetal1", 167.190, 1147.600],
    ["TopMetal1", 167.190, 1223.200],
    ["TopMetal1", 167.190, 1298.800],
    ["TopMetal1", 167.190, 1374.400],
    ["TopMetal1", 167.190, 1450.000],
    ["TopMetal1", 207.680, 13.600],
    ["TopMetal1", 207.680, 89.200],
    ["TopMetal1", 207.680, 164.800],
    ["TopMetal1", 207.680, 240.400],
    ["TopMetal1", 207.680, 316.000],
    ["TopMetal1", 207.680, 391.600],
    ["TopMetal1", 207.680, 467.200],
    ["TopMetal1", 207.680, 542.800],
    ["TopMetal1", 207.680, 618.400],
    ["TopMetal1", 207.680, 694.000],
    ["TopMetal1", 207.680, 769.600],
    ["TopMetal1", 207.680, 845.200],
    ["TopMetal1", 207.680, 920.800],
    ["TopMetal1", 207.680, 996.400],
    ["TopMetal1", 207.680, 1072.000],
    ["TopMetal1", 207.680, 1147.600],
    ["TopMetal1", 207.680, 1223.200],
    ["TopMetal1", 207.680, 1298.800],
    ["TopMetal1", 207.680, 1374.400],
    ["TopMetal1", 207.680, 1450.000],
    ["TopMetal1", 282.680, 13.600],
    ["TopMetal1", 282.680, 89.200],
    ["TopMetal1", 282.680, 164.800],
    ["TopMetal1", 282.680, 240.400],
    ["TopMetal1", 282.680, 316.000],
    ["TopMetal1", 282.680, 391.600],
    ["TopMetal1", 282.680, 467.200],
    ["TopMetal1", 282.680, 542.800],
    ["TopMetal1", 282.680, 618.400],
    ["TopMetal1", 282.680, 694.000],
    ["TopMetal1", 282.680, 769.600],
    ["TopMetal1", 282.680, 845.200],
    ["TopMetal1", 282.680, 920.800],
    ["TopMetal1", 282.680, 996.400],
    ["TopMetal1", 282.680, 1072.000],
    ["TopMetal1", 282.680, 1147.600],
    ["TopMetal1", 282.680, 1223.200],
    ["TopMetal1", 282.680, 1298.800],
    ["TopMetal1", 282.680, 1374.400],
    ["TopMetal1", 282.680, 1450.000],
    ["TopMetal1", 358.600, 13.600],
    ["TopMetal1", 358.600, 89.200],
    ["TopMetal1", 358.600, 164.800],
    ["TopMetal1", 358.600, 240.400],
    ["TopMetal1", 358.600, 316.000],
    ["TopMetal1", 358.600, 391.600],
    ["TopMetal1", 358.600, 467.200],
    ["TopMetal1", 358.600, 542.800],
    ["TopMetal1", 358.600, 618.400],
    ["TopMetal1", 358.600, 694.000],
    ["TopMetal1", 358.600, 769.600],
    ["TopMetal1", 358.600, 845.200],
    ["TopMetal1", 358.600, 920.800],
    ["TopMetal1", 358.600, 996.400],
    ["TopMetal1", 358.600, 1072.000],
    ["TopMetal1", 358.600, 1147.600],
    ["TopMetal1", 358.600, 1223.200],
    ["TopMetal1", 358.600, 1298.800],
    ["TopMetal1", 358.600, 1374.400],
    ["TopMetal1", 358.600, 1450.000],
    ["TopMetal1", 433.600, 13.600],
    ["TopMetal1", 433.600, 89.200],
    ["TopMetal1", 433.600, 164.800],
    ["TopMetal1", 433.600, 240.400],
    ["TopMetal1", 433.600, 316.000],
    ["TopMetal1", 433.600, 391.600],
    ["TopMetal1", 433.600, 467.200],
    ["TopMetal1", 433.600, 542.800],
    ["TopMetal1", 433.600, 618.400],
    ["TopMetal1", 433.600, 694.000],
    ["TopMetal1", 433.600, 769.600],
    ["TopMetal1", 433.600, 845.200],
    ["TopMetal1", 433.600, 920.800],
    ["TopMetal1", 433.600, 996.400],
    ["TopMetal1", 433.600, 1072.000],
    ["TopMetal1", 433.600, 1147.600],
    ["TopMetal1", 433.600, 1223.200],
    ["TopMetal1", 433.600, 1298.800],
    ["TopMetal1", 433.600, 1374.400],
    ["TopMetal1", 433.600, 1450.000],
    ["TopMetal1", 493.110, 13.600],
    ["TopMetal1", 493.110, 89.200],
    ["TopMetal1", 493.110, 164.800],
    ["TopMetal1", 493.110, 240.400],
    ["TopMetal1", 493.110, 316.000],
    ["TopMetal1", 493.110, 391.600],
    ["TopMetal1", 493.110, 467.200],
    ["TopMetal1", 493.110, 542.800],
    ["TopMetal1", 493.110, 618.400],
    ["TopMetal1", 493.110, 694.000],
    ["TopMetal1", 493.110, 769.600],
    ["TopMetal1", 493.110, 845.200],
    ["TopMetal1", 493.110, 920.800],
    ["TopMetal1", 493.110, 996.400],
    ["TopMetal1", 493.110, 1072.000],
    ["TopMetal1", 493.110, 1147.600],
    ["TopMetal1", 493.110, 1223.200],
    ["TopMetal1", 493.110, 1298.800],
    ["TopMetal1", 493.110, 1374.400],
    ["TopMetal1", 493.110, 1450.000],
    ["TopMetal1", 533.600, 13.600],
    ["TopMetal1", 533.600, 89.200],
    ["TopMetal1", 533.600, 164.800],
    ["TopMetal1", 533.600, 240.400],
    ["TopMetal1", 533.600, 316.000],
    ["TopMetal1", 533.600, 391.600],
    ["TopMetal1", 533.600, 467.200],
    ["TopMetal1", 533.600, 542.800],
    ["TopMetal1", 533.600, 618.400],
    ["TopMetal1", 533.600, 694.000],
    ["TopMetal1", 533.600, 769.600],
    ["TopMetal1", 533.600, 845.200],
    ["TopMetal1", 533.600, 920.800],
    ["TopMetal1", 533.600, 996.400],
    ["TopMetal1", 533.600, 1072.000],
    ["TopMetal1", 533.600, 1147.600],
    ["TopMetal1", 533.600, 1223.200],
    ["TopMetal1", 533.600, 1298.800],
    ["TopMetal1", 533.600, 1374.400],
    ["TopMetal1", 533.600, 1450.000],
    ["TopMetal1", 608.600, 13.600],
    ["TopMetal1", 608.600, 89.200],
    ["TopMetal1", 608.600, 164.800],
    ["TopMetal1", 608.600, 240.400],
    ["TopMetal1", 608.600, 316.000],
    ["TopMetal1", 608.600, 391.600],
    ["TopMetal1", 608.600, 467.200],
    ["TopMetal1", 608.600, 542.800],
    ["TopMetal1", 608.600, 618.400],
    ["TopMetal1", 608.600, 694.000],
    ["TopMetal1", 608.600, 769.600],
    ["TopMetal1", 608.600, 845.200],
    ["TopMetal1", 608.600, 920.800],
    ["TopMetal1", 608.600, 996.400],
    ["TopMetal1", 608.600, 1072.000],
    ["TopMetal1", 608.600, 1147.600],
    ["TopMetal1", 608.600, 1223.200],
    ["TopMetal1", 608.600, 1298.800],
    ["TopMetal1", 608.600, 1374.400],
    ["TopMetal1", 608.600, 1450.000],
    ["TopMetal1", 684.520, 13.600],
    ["TopMetal1", 684.520, 89.200],
    ["TopMetal1", 684.520, 164.800],
    ["TopMetal1", 684.520, 240.400],
    ["TopMetal1", 684.520, 316.000],
    ["TopMetal1", 684.520, 391.600],
    ["TopMetal1", 684.520, 467.200],
    ["TopMetal1", 684.520, 542.800],
    ["TopMetal1", 684.520, 618.400],
    ["TopMetal1", 684.520, 694.000],
    ["TopMetal1", 684.520, 769.600],
    ["TopMetal1", 684.520, 845.200],
    ["TopMetal1", 684.520, 920.800],
    ["TopMetal1", 684.520, 996.400],
    ["TopMetal1", 684.520, 1072.000],
    ["TopMetal1", 684.520, 1147.600],
    ["TopMetal1", 684.520, 1223.200],
    ["TopMetal1", 684.520, 1298.800],
    ["TopMetal1", 684.520, 1374.400],
    ["TopMetal1", 684.520, 1450.000],
    ["TopMetal1", 759.520, 13.600],
    ["TopMetal1", 759.520, 89.200],
    ["TopMetal1", 759.520, 164.800],
    ["TopMetal1", 759.520, 240.400],
    ["TopMetal1", 759.520, 316.000],
    ["TopMetal1", 759.520, 391.600],
    ["TopMetal1", 759.520, 467.200],
    ["TopMetal1", 759.520, 542.800],
    ["TopMetal1", 759.520, 618.400],
    ["TopMetal1", 759.520, 694.000],
    ["TopMetal1", 759.520, 769.600],
    ["TopMetal1", 759.520, 845.200],
    ["TopMetal1", 759.520, 920.800],
    ["TopMetal1", 759.520, 996.400],
    ["TopMetal1", 759.520, 1072.000],
    ["TopMetal1", 759.520, 1147.600],
    ["TopMetal1", 759.520, 1223.200],
    ["TopMetal1", 759.520, 1298.800],
    ["TopMetal1", 759.520, 1374.400],
    ["TopMetal1", 759.520, 1450.000],
    ["TopMetal1", 819.030, 13.600],
    ["TopMetal1", 819.030, 89.200],
    ["TopMetal1", 819.030, 164.800],
    ["TopMetal1", 819.030, 240.400],
    ["TopMetal1", 819.030, 316.000],
    ["TopMetal1", 819.030, 391.600],
    ["TopMetal1", 819.030, 467.200],
    ["TopMetal1", 819.030, 542.800],
    ["TopMetal1", 819.030, 618.400],
    ["TopMetal1", 819.030, 694.000],
    ["TopMetal1", 819.030, 769.600],
    ["TopMetal1", 819.030, 845.200],
    ["TopMetal1", 819.030, 920.800],
    ["TopMetal1", 819.030, 996.400],
    ["TopMetal1", 819.030, 1072.000],
    ["TopMetal1", 819.030, 1147.600],
    ["TopMetal1", 819.030, 1223.200],
    ["TopMetal1", 819.030, 1298.800],
    ["TopMetal1", 819.030, 1374.400],
    ["TopMetal1", 819.030, 1450.000],
    ["TopMetal1", 859.520, 13.600],
    ["TopMetal1", 859.520, 89.200],
    ["TopMetal1", 859.520, 164.800],
    ["TopMetal1", 859.520, 240.400],
    ["TopMetal1", 859.520, 316.000],
    ["TopMetal1", 859.520, 391.600],
    ["TopMetal1", 859.520, 467.200],
    ["TopMetal1", 859.520, 542.800],
    ["TopMetal1", 859.520, 618.400],
    ["TopMetal1", 859.520, 694.000],
    ["TopMetal1", 859.520, 769.600],
    ["TopMetal1", 859.520, 845.200],
    ["TopMetal1", 859.520, 920.800],
    ["TopMetal1", 859.520, 996.400],
    ["TopMetal1", 859.520, 1072.000],
    ["TopMetal1", 859.520, 1147.600],
    ["TopMetal1", 859.520, 1223.200],
    ["TopMetal1", 859.520, 1298.800],
    ["TopMetal1", 859.520, 1374.400],
    ["TopMetal1", 859.520, 1450.000],
    ["TopMetal1", 934.520, 13.600],
    ["TopMetal1", 934.520, 89.200],
    ["TopMetal1", 934.520, 164.800],
    ["TopMetal1", 934.520, 240.400],
    ["TopMetal1", 934.520, 316.000],
    ["TopMetal1", 934.520, 391.600],
    ["TopMetal1", 934.520, 467.200],
    ["TopMetal1", 934.520, 542.800],
    ["TopMetal1", 934.520, 618.400],
    ["TopMetal1", 934.520, 694.000],
    ["TopMetal1", 934.520, 769.600],
    ["TopMetal1", 934.520, 845.200],
    ["TopMetal1", 934.520, 920.800],
    ["TopMetal1", 934.520, 996.400],
    ["TopMetal1", 934.520, 1072.000],
    ["TopMetal1", 934.520, 1147.600],
    ["TopMetal1", 934.520, 1223.200],
    ["TopMetal1", 934.520, 1298.800],
    ["TopMetal1", 934.520, 1374.400],
    ["TopMetal1", 934.520, 1450.000],
    ["TopMetal1", 1010.440, 13.600],
    ["TopMetal1", 1010.440, 89.200],
    ["TopMetal1", 1010.440, 164.800],
    ["TopMetal1", 1010.440, 240.400],
    ["TopMetal1", 1010.440, 316.000],
    ["TopMetal1", 1010.440, 391.600],
    ["TopMetal1", 1010.440, 467.200],
    ["TopMetal1", 1010.440, 542.800],
    ["TopMetal1", 1010.440, 618.400],
    ["TopMetal1", 1010.440, 694.000],
    ["TopMetal1", 1010.440, 769.600],
    ["TopMetal1", 1010.440, 845.200],
    ["TopMetal1", 1010.440, 920.800],
    ["TopMetal1", 1010.440, 996.400],
    ["TopMetal1", 1010.440, 1072.000],
    ["TopMetal1", 1010.440, 1147.600],
    ["TopMetal1", 1010.440, 1223.200],
    ["TopMetal1", 1010.440, 1298.800],
    ["TopMetal1", 1010.440, 1374.400],
    ["TopMetal1", 1010.440, 1450.000],
    ["TopMetal1", 1085.440, 13.600],
    ["TopMetal1", 1085.440, 89.200],
    ["TopMetal1", 1085.440, 164.800],
    ["TopMetal1", 1085.440, 240.400],
    ["TopMetal1", 1085.440, 316.000],
    ["TopMetal1", 1085.440, 391.600],
    ["TopMetal1", 1085.440, 467.200],
    ["TopMetal1", 1085.440, 542.800],
    ["TopMetal1", 1085.440, 618.400],
    ["TopMetal1", 1085.440, 694.000],
    ["TopMetal1", 1085.440, 769.600],
    ["TopMetal1", 1085.440, 845.200],
    ["TopMetal1", 1085.440, 920.800],
    ["TopMetal1", 1085.440, 996.400],
    ["TopMetal1", 1085.440, 1072.000],
    ["TopMetal1", 1085.440, 1147.600],
    ["TopMetal1", 1085.440, 1223.200],
    ["TopMetal1", 1085.440, 1298.800],
    ["TopMetal1", 1085.440, 1374.400],
    ["TopMetal1", 1085.440, 1450.000],
    ["TopMetal1", 1144.950, 13.600],
    ["TopMetal1", 1144.950, 89.200],
    ["TopMetal1", 1144.950, 164.800],
    ["TopMetal1", 1144.950, 240.400],
    ["TopMetal1", 1144.950, 316.000],
    ["TopMetal1", 1144.950, 391.600],
    ["TopMetal1", 1144.950, 467.200],
    ["TopMetal1", 1144.950, 542.800],
    ["TopMetal1", 1144.950, 618.400],
    ["TopMetal1", 1144.950, 694.000],
    ["TopMetal1", 1144.950, 769.600],
    ["TopMetal1", 1144.950, 845.200],
    ["TopMetal1", 1144.950, 920.800],
    ["TopMetal1", 1144.950, 996.400],
    ["TopMetal1", 1144.950, 1072.000],
    ["TopMetal1", 1144.950, 1147.600],
    ["TopMetal1", 1144.950, 1223.200],
    ["TopMetal1", 1144.950, 1298.800],
    ["TopMetal1", 1144.950, 1374.400],
    ["TopMetal1", 1144.950, 1450.000],
    ["TopMetal1", 1185.440, 13.600],
    ["TopMetal1", 1185.440, 89.200],
    ["TopMetal1", 1185.440, 164.800],
    ["TopMetal1", 1185.440, 240.400],
    ["TopMetal1", 1185.440, 316.000],
    ["TopMetal1", 1185.440, 391.600],
    ["TopMetal1", 1185.440, 467.200],
    ["TopMetal1", 1185.440, 542.800],
    ["TopMetal1", 1185.440, 618.400],
    ["TopMetal1", 1185.440, 694.000],
    ["TopMetal1", 1185.440, 769.600],
    ["TopMetal1", 1185.440, 845.200],
    ["TopMetal1", 1185.440, 920.800],
    ["TopMetal1", 1185.440, 996.400],
    ["TopMetal1", 1185.440, 1072.000],
    ["TopMetal1", 1185.440, 1147.600],
    ["TopMetal1", 1185.440, 1223.200],
    ["TopMetal1", 1185.440, 1298.800],
    ["TopMetal1", 1185.440, 1374.400],
    ["TopMetal1", 1185.440, 1450.000],
    ["TopMetal1", 1260.440, 13.600],
    ["TopMetal1", 1260.440, 89.200],
    ["TopMetal1", 1260.440, 164.800],
    ["TopMetal1", 1260.440, 240.400],
    ["TopMetal1", 1260.440, 316.000],
    ["TopMetal1", 1260.440, 391.600],
    ["TopMetal1", 1260.440, 467.200],
    ["TopMetal1", 1260.440, 542.800],
    ["TopMetal1", 1260.440, 618.400],
    ["TopMetal1", 1260.440, 694.000],
    ["TopMetal1", 1260.440, 769.600],
    ["TopMetal1", 1260.440, 845.200],
    ["TopMetal1", 1260.440, 920.800],
    ["TopMetal1", 1260.440, 996.400],
    ["TopMetal1", 1260.440, 1072.000],
    ["TopMetal1", 1260.440, 1147.600],
    ["TopMetal1", 1260.440, 1223.200],
    ["TopMetal1", 1260.440, 1298.800],
    ["TopMetal1", 1260.440, 1374.400],
    ["TopMetal1", 1260.440, 1450.000],
    ["TopMetal1", 1347.530, 13.600],
    ["TopMetal1", 1347.530, 89.200],
    ["TopMetal1", 1347.530, 164.800],
    ["TopMetal1", 1347.530, 240.400],
    ["TopMetal1", 1347.530, 316.000],
    ["TopMetal1", 1347.530, 391.600],
    ["TopMetal1", 1347.530, 467.200],
    ["TopMetal1", 1347.530, 542.800],
    ["TopMetal1", 1347.530, 618.400],
    ["TopMetal1", 1347.530, 694.000],
    ["TopMetal1", 1347.530, 769.600],
    ["TopMetal1", 1347.530, 845.200],
    ["TopMetal1", 1347.530, 920.800],
    ["TopMetal1", 1347.530, 996.400],
    ["TopMetal1", 1347.530, 1072.000],
    ["TopMetal1", 1347.530, 1147.600],
    ["TopMetal1", 1347.530, 1223.200],
    ["TopMetal1", 1347.530, 1298.800],
    ["TopMetal1", 1347.530, 1374.400],
    ["TopMetal1", 1347.530, 1450.000],
    ["TopMetal1", 1446.140, 13.600],
    ["TopMetal1", 1446.140, 89.200],
    ["TopMetal1", 1446.140, 164.800],
    ["TopMetal1", 1446.140, 240.400],
    ["TopMetal1", 1446.140, 316.000],
    ["TopMetal1", 1446.140, 391.600],
    ["TopMetal1", 1446.140, 467.200],
    ["TopMetal1", 1446.140, 542.800],
    ["TopMetal1", 1446.140, 618.400],
    ["TopMetal1", 1446.140, 694.000],
    ["TopMetal1", 1446.140, 769.600],
    ["TopMetal1", 1446.140, 845.200],
    ["TopMetal1", 1446.140, 920.800],
    ["TopMetal1", 1446.140, 996.400],
    ["TopMetal1", 1446.140, 1072.000],
    ["TopMetal1", 1446.140, 1147.600],
    ["TopMetal1", 1446.140, 1223.200],
    ["TopMetal1", 1446.140, 1298.800],
    ["TopMetal1", 1446.140, 1374.400],
    ["TopMetal1", 1446.140, 1450.000],
    ["TopMetal1", 1553.060, 13.600],
    ["TopMetal1", 1553.060, 89.200],
    ["TopMetal1", 1553.060, 164.800],
    ["TopMetal1", 1553.060, 240.400],
    ["TopMetal1", 1553.060, 316.000],
    ["TopMetal1", 1553.060, 391.600],
    ["TopMetal1", 1553.060, 467.200],
    ["TopMetal1", 1553.060, 542.800],
    ["TopMetal1", 1553.060, 618.400],
    ["TopMetal1", 1553.060, 694.000],
    ["TopMetal1", 1553.060, 769.600],
    ["TopMetal1", 1553.060, 845.200],
    ["TopMetal1", 1553.060, 920.800],
    ["TopMetal1", 1553.060, 996.400],
    ["TopMetal1", 1553.060, 1072.000],
    ["TopMetal1", 1553.060, 1147.600],
    ["TopMetal1", 1553.060, 1223.200],
    ["TopMetal1", 1553.060, 1298.800],
    ["TopMetal1", 1553.060, 1374.400],
    ["TopMetal1", 1553.060, 1450.000],
    ["TopMetal1", 1659.980, 13.600],
    ["TopMetal1", 1659.980, 89.200],
    ["TopMetal1", 1659.980, 164.800],
    ["TopMetal1", 1659.980, 240.400],
    ["TopMetal1", 1659.980, 316.000],
    ["TopMetal1", 1659.980, 391.600],
    ["TopMetal1", 1659.980, 467.200],
    ["TopMetal1", 1659.980, 542.800],
    ["TopMetal1", 1659.980, 618.400],
    ["TopMetal1", 1659.980, 694.000],
    ["TopMetal1", 1659.980, 769.600],
    ["TopMetal1", 1659.980, 845.200],
    ["TopMetal1", 1659.980, 920.800],
    ["TopMetal1", 1659.980, 996.400],
    ["TopMetal1", 1659.980, 1072.000],
    ["TopMetal1", 1659.980, 1147.600],
    ["TopMetal1", 1659.980, 1223.200],
    ["TopMetal1", 1659.980, 1298.800],
    ["TopMetal1", 1659.980, 1374.400],
    ["TopMetal1", 1659.980, 1450.000],
    ["TopMetal1", 1766.900, 13.600],
    ["TopMetal1", 1766.900, 89.200],
    ["TopMetal1", 1766.900, 164.800],
    ["TopMetal1", 1766.900, 240.400],
    ["TopMetal1", 1766.900, 316.000],
    ["TopMetal1", 1766.900, 391.600],
    ["TopMetal1", 1766.900, 467.200],
    ["TopMetal1", 1766.900, 542.800],
    ["TopMetal1", 1766.900, 618.400],
    ["TopMetal1", 1766.900, 694.000],
    ["TopMetal1", 1766.900, 769.600],
    ["TopMetal1", 1766.900, 845.200],
    ["TopMetal1", 1766.900, 920.800],
    ["TopMetal1", 1766.900, 996.400],
    ["TopMetal1", 1766.900, 1072.000],
    ["TopMetal1", 1766.900, 1147.600],
    ["TopMetal1", 1766.900, 1223.200],
    ["TopMetal1", 1766.900, 1298.800],
    ["TopMetal1", 1766.900, 1374.400],
    ["TopMetal1", 1766.900, 1450.000],
    ["TopMetal1", 1873.820, 13.600],
    ["TopMetal1", 1873.820, 89.200],
    ["TopMetal1", 1873.820, 164.800],
    ["TopMetal1", 1873.820, 240.400],
    ["TopMetal1", 1873.820, 316.000],
    ["TopMetal1", 1873.820, 391.600],
    ["TopMetal1", 1873.820, 467.200],
    ["TopMetal1", 1873.820, 542.800],
    ["TopMetal1", 1873.820, 618.400],
    ["TopMetal1", 1873.820, 694.000],
    ["TopMetal1", 1873.820, 769.600],
    ["TopMetal1", 1873.820, 845.200],
    ["TopMetal1", 1873.820, 920.800],
    ["TopMetal1", 1873.820, 996.400],
    ["TopMetal1", 1873.820, 1072.000],
    ["TopMetal1", 1873.820, 1147.600],
    ["TopMetal1", 1873.820, 1223.200],
    ["TopMetal1", 1873.820, 1298.800],
    ["TopMetal1", 1873.820, 1374.400],
    ["TopMetal1", 1873.820, 1450.000],
    ["TopMetal1", 1980.740, 13.600],
    ["TopMetal1", 1980.740, 89.200],
    ["TopMetal1", 1980.740, 164.800],
    ["TopMetal1", 1980.740, 240.400],
    ["TopMetal1", 1980.740, 316.000],
    ["TopMetal1", 1980.740, 391.600],
    ["TopMetal1", 1980.740, 467.200],
    ["TopMetal1", 1980.740, 542.800],
    ["TopMetal1", 1980.740, 618.400],
    ["TopMetal1", 1980.740, 694.000],
    ["TopMetal1", 1980.740, 769.600],
    ["TopMetal1", 1980.740, 845.200],
    ["TopMetal1", 1980.740, 920.800],
    ["TopMetal1", 1980.740, 996.400],
    ["TopMetal1", 1980.740, 1072.000],
    ["TopMetal1", 1980.740, 1147.600],
    ["TopMetal1", 1980.740, 1223.200],
    ["TopMetal1", 1980.740, 1298.800],
    ["TopMetal1", 1980.740, 1374.400],
    ["TopMetal1", 1980.740, 1450.000],
    ["TopMetal1", 2087.660, 13.600],
    ["TopMetal1", 2087.660, 89.200],
    ["TopMetal1", 2087.660, 164.800],
    ["TopMetal1", 2087.660, 240.400],
    ["TopMetal1", 2087.660, 316.000],
    ["TopMetal1", 2087.660, 391.600],
    ["TopMetal1", 2087.660, 467.200],
    ["TopMetal1", 2087.660, 542.800],
    ["TopMetal1", 2087.660, 618.400],
    ["TopMetal1", 2087.660, 694.000],
    ["TopMetal1", 2087.660, 769.600],
    ["TopMetal1", 2087.660, 845.200],
    ["TopMetal1", 2087.660, 920.800],
    ["TopMetal1", 2087.660, 996.400],
    ["TopMetal1", 2087.660, 1072.000],
    ["TopMetal1", 2087.660, 1147.600],
    ["TopMetal1", 2087.660, 1223.200],
    ["TopMetal1", 2087.660, 1298.800],
    ["TopMetal1", 2087.660, 1374.400],
    ["TopMetal1", 2087.660, 1450.000],
    ["TopMetal1", 2194.580, 13.600],
    ["TopMetal1", 2194.580, 89.200],
    ["TopMetal1", 2194.580, 164.800],
    ["TopMetal1", 2194.580, 240.400],
    ["TopMetal1", 2194.580, 316.000],
    ["TopMetal1", 2194.580, 391.600],
    ["TopMetal1", 2194.580, 467.200],
    ["TopMetal1", 2194.580, 542.800],
    ["TopMetal1", 2194.580, 618.400],
    ["TopMetal1", 2194.580, 694.000],
    ["TopMetal1", 2194.580, 769.600],
    ["TopMetal1", 2194.580, 845.200],
    ["TopMetal1", 2194.580, 920.800],
    ["TopMetal1", 2194.580, 996.400],
    ["TopMetal1", 2194.580, 1072.000],
    ["TopMetal1", 2194.580, 1147.600],
    ["TopMetal1", 2194.580, 1223.200],
    ["TopMetal1", 2194.580, 1298.800],
    ["TopMetal1", 2194.580, 1374.400],
    ["TopMetal1", 2194.580, 1450.000],
    ["TopMetal1", 2268.200, 13.600],
    ["TopMetal1", 2268.200, 89.200],
    ["TopMetal1", 2268.200, 164.800],
    ["TopMetal1", 2268.200, 240.400],
    ["TopMetal1", 2268.200, 316.000],
    ["TopMetal1", 2268.200, 391.600],
    ["TopMetal1", 2268.200, 467.200],
    ["TopMetal1", 2268.200, 542.800],
    ["TopMetal1", 2268.200, 618.400],
    ["TopMetal1", 2268.200, 694.000],
    ["TopMetal1", 2268.200, 769.600],
    ["TopMetal1", 2268.200, 845.200],
    ["TopMetal1", 2268.200, 920.800],
    ["TopMetal1", 2268.200, 996.400],
    ["TopMetal1", 2268.200, 1072.000],
    ["TopMetal1", 2268.200, 1147.600],
    ["TopMetal1", 2268.200, 1223.200],
    ["TopMetal1", 2268.200, 1298.800],
    ["TopMetal1", 2268.200, 1374.400],
    ["TopMetal1", 2268.200, 1450.000],
]
sources.VSS = [
    ["TopMetal1", 41.680, 51.400],
    ["TopMetal1", 41.680, 127.000],
    ["TopMetal1", 41.680, 202.600],
    ["TopMetal1", 41.680, 278.200],
    ["TopMetal1", 41.680, 353.800],
    ["TopMetal1", 41.680, 429.400],
    ["TopMetal1", 41.680, 505.000],
    ["TopMetal1", 41.680, 580.600],
    ["TopMetal1", 41.680, 656.200],
    ["TopMetal1", 41.680, 731.800],
    ["TopMetal1", 41.680, 807.400],
    ["TopMetal1", 41.680, 883.000],
    ["TopMetal1", 41.680, 958.600],
    ["TopMetal1", 41.680, 1034.200],
    ["TopMetal1", 41.680, 1109.800],
    ["TopMetal1", 41.680, 1185.400],
    ["TopMetal1", 41.680, 1261.000],
    ["TopMetal1", 41.680, 1336.600],
    ["TopMetal1", 41.680, 1412.200],
    ["TopMetal1", 41.680, 1487.800],
    ["TopMetal1", 116.680, 51.400],
    ["TopMetal1", 116.680, 127.000],
    ["TopMetal1", 116.680, 202.600],
    ["TopMetal1", 116.680, 278.200],
    ["TopMetal1", 116.680, 353.800],
    ["TopMetal1", 116.680, 429.400],
    ["TopMetal1", 116.680, 505.000],
    ["TopMetal1", 116.680, 580.600],
    ["TopMetal1", 116.680, 656.200],
    ["TopMetal1", 116.680, 731.800],
    ["TopMetal1", 116.680, 807.400],
    ["TopMetal1", 116.680, 883.000],
    ["TopMetal1", 116.680, 958.600],
    ["TopMetal1", 116.680, 1034.200],
    ["TopMetal1", 116.680, 1109.800],
    ["TopMetal1", 116.680, 1185.400],
    ["TopMetal1", 116.680, 1261.000],
    ["TopMetal1", 116.680, 1336.600],
    ["TopMetal1", 116.680, 1412.200],
    ["TopMetal1", 116.680, 1487.800],
    ["TopMetal1", 170.470, 51.400],
    ["TopMetal1", 170.470, 127.000],
    ["TopMetal1", 170.470, 202.600],
    ["TopMetal1", 170.470, 278.200],
    ["TopMetal1", 170.470, 353.800],
    ["TopMetal1", 170.470, 429.400],
    ["TopMetal1", 170.470, 505.000],
    ["TopMetal1", 170.470, 580.600],
    ["TopMetal1", 170.470, 656.200],
    ["TopMetal1", 170.470, 731.800],
    ["TopMetal1", 170.470, 807.400],
    ["TopMetal1", 170.470, 883.000],
    ["TopMetal1", 170.470, 958.600],
    ["TopMetal1", 170.470, 1034.200],
    ["TopMetal1", 170.470, 1109.800],
    ["TopMetal1", 170.470, 1185.400],
    ["TopMetal1", 170.470, 1261.000],
    ["TopMetal1", 170.470, 1336.600],
    ["TopMetal1", 170.470, 1412.200],
    ["TopMetal1", 170.470, 1487.800],
    ["TopMetal1", 216.680, 51.400],
    ["TopMetal1", 216.680, 127.000],
    ["TopMetal1", 216.680, 202.600],
    ["TopMetal1", 216.680, 278.200],
    ["TopMetal1", 216.680, 353.800],
    ["TopMetal1", 216.680, 429.400],
    ["TopMetal1", 216.680, 505.000],
    ["TopMetal1", 216.680, 580.600],
    ["TopMetal1", 216.680, 656.200],
    ["TopMetal1", 216.680, 731.800],
    ["TopMetal1", 216.680, 807.400],
    ["TopMetal1", 216.680, 883.000],
    ["TopMetal1", 216.680, 958.600],
    ["TopMetal1", 216.680, 1034.200],
    ["TopMetal1", 216.680, 1109.800],
    ["TopMetal1", 216.680, 1185.400],
    ["TopMetal1", 216.680, 1261.000],
    ["TopMetal1", 216.680, 1336.600],
    ["TopMetal1", 216.680, 1412.200],
    ["TopMetal1", 216.680, 1487.800],
    ["TopMetal1", 291.680, 51.400],
    ["TopMetal1", 291.680, 127.000],
    ["TopMetal1", 291.680, 202.600],
    ["TopMetal1", 291.680, 278.200],
    ["TopMetal1", 291.680, 353.800],
    ["TopMetal1", 291.680, 429.400],
    ["TopMetal1", 291.680, 505.000],
    ["TopMetal1", 291.680, 580.600],
    ["TopMetal1", 291.680, 656.200],
    ["TopMetal1", 291.680, 731.800],
    ["TopMetal1", 291.680, 807.400],
    ["TopMetal1", 291.680, 883.000],
    ["TopMetal1", 291.680, 958.600],
    ["TopMetal1", 291.680, 1034.200],
    ["TopMetal1", 291.680, 1109.800],
    ["TopMetal1", 291.680, 1185.400],
    ["TopMetal1", 291.680, 1261.000],
    ["TopMetal1", 291.680, 1336.600],
    ["TopMetal1", 291.680, 1412.200],
    ["TopMetal1", 291.680, 1487.800],
    ["TopMetal1", 367.600, 51.400],
    ["TopMetal1", 367.600, 127.000],
    ["TopMetal1", 367.600, 202.600],
    ["TopMetal1", 367.600, 278.200],
    ["TopMetal1", 367.600, 353.800],
    ["TopMetal1", 367.600, 429.400],
    ["TopMetal1", 367.600, 505.000],
    ["TopMetal1", 367.600, 580.600],
    ["TopMetal1", 367.600, 656.200],
    ["TopMetal1", 367.600, 731.800],
    ["TopMetal1", 367.600, 807.400],
    ["TopMetal1", 367.600, 883.000],
    ["TopMetal1", 367.600, 958.600],
    ["TopMetal1", 367.600, 1034.200],
    ["TopMetal1", 367.600, 1109.800],
    ["TopMetal1", 367.600, 1185.400],
    ["TopMetal1", 367.600, 1261.000],
    ["TopMetal1", 367.600, 1336.600],
    ["TopMetal1", 367.600, 1412.200],
    ["TopMetal1", 367.600, 1487.800],
    ["TopMetal1", 442.600, 51.400],
    ["TopMetal1", 442.600, 127.000],
    ["TopMetal1", 442.600, 202.600],
    ["TopMetal1", 442.600, 278.200],
    ["TopMetal1", 442.600, 353.800],
    ["TopMetal1", 442.600, 429.400],
    ["TopMetal1", 442.600, 505.000],
    ["TopMetal1", 442.600, 580.600],
    ["TopMetal1", 442.600, 656.200],
    ["TopMetal1", 442.600, 731.800],
    ["TopMetal1", 442.600, 807.400],
    ["TopMetal1", 442.600, 883.000],
    ["TopMetal1", 442.600, 958.600],
    ["TopMetal1", 442.600, 1034.200],
    ["TopMetal1", 442.600, 1109.800],
    ["TopMetal1", 442.600, 1185.400],
    ["TopMetal1", 442.600, 1261.000],
    ["TopMetal1", 442.600, 1336.600],
    ["TopMetal1", 442.600, 1412.200],
    ["TopMetal1", 442.600, 1487.800],
    ["TopMetal1", 496.390, 51.400],
    ["TopMetal1", 496.390, 127.000],
    ["TopMetal1", 496.390, 202.600],
    ["TopMetal1", 496.390, 278.200],
    ["TopMetal1", 496.390, 353.800],
    ["TopMetal1", 496.390, 429.400],
    ["TopMetal1", 496.390, 505.000],
    ["TopMetal1", 496.390, 580.600],
    ["TopMetal1", 496.390, 656.200],
    ["TopMetal1", 496.390, 731.800],
    ["TopMetal1", 496.390, 807.400],
    ["TopMetal1", 496.390, 883.000],
    ["TopMetal1", 496.390, 958.600],
    ["TopMetal1", 496.390, 1034.200],
    ["TopMetal1", 496.390, 1109.800],
    ["TopMetal1", 496.390, 1185.400],
    ["TopMetal1", 496.390, 1261.000],
    ["TopMetal1", 496.390, 1336.600],
    ["TopMetal1", 496.390, 1412.200],
    ["TopMetal1", 496.390, 1487.800],
    ["TopMetal1", 542.600, 51.400],
    ["TopMetal1", 542.600, 127.000],
    ["TopMetal1", 542.600, 202.600],
    ["TopMetal1", 542.600, 278.200],
    ["TopMetal1", 542.600, 353.800],
    ["TopMetal1", 542.600, 429.400],
    ["TopMetal1", 542.600, 505.000],
    ["TopMetal1", 542.600, 580.600],
    ["TopMetal1", 542.600, 656.200],
    ["TopMetal1", 542.600, 731.800],
    ["TopMetal1", 542.600, 807.400],
    ["TopMetal1", 542.600, 883.000],
    ["TopMetal1", 542.600, 958.600],
    ["TopMetal1", 542.600, 1034.200],
    ["TopMetal1", 542.600, 1109.800],
    ["TopMetal1", 542.600, 1185.400],
    ["TopMetal1", 542.600, 1261.000],
    ["TopMetal1", 542.600, 1336.600],
    ["TopMetal1", 542.600, 1412.200],
    ["TopMetal1", 542.600, 1487.800],
    ["TopMetal1", 617.600, 51.400],
    ["TopMetal1", 617.600, 127.000],
    ["TopMetal1", 617.600, 202.600],
    ["TopMetal1", 617.600, 278.200],
    ["TopMetal1", 617.600, 353.800],
    ["TopMetal1", 617.600, 429.400],
    ["TopMetal1", 617.600, 505.000],
    ["TopMetal1", 617.600, 580.600],
    ["TopMetal1", 617.600, 656.200],
    ["TopMetal1", 617.600, 731.800],
    ["TopMetal1", 617.600, 807.400],
    ["TopMetal1", 617.600, 883.000],
    ["TopMetal1", 617.600, 958.600],
    ["TopMetal1", 617.600, 1034.200],
    ["TopMetal1", 617.600, 1109.800],
    ["TopMetal1", 617.600, 1185.400],
    ["TopMetal1", 617.600, 1261.000],
    ["TopMetal1", 617.600, 1336.600],
    ["TopMetal1", 617.600, 1412.200],
    ["TopMetal1", 617.600, 1487.800],
    ["TopMetal1", 693.520, 51.400],
    ["TopMetal1", 693.520, 127.000],
    ["TopMetal1", 693.520, 202.600],
    ["TopMetal1", 693.520, 278.200],
    ["TopMetal1", 693.520, 353.800],
    ["TopMetal1", 693.520, 429.400],
    ["TopMetal1", 693.520, 505.000],
    ["TopMetal1", 693.520, 580.600],
    ["TopMetal1", 693.520, 656.200],
    ["TopMetal1", 693.520, 731.800],
    ["TopMetal1", 693.520, 807.400],
    ["TopMetal1", 693.520, 883.000],
    ["TopMetal1", 693.520, 958.600],
    ["TopMetal1", 693.520, 1034.200],
    ["TopMetal1", 693.520, 1109.800],
    ["TopMetal1", 693.520, 1185.400],
    ["TopMetal1", 693.520, 1261.000],
    ["TopMetal1", 693.520, 1336.600],
    ["TopMetal1", 693.520, 1412.200],
    ["TopMetal1", 693.520, 1487.800],
    ["TopMetal1", 768.520, 51.400],
    ["TopMetal1", 768.520, 127.000],
    ["TopMetal1", 768.520, 202.600],
    ["TopMetal1", 768.520, 278.200],
    ["TopMetal1", 768.520, 353.800],
    ["TopMetal1", 768.520, 429.400],
    ["TopMetal1", 768.520, 505.000],
    ["TopMetal1", 768.520, 580.600],
    ["TopMetal1", 768.520, 656.200],
    ["TopMetal1", 768.520, 731.800],
    ["TopMetal1", 768.520, 807.400],
    ["TopMetal1", 768.520, 883.000],
    ["TopMetal1", 768.520, 958.600],
    ["TopMetal1", 768.520, 1034.200],
    ["TopMetal1", 768.520, 1109.800],
    ["TopMetal1", 768.520, 1185.400],
    ["TopMetal1", 768.520, 1261.000],
    ["TopMetal1", 768.520, 1336.600],
    ["TopMetal1", 768.520, 1412.200],
    ["TopMetal1", 768.520, 1487.800],
    ["TopMetal1", 822.310, 51.400],
    ["TopMetal1", 822.310, 127.000],
    ["TopMetal1", 822.310, 202.600],
    ["TopMetal1", 822.310, 278.200],
    ["TopMetal1", 822.310, 353.800],
    ["TopMetal1", 822.310, 429.400],
    ["TopMetal1", 822.310, 505.000],
    ["TopMetal1", 822.310, 580.600],
    ["TopMetal1", 822.310, 656.200],
    ["TopMetal1", 822.310, 731.800],
    ["TopMetal1", 822.310, 807.400],
    ["TopMetal1", 822.310, 883.000],
    ["TopMetal1", 822.310, 958.600],
    ["TopMetal1", 822.310, 1034.200],
    ["TopMetal1", 822.310, 1109.800],
    ["TopMetal1", 822.310, 1185.400],
    ["TopMetal1", 822.310, 1261.000],
    ["TopMetal1", 822.310, 1336.600],
    ["TopMetal1", 822.310, 1412.200],
    ["TopMetal1", 822.310, 1487.800],
    ["TopMetal1", 868.520, 51.400],
    ["TopMetal1", 868.520, 127.000],
    ["TopMetal1", 868.520, 202.600],
    ["TopMetal1", 868.520, 278.200],
    ["TopMetal1", 868.520, 353.800],
    ["TopMetal1", 868.520, 429.400],
    ["TopMetal1", 868.520, 505.000],
    ["TopMetal1", 868.520, 580.600],
    ["TopMetal1", 868.520, 656.200],
    ["TopMetal1", 868.520, 731.800],
    ["TopMetal1", 868.520, 807.400],
    ["TopMetal1", 868.520, 883.000],
    ["TopMetal1", 868.520, 958.600],
    ["TopMetal1", 868.520, 1034.200],
    ["TopMetal1", 868.520, 1109.800],
    ["TopMetal1", 868.520, 1185.400],
    ["TopMetal1", 868.520, 1261.000],
    ["TopMetal1", 868.520, 1336.600],
    ["TopMetal1", 868.520, 1412.200],
    ["TopMetal1", 868.520, 1487.800],
    ["TopMetal1", 943.520, 51.400],
    ["TopMetal1", 943.520, 127.000],
    ["TopMetal1", 943.520, 202.600],
    ["TopMetal1", 943.520, 278.200],
    ["TopMetal1", 943.520, 353.800],
    ["TopMetal1", 943.520, 429.400],
    ["TopMetal1", 943.520, 505.000],
    ["TopMetal1", 943.520, 580.600],
    ["TopMetal1", 943.520, 656.200],
    ["TopMetal1", 943.520, 731.800],
    ["TopMetal1", 943.520, 807.400],
    ["TopMetal1", 943.520, 883.000],
    ["TopMetal1", 943.520, 958.600],
    ["TopMetal1", 943.520, 1034.200],
    ["TopMetal1", 943.520, 1109.800],
    ["TopMetal1", 943.520, 1185.400],
    ["TopMetal1", 943.520, 1261.000],
    ["TopMetal1", 943.520, 1336.600],
    ["TopMetal1", 943.520, 1412.200],
    ["TopMetal1", 943.520, 1487.800],
    ["TopMetal1", 1019.440, 51.400],
    ["TopMetal1", 1019.440, 127.000],
    ["TopMetal1", 1019.440, 202.600],
    ["TopMetal1", 1019.440, 278.200],
    ["TopMetal1", 1019.440, 353.800],
    ["TopMetal1", 1019.440, 429.400],
    ["TopMetal1", 1019.440, 505.000],
    ["TopMetal1", 1019.440, 580.600],
    ["TopMetal1", 1019.440, 656.200],
    ["TopMetal1", 1019.440, 731.800],
    ["TopMetal1", 1019.440, 807.400],
    ["TopMetal1", 1019.440, 883.000],
    ["TopMetal1", 1019.440, 958.600],
    ["TopMetal1", 1019.440, 1034.200],
    ["TopMetal1", 1019.440, 1109.800],
    ["TopMetal1", 1019.440, 1185.400],
    ["TopMetal1", 1019.440, 1261.000],
    ["TopMetal1", 1019.440, 1336.600],
    ["TopMetal1", 1019.440, 1412.200],
    ["TopMetal1", 1019.440, 1487.800],
    ["TopMetal1", 1094.440, 51.400],
    ["TopMetal1", 1094.440, 127.000],
    ["TopMetal1", 1094.440, 202.600],
    ["TopMetal1", 1094.440, 278.200],
    ["TopMetal1", 1094.440, 353.800],
    ["TopMetal1", 1094.440, 429.400],
    ["TopMetal1", 1094.440, 505.000],
    ["TopMetal1", 1094.440, 580.600],
    ["TopMetal1", 1094.440, 656.200],
    ["TopMetal1", 1094.440, 731.800],
    ["TopMetal1", 1094.440, 807.400],
    ["TopMetal1", 1094.440, 883.000],
    ["TopMetal1", 1094.440, 958.600],
    ["TopMetal1", 1094.440, 1034.200],
    ["TopMetal1", 1094.440, 1109.800],
    ["TopMetal1", 1094.440, 1185.400],
    ["TopMetal1", 1094.440, 1261.000],
    ["TopMetal1", 1094.440, 1336.600],
    ["TopMetal1", 1094.440, 1412.200],
    ["TopMetal1", 1094.440, 1487.800],
    ["TopMetal1", 1148.230, 51.400],
    ["TopMetal1", 1148.230, 127.000],
    ["TopMetal1", 1148.230, 202.600],
    ["TopMetal1", 1148.230, 278.200],
    ["TopMetal1", 1148.230, 353.800],
    ["TopMetal1", 1148.230, 429.400],
    ["TopMetal1", 1148.230, 505.000],
    ["TopMetal1", 1148.230, 580.600],
    ["TopMetal1", 1148.230, 656.200],
    ["TopMetal1", 1148.230, 731.800],
    ["TopMetal1", 1148.230, 807.400],
    ["TopMetal1", 1148.230, 883.000],
    ["TopMetal1", 1148.230, 958.600],
    ["TopMetal1", 1148.230, 1034.200],
    ["TopMetal1", 1148.230, 1109.800],
    ["TopMetal1", 1148.230, 1185.400],
    ["TopMetal1", 1148.230, 1261.000],
    ["TopMetal1", 1148.230, 1336.600],
    ["TopMetal1", 1148.230, 1412.200],
    ["TopMetal1", 1148.230, 1487.800],
    ["TopMetal1", 1194.440, 51.400],
    ["TopMetal1", 1194.440, 127.000],
    ["TopMetal1", 1194.440, 202.600],
    ["TopMetal1", 1194.440, 278.200],
    ["TopMetal1", 1194.440, 353.800],
    ["TopMetal1", 1194.440, 429.400],
    ["TopMetal1", 1194.440, 505.000],
    ["TopMetal1", 1194.440, 580.600],
    ["TopMetal1", 1194.440, 656.200],
    ["TopMetal1", 1194.440, 731.800],
    ["TopMetal1", 1194.440, 807.400],
    ["TopMetal1", 1194.440, 883.000],
    ["TopMetal1", 1194.440, 958.600],
    ["TopMetal1", 1194.440, 1034.200],
    ["TopMetal1", 1194.440, 1109.800],
    ["TopMetal1", 1194.440, 1185.400],
    ["TopMetal1", 1194.440, 1261.000],
    ["TopMetal1", 1194.440, 1336.600],
    ["TopMetal1", 1194.440, 1412.200],
    ["TopMetal1", 1194.440, 1487.800],
    ["TopMetal1", 1269.440, 51.400],
    ["TopMetal1", 1269.440, 127.000],
    ["TopMetal1", 1269.440, 202.600],
    ["TopMetal1", 1269.440, 278.200],
    ["TopMetal1", 1269.440, 353.800],
    ["TopMetal1", 1269.440, 429.400],
    ["TopMetal1", 1269.440, 505.000],
    ["TopMetal1", 1269.440, 580.600],
    ["TopMetal1", 1269.440, 656.200],
    ["TopMetal1", 1269.440, 731.800],
    ["TopMetal1", 1269.440, 807.400],
    ["TopMetal1", 1269.440, 883.000],
    ["TopMetal1", 1269.440, 958.600],
    ["TopMetal1", 1269.440, 1034.200],
    ["TopMetal1", 1269.440, 1109.800],
    ["TopMetal1", 1269.440, 1185.400],
    ["TopMetal1", 1269.440, 1261.000],
    ["TopMetal1", 1269.440, 1336.600],
    ["TopMetal1", 1269.440, 1412.200],
    ["TopMetal1", 1269.440, 1487.800],
    ["TopMetal1", 1356.530, 51.400],
    ["TopMetal1", 1356.530, 127.000],
    ["TopMetal1", 1356.530, 202.600],
    ["TopMetal1", 1356.530, 278.200],
    ["TopMetal1", 1356.530, 353.800],
    ["TopMetal1", 1356.530, 429.400],
    ["TopMetal1", 1356.530, 505.000],
    ["TopMetal1", 1356.530, 580.600],
    ["TopMetal1", 1356.530, 656.200],
    ["TopMetal1", 1356.530, 731.800],
    ["TopMetal1", 1356.530, 807.400],
    ["TopMetal1", 1356.530, 883.000],
    ["TopMetal1", 1356.530, 958.600],
    ["TopMetal1", 1356.530, 1034.200],
    ["TopMetal1", 1356.530, 1109.800],
    ["TopMetal1", 1356.530, 1185.400],
    ["TopMetal1", 1356.530, 1261.000],
    ["TopMetal1", 1356.530, 1336.600],
    ["TopMetal1", 1356.530, 1412.200],
    ["TopMetal1", 1356.530, 1487.800],
    ["TopMetal1", 1455.140, 51.400],
    ["TopMetal1", 1455.140, 127.000],
    ["TopMetal1", 1455.140, 202.600],
    ["TopMetal1", 1455.140, 278.200],
    ["TopMetal1", 1455.140, 353.800],
    ["TopMetal1", 1455.140, 429.400],
    ["TopMetal1", 1455.140, 505.000],
    ["TopMetal1", 1455.140, 580.600],
    ["TopMetal1", 1455.140, 656.200],
    ["TopMetal1", 1455.140, 731.800],
    ["TopMetal1", 1455.140, 807.400],
    ["TopMetal1", 1455.140, 883.000],
    ["TopMetal1", 1455.140, 958.600],
    ["TopMetal1", 1455.140, 1034.200],
    ["TopMetal1", 1455.140, 1109.800],
    ["TopMetal1", 1455.140, 1185.400],
    ["TopMetal1", 1455.140, 1261.000],
    ["TopMetal1", 1455.140, 1336.600],
    ["TopMetal1", 1455.140, 1412.200],
    ["TopMetal1", 1455.140, 1487.800],
    ["TopMetal1", 1562.060, 51.400],
    ["TopMetal1", 1562.060, 127.000],
    ["TopMetal1", 1562.060, 202.600],
    ["TopMetal1", 1562.060, 278.200],
    ["TopMetal1", 1562.060, 353.800],
    ["TopMetal1", 1562.060, 429.400],
    ["TopMetal1", 1562.060, 505.000],
    ["TopMetal1", 1562.060, 580.600],
    ["TopMetal1", 1562.060, 656.200],
    ["TopMetal1", 1562.060, 731.800],
    ["TopMetal1", 1562.060, 807.400],
    ["TopMetal1", 1562.060, 883.000],
    ["TopMetal1", 1562.060, 958.600],
    ["TopMetal1", 1562.060, 1034.200],
    ["TopMetal1", 1562.060, 1109.800],
    ["TopMetal1", 1562.060, 1185.400],
    ["TopMetal1", 1562.060, 1261.000],
    ["TopMetal1", 1562.060, 1336.600],
    ["TopMetal1", 1562.060, 1412.200],
    ["TopMetal1", 1562.060, 1487.800],
    ["TopMetal1", 1668.980, 51.400],
    ["TopMetal1", 1668.980, 127.000],
    ["TopMetal1", 1668.980, 202.600],
    ["TopMetal1", 1668.980, 278.200],
    ["TopMetal1", 1668.980, 353.800],
    ["TopMetal1", 1668.980, 429.400],
    ["TopMetal1", 1668.980, 505.000],
    ["TopMetal1", 1668.980, 580.600],
    ["TopMetal1", 1668.980, 656.200],
    ["TopMetal1", 1668.980, 731.800],
    ["TopMetal1", 1668.980, 807.400],
    ["TopMetal1", 1668.980, 883.000],
    ["TopMetal1", 1668.980, 958.600],
    ["TopMetal1", 1668.980, 1034.200],
    ["TopMetal1", 1668.980, 1109.800],
    ["TopMetal1", 1668.980, 1185.400],
    ["TopMetal1", 1668.980, 1261.000],
    ["TopMetal1", 1668.980, 1336.600],
    ["TopMetal1", 1668.980, 1412.200],
    ["TopMetal1", 1668.980, 1487.800],
    ["TopMetal1", 1775.900, 51.400],
    ["TopMetal1", 1775.900, 127.000],
    ["TopMetal1", 1775.900, 202.600],
    ["TopMetal1", 1775.900, 278.200],
    ["TopMetal1", 1775.900, 353.800],
    ["TopMetal1", 1775.900, 429.400],
    ["TopMetal1", 1775.900, 505.000],
    ["TopMetal1", 1775.900, 580.600],
    ["TopMetal1", 1775.900, 656.200],
    ["TopMetal1", 1775.900, 731.800],
    ["TopMetal1", 1775.900, 807.400],
    ["TopMetal1", 1775.900, 883.000],
    ["TopMetal1", 1775.900, 958.600],
    ["TopMetal1", 1775.900, 1034.200],
    ["TopMetal1", 1775.900, 1109.800],
    ["TopMetal1", 1775.900, 1185.400],
    ["TopMetal1", 1775.900, 1261.000],
    ["TopMetal1", 1775.900, 1336.600],
    ["TopMetal1", 1775.900, 1412.200],
    ["TopMetal1", 1775.900, 1487.800],
    ["TopMetal1", 1882.820, 51.400],
    ["TopMetal1", 1882.820, 127.000],
    ["TopMetal1", 1882.820, 202.600],
    ["TopMetal1", 1882.820, 278.200],
    ["TopMetal1", 1882.820, 353.800],
    ["TopMetal1", 1882.820, 429.400],
    ["TopMetal1", 1882.820, 505.000],
    ["TopMetal1", 1882.820, 580.600],
    ["TopMetal1", 1882.820, 656.200],
    ["TopMetal1", 1882.820, 731.800],
    ["TopMetal1", 1882.820, 807.400],
    ["TopMetal1", 1882.820, 883.000],
    ["TopMetal1", 1882.820, 958.600],
    ["TopMetal1", 1882.820, 1034.200],
    ["TopMetal1", 1882.820, 1109.800],
    ["TopMetal1", 1882.820, 1185.400],
    ["TopMetal1", 1882.820, 1261.000],
    ["TopMetal1", 1882.820, 1336.600],
    ["TopMetal1", 1882.820, 1412.200],
    ["TopMetal1", 1882.820, 1487.800],
    ["TopMetal1", 1989.740, 51.400],
    ["TopMetal1", 1989.740, 127.000],
    ["TopMetal1", 1989.740, 202.600],
    ["TopMetal1", 1989.740, 278.200],
    ["TopMetal1", 1989.740, 353.800],
    ["TopMetal1", 1989.740, 429.400],
    ["TopMetal1", 1989.740, 505.000],
    ["TopMetal1", 1989.740, 580.600],
    ["TopMetal1", 1989.740, 656.200],
    ["TopMetal1", 1989.740, 731.800],
    ["TopMetal1", 1989.740, 807.400],
    ["TopMetal1", 1989.740, 883.000],
    ["TopMetal1", 1989.740, 958.600],
    ["TopMetal1", 1989.740, 1034.200],
    ["TopMetal1", 1989.740, 1109.800],
    ["TopMetal1", 1989.740, 1185.400],
    ["TopMetal1", 1989.740, 1261.000],
    ["TopMetal1", 1989.740, 1336.600],
    ["TopMetal1", 1989.740, 1412.200],
    ["TopMetal1", 1989.740, 1487.800],
    ["TopMetal1", 2096.660, 51.400],
    ["TopMetal1", 2096.660, 127.000],
    ["TopMetal1", 2096.660, 202.600],
    ["TopMetal1", 2096.660, 278.200],
    ["TopMetal1", 2096.660, 353.800],
    ["TopMetal1", 2096.660, 429.400],
    ["TopMetal1", 2096.660, 505.000],
    ["TopMetal1", 2096.660, 580.600],
    ["TopMetal1", 2096.660, 656.200],
    ["TopMetal1", 2096.660, 731.800],
    ["TopMetal1", 2096.660, 807.400],
    ["TopMetal1", 2096.660, 883.000],
    ["TopMetal1", 2096.660, 958.600],
    ["TopMetal1", 2096.660, 1034.200],
    ["TopMetal1", 2096.660, 1109.800],
    ["TopMetal1", 2096.660, 1185.400],
    ["TopMetal1", 2096.660, 1261.000],
    ["TopMetal1", 2096.660, 1336.600],
    ["TopMetal1", 2096.660, 1412.200],
    ["TopMetal1", 2096.660, 1487.800],
    ["TopMetal1", 2203.580, 51.400],
    ["TopMetal1", 2203.580, 127.000],
    ["TopMetal1", 2203.580, 202.600],
    ["TopMetal1", 2203.580, 278.200],
    ["TopMetal1", 2203.580, 353.800],
    ["TopMetal1", 2203.580, 429.400],
    ["TopMetal1", 2203.580, 505.000],
    ["TopMetal1", 2203.580, 580.600],
    ["TopMetal1", 2203.580, 656.200],
    ["TopMetal1", 2203.580, 731.800],
    ["TopMetal1", 2203.580, 807.400],
    ["TopMetal1", 2203.580, 883.000],
    ["TopMetal1", 2203.580, 958.600],
    ["TopMetal1", 2203.580, 1034.200],
    ["TopMetal1", 2203.580, 1109.800],
    ["TopMetal1", 2203.580, 1185.400],
    ["TopMetal1", 2203.580, 1261.000],
    ["TopMetal1", 2203.580, 1336.600],
    ["TopMetal1", 2203.580, 1412.200],
    ["TopMetal1", 2203.580, 1487.800],
    ["TopMetal1", 2277.200, 51.400],
    ["TopMetal1", 2277.200, 127.000],
    ["TopMetal1", 2277.200, 202.600],
    ["TopMetal1", 2277.200, 278.200],
    ["TopMetal1", 2277.200, 353.800],
    ["TopMetal1", 2277.200, 429.400],
    ["TopMetal1", 2277.200, 505.000],
    ["TopMetal1", 2277.200, 580.600],
    ["TopMetal1", 2277.200, 656.200],
    ["TopMetal1", 2277.200, 731.800],
    ["TopMetal1", 2277.200, 807.400],
    ["TopMetal1", 2277.200, 883.000],
    ["TopMetal1", 2277.200, 958.600],
    ["TopMetal1", 2277.200, 1034.200],
    ["TopMetal1", 2277.200, 1109.800],
    ["TopMetal1", 2277.200, 1185.400],
    ["TopMetal1", 2277.200, 1261.000],
    ["TopMetal1", 2277.200, 1336.600],
    ["TopMetal1", 2277.200, 1412.200],
    ["TopMetal1", 2277.200, 1487.800],
]
