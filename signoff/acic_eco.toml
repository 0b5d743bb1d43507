# ===========================================================================
# acic_eco.toml  Sign-off configuration of release 1.1 of acic
# ===========================================================================
include = "signoff/acic.limits.toml"
design = "eco/design.json"
patience = 4

related_clocks = [["clk", "cfg_clk"]]

# The patched RTL synthesized, and release 1.0's final database with the
# change
[files]
synth = "build/acic_eco/synth.v"
odb   = "build/acic_eco/6_final.odb"
gds   = "build/acic_eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/acic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acic_shift.sdc"]

# Kit macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, so scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "reset pins reach only their two-flop synchronizers"

[power]
workload = "+test=workload +cases=build/acic_eco/source/tests/cases"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# Ports and bits that the interface specification ignores or fixes
[[allow]]
what   = "unread_input"
names  = ["s_axil_awprot", "s_axil_arprot", "s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]",
          "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[26]", "s_axis_tdata[27]",
          "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tuser[7]"]
reason = "the AXI4-Lite protection attributes, the unused sample bits and TUSER bit 7 are ignored by the interface specification"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tuser[7]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the interface specification fixes these bits at zero: TUSER bit 7, and the low response bit, since only OKAY and SLVERR are answered"

# Release 1.0's layout, which the change must keep
[frozen]
start  = "build/acic/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Placement: the 14 gates that formed bits 11:5 of release 1.0's quality
# word (read data and the SECOND state) feed nothing once those bits take
# the count, and are removed. Clock tree: the 14 new flops join leaf nets.
except = [
          "_52918_", "_52919_", "_52920_", "_52921_", "_52922_", "_52923_", "_52924_",
          "_52925_", "_52926_", "_52927_", "_52928_", "_52929_", "_52930_", "_52931_",
          "u_detector.u_stream_out.active[23]$_DFF_P_", "u_detector.u_stream_out.active[24]$_DFF_P_",
          "u_detector.u_stream_out.active[25]$_DFF_P_", "u_detector.u_stream_out.active[26]$_DFF_P_",
          "u_detector.u_stream_out.active[27]$_DFF_P_", "u_detector.u_stream_out.active[28]$_DFF_P_",
          "u_detector.u_stream_out.active[29]$_DFF_P_", "u_detector.u_stream_out.weak_count[0]$_DFFE_PN0P_",
          "u_detector.u_stream_out.weak_count[1]$_DFFE_PN0P_", "u_detector.u_stream_out.weak_count[2]$_DFFE_PN0P_",
          "u_detector.u_stream_out.weak_count[3]$_DFFE_PN0P_", "u_detector.u_stream_out.weak_count[4]$_DFFE_PN0P_",
          "u_detector.u_stream_out.weak_count[5]$_DFFE_PN0P_", "u_detector.u_stream_out.weak_count[6]$_DFFE_PN0P_",
]
reason = "the change removes the 14 gates of release 1.0's quality word bits 11:5, which then feed nothing, and adds 14 flops to the clock tree: the weak-decision count and its capture in the quality word"

# Size of the change, from the cone plan of flow/eco_cones.py: 40 copied
# gates and 14 new flops (54 cells) with 210 signal pins, and 7 register
# inputs joined to new signals. Hold and sizing may add half as many cells
# again, no start cell may move, and at most one net per signal pin of the
# change is routed again.
[[goal]]
figure = "cells_added"
max = 81

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 217

# Hand-off views
[[rebuilt]]
committed = "views/release_1_1/acic.lef"
built     = "build/acic_eco/views/acic.lef"

[[rebuilt]]
committed = "views/release_1_1/acic_slow.lib"
built     = "build/acic_eco/views/acic_slow.lib"

[[rebuilt]]
committed = "views/release_1_1/acic_typ.lib"
built     = "build/acic_eco/views/acic_typ.lib"

[[rebuilt]]
committed = "views/release_1_1/acic_fast.lib"
built     = "build/acic_eco/views/acic_fast.lib"
