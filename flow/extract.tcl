# ===========================================================================
# extract.tcl  Corner parasitics of a routed database
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_db $::env(EXTRACT_DB)

# Each corner at its capacitance as sign-off scales it
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set applied 1.0
foreach corner $corners {
    set scale  [dict get $corner_cap_scale $corner]
    # adjust_rc scales the extracted values, not the last adjustment: release
    # 1.0's fast files hold 0.786 times the nominal capacitance (run record
    # R19), and from release 2.0 on each corner takes its own scale.
    set factor [expr {$flow_release eq "1.0" ? $scale / $applied : $scale}]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set applied $scale
    write_spef $::env(EXTRACT_SPEF)_$corner.spef
}
