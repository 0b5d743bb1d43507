# ===========================================================================
# acic_rel20.toml  Sign-off configuration of release 2.0 of acic
# ===========================================================================
include = "signoff/acic_rel12.limits.toml"
design = "eco/design_rel20.json"
patience = 4

related_clocks = [["clk", "cfg_clk"]]

# Release 1.2's function, implemented again with the clock tree planned
# for power
[files]
synth = "build/acic_rel20/synth.v"
odb   = "build/acic_rel20/6_final.odb"
gds   = "build/acic_rel20/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/acic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acic_shift.sdc"]

# Kit macros, each with the kit's own Liberty at every corner
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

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

# The workload, mode, corner and window of release 1.2's sign-off
[power]
workload = "+test=workload +cases=build/acic_rel20/source/tests/cases"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# A drop-in for release 1.2 at the chip top
[frozen]
start  = "build/acic_rel12/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.2 at the chip top without a change of its pins or outline"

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

# Goals against release 1.2's sign-off S33: a tenth less power, no margin
# thinner and no more cell area
[[goal]]
figure = "power_mw"
max = 38.0

[[goal]]
figure = "setup_slack_ns"
min = 0.034

[[goal]]
figure = "hold_slack_ns"
min = 0.040

[[goal]]
figure = "cell_area_um2"
max = 956762

# Hand-off views of release 2.0, committed from its release build
[[rebuilt]]
committed = "views/release_2_0/acic.lef"
built     = "build/acic_rel20/views/acic.lef"

[[rebuilt]]
committed = "views/release_2_0/acic_slow.lib"
built     = "build/acic_rel20/views/acic_slow.lib"

[[rebuilt]]
committed = "views/release_2_0/acic_typ.lib"
built     = "build/acic_rel20/views/acic_typ.lib"

[[rebuilt]]
committed = "views/release_2_0/acic_fast.lib"
built     = "build/acic_rel20/views/acic_fast.lib"
