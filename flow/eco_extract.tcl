# ===========================================================================
# eco_extract.tcl  Corner parasitics of an ECO database, as sign-off scales
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_db $::env(EXTRACT_DB)

# ---------------------------------------------------------------------------
# Nominal extraction
# ---------------------------------------------------------------------------
# The kit's OpenRCX rules, the file that sign-off reads
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(EXTRACT_SPEF)_typ.spef
write_spef $nominal

# ---------------------------------------------------------------------------
# Corner files
# ---------------------------------------------------------------------------
# Each corner is the nominal file with its capacitance unit scaled, which
# is how sign-off writes its own corners. adjust_rc is not used, because
# it scales the extraction as first read, not as last adjusted: the
# relative factors of extract.tcl gave a fast corner at 0.786 times
# nominal, not 0.88.
foreach corner {slow fast} {
    set scale [dict get $corner_cap_scale $corner]
    set source [open $nominal r]
    set target [open $::env(EXTRACT_SPEF)_$corner.spef w]
    fconfigure $source -translation binary
    fconfigure $target -translation binary
    set found 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $target "*C_UNIT $scale PF"
            set found 1
            break
        }
        if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} break
        puts $target $line
    }
    if {!$found} {
        close $source
        close $target
        file delete $::env(EXTRACT_SPEF)_$corner.spef
        error "eco_extract: $nominal has no header line *C_UNIT 1 PF"
    }
    fcopy $source $target
    close $source
    close $target
    utl::report "ECO extraction: $corner at [format %.2f $scale] times nominal capacitance"
}
