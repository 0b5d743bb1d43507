# ===========================================================================
# eco.tcl  Timing ECO on the routed block
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/channels.tcl

# ECO_SKIP=1 passes the routed database on unchanged, for a run that has
# no time for the ECO; the report says so.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP)} {
    set file [open $report_dir/eco_timing.txt w]
    puts $file "not applied: ECO_SKIP=1; 5_route.odb goes on unchanged"
    close $file
    file copy -force $build_dir/5_route.odb $build_dir/5_3_eco.odb
    file mtime $build_dir/5_3_eco.odb [clock seconds]
    exit
}

read_kit
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block      [ord::get_db_block]
set rcx_rules  $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction at each corner's capacitance, as sign-off scales it, read back
proc extract_corners {tag} {
    extract_parasitics -ext_model_file $::rcx_rules
    set applied 1.0
    foreach corner $::corners {
        set scale [dict get $::corner_cap_scale $corner]
        set factor [expr {$scale / $applied}]
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        set applied $scale
        write_spef $::build_dir/eco_${tag}_$corner.spef
    }
    foreach corner $::corners {
        read_spef -corner $corner $::build_dir/eco_${tag}_$corner.spef
    }
}

proc report_eco {tag} {
    set file [open $::report_dir/eco_timing.txt a]
    foreach corner $::corners {
        puts $file [format "%-8s %-6s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $tag $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
    close $file
}

# ---------------------------------------------------------------------------
# Extracted timing before the change
# ---------------------------------------------------------------------------
file delete -force $report_dir/eco_timing.txt
extract_corners before
report_eco before
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $report_dir/eco_paths_before.txt

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
remove_fillers
global_route -start_incremental


repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 5
repair_timing -hold  -hold_margin 0.02 -max_buffer_percent 2

# Unchanged cells stay where they are during legalization.
set touched_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend touched_insts $inst
    }
}
# New buffers that repair dropped over the stack or into a fence they do
# not serve go to the channel mouths, since the locked design leaves them
# no legal site within reach there.
channel_join
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
utl::report "ECO: [llength $touched_insts] new or resized cells"

# The router keeps old wires on nets whose pins moved, so they are cleared.
set touched_nets [dict create]
foreach inst $touched_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "ECO: [dict size $touched_nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route, antennas and fill
# ---------------------------------------------------------------------------
set route_arguments [list -output_drc $report_dir/eco_drc.rpt -verbose 1]

# The router can stop on untouched nets into SRAM or block pins with a
# non-orthogonal wire (DRT-1010, trial T1). Those nets lose their wires and
# the route runs again once. On T1 the second route stopped on other such
# nets, so a route that fails again leaves the ECO out: the routed
# database goes on unchanged, and the report says so.
proc eco_route {arguments} {
    for {set attempt 0} {$attempt < 2} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set messages [utl::teeStringEnd]
        if {!$failed} {
            return 1
        }
        set nets [lmap {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $messages] {set name}]
        set nets [lsort -unique $nets]
        if {[llength $nets] == 0} {
            error "eco: detailed route failed: $message"
        }
        foreach name $nets {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::warn FLW 3 "ECO: detailed route stopped on [llength $nets] nets with non-orthogonal wires"
    }
    return 0
}
if {![eco_route $route_arguments]} {
    set file [open $report_dir/eco_timing.txt a]
    puts $file "not applied: the ECO's detailed route stopped twice on non-orthogonal wires (DRT-1010); 5_route.odb goes on unchanged"
    close $file
    file copy -force $build_dir/5_route.odb $build_dir/5_3_eco.odb
    file mtime $build_dir/5_3_eco.odb [clock seconds]
    utl::warn FLW 4 "ECO not applied, the routed database goes on unchanged"
    exit
}
# Diodes only: jumpers rewrite routed wires through the global router,
# which stopped on the routed database (DRT-1010, trial T1). A repair
# that fails ends the rounds, and any antenna left stops the flow below.
set antenna_nets [check_antennas]
for {set round 0} {$round < 4 && $antenna_nets} {incr round} {
    set boxes [channel_lift]
    set failed [catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only} message]
    channel_put_back $boxes
    if {$failed} {
        utl::warn FLW 2 "ECO antenna repair round $round failed: $message"
        break
    }
    if {![eco_route $route_arguments]} {
        error "eco: detailed route after antenna repair failed"
    }
    set antenna_nets [check_antennas]
    utl::report "ECO antenna round $round: $antenna_nets nets left"
}
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/eco_antennas.rpt

# ---------------------------------------------------------------------------
# Extracted timing after the change
# ---------------------------------------------------------------------------
extract_corners after
report_eco after
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $report_dir/eco_paths_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt

write_db $build_dir/5_3_eco.odb
if {$antenna_nets} {
    error "eco: $antenna_nets antenna nets remain, see $report_dir/eco_antennas.rpt"
}
