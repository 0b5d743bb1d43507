# AMCHUR-ACIC sign-off limits from release 1.2 on: the block's limits of
# release 1.0, with every corner timed on the kit's current standard-cell
# library (IHP SG13G2 sg13g2_stdcell, revision 0.1.4, whose input pins
# carry capacitance ranges). The SRAM views stay the kit's.
include = "signoff/acic.limits.toml"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
