# ===========================================================================
# repair.tcl  Removal of chained rebuffer cells
# ===========================================================================

# repair_timing can string long chains of single-drive rebuffer cells on
# one path and then give up on it (22 in a row, 2.4 ns, on a lane path of
# R11's clock stage). Every rebuffer cell driven by another is removed, and
# the names of the nets that it touched are returned.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]]} {
                    lappend chained [$inst getName]
                }
            }
        }
    }
    set chained [lsort -unique $chained]
    set nets {}
    foreach name $chained {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    utl::report "Rebuffer cells in chains: [llength $chained]"
    # An empty list would strip every buffer, the clock tree too.
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
    return [lsort -unique $nets]
}
