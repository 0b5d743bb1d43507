# ===========================================================================
# corner_session.tcl  One corner loaded as sign-off loads it
# ===========================================================================
# The kit's Liberty of the one corner, then the parasitics, then the
# mode's constraints, in the order that sign-off reads them.

proc load_corner {corner database spef sdc} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
    define_corners $corner
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    set_thread_count $::threads
    read_db $database
    read_spef -corner $corner $spef
    set ::clock_tree_built 1
    read_sdc $sdc
}
