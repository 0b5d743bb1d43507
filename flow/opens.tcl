# ===========================================================================
# opens.tcl  Nets that extraction splits, routed again without their rule
# ===========================================================================

# Drivers whose extracted net leaves a load apart from them, read from the
# annotation report of a SPEF extracted in a session of its own
proc split_nets {tag} {
    set database $::build_dir/eco_$tag.odb
    write_db $database
    set ::env(EXTRACT_DB)   $database
    set ::env(EXTRACT_SPEF) $::build_dir/eco_$tag
    exec openroad -no_splash -exit $::flow_dir/extract.tcl > $::build_dir/logs/eco_extract_$tag.log 2>@1
    file delete $database
    read_spef -corner slow $::build_dir/eco_${tag}_slow.spef

    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set report [utl::redirectStringEnd]
    set block [ord::get_db_block]
    set nets [dict create]
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
            set section [expr {$partial eq "" ? "none" : "partial"}]
            continue
        }
        # Drivers stand one space in, their missing loads two
        if {$section ne "partial" || ![regexp {^ (\S+)$} $line -> pin]} continue
        set cut  [string last / $pin]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]]
        if {$inst eq "NULL"} {
            error "opens: driver $pin of a split net is not in the database"
        }
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

# The ECO's detailed route left rerouted nets of the trunk rule in pieces
# that extraction did not join (R15, R16). A net that extraction splits
# after the ECO's routing loses any rule and is routed again from scratch,
# and one still split then stops the stage.
proc reroute_split_nets {route_arguments} {
    set nets [split_nets split]
    utl::report "Opens: [llength $nets] nets split in extraction"
    if {![llength $nets]} {
        return 0
    }
    global_route -start_incremental
    foreach net $nets {
        utl::report "Opens: routing [$net getName] again"
        $net setNonDefaultRule NULL
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_arguments

    set left [split_nets split_after]
    if {[llength $left]} {
        error "opens: [llength $left] nets are still split after routing again, first [[lindex $left 0] getName]"
    }
    return [llength $nets]
}
