# ===========================================================================
# eco.tcl  Timing ECO on the routed block
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/channels.tcl
source $flow_dir/antennas.tcl
source $flow_dir/skew.tcl
source $flow_dir/opens.tcl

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
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction runs in a session of its own, and only its SPEF is read back.
# Extraction orders the wires of the database it runs on into paths with
# junctions and drops the router's patch shapes. The detailed router then
# reads a turn in such a path that ends flush on an SRAM or block pin as a
# diagonal wire and stops (DRT-1010), so this session never extracts.
proc extract_corners {database tag} {
    set ::env(EXTRACT_DB)   $database
    set ::env(EXTRACT_SPEF) $::build_dir/eco_$tag
    file mkdir $::build_dir/logs
    exec openroad -no_splash -exit $::flow_dir/extract.tcl > $::build_dir/logs/eco_extract_$tag.log 2>@1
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
# Trunk without its rule
# ---------------------------------------------------------------------------
# The detailed router's ECO passes reroute trunk nets beside the changes,
# and on nets of the clock_trunk rule they left 32 nets open and stubs
# under the minimum area on Metal3 to Metal5 (sign-off run S5 on R15). The
# trunk therefore gives up its rule and is routed again, ahead of the
# extraction that the ECO works from.
set ruled_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ruled_nets $net
    }
}
global_route -start_incremental
foreach net $ruled_nets {
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/eco_trunk_drc.rpt -verbose 1
utl::report "ECO: [llength $ruled_nets] trunk nets routed again without their rule"
write_db $build_dir/5_2_eco_trunk.odb

# ---------------------------------------------------------------------------
# Extracted timing before the change
# ---------------------------------------------------------------------------
file delete -force $report_dir/eco_timing.txt
extract_corners $build_dir/5_2_eco_trunk.odb before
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

# Setup is repaired by sizing alone. A swapped or cloned cell, or the
# driver of a removed buffer, keeps its master and so its wires, which
# would then end on pins that another net now owns.
repair_design -slew_margin 5 -cap_margin 5
delay_capture_clocks
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 5 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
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

# A detailed route that fails leaves the ECO out: the routed database goes
# on unchanged, and the report says so.
proc eco_left_out {message} {
    set file [open $::report_dir/eco_timing.txt a]
    puts $file "not applied: the ECO's detailed route failed ($message); 5_route.odb goes on unchanged"
    close $file
    file copy -force $::build_dir/5_route.odb $::build_dir/5_3_eco.odb
    file mtime $::build_dir/5_3_eco.odb [clock seconds]
    utl::warn FLW 4 "ECO not applied, the routed database goes on unchanged"
    exit
}
if {[catch {detailed_route {*}$route_arguments} message]} {
    eco_left_out $message
}

# Diodes only, because jumpers would rewrite routed wires through the
# global router. A repair that fails ends the rounds, and any antenna left
# stops the flow below. The repair's own global route must be allowed the
# congestion that the routed design shows it, or the detailed router
# refuses its guides (DRT-0352 in R12's ECO).
set antenna_nets [check_antennas]
for {set round 0} {$round < 4 && $antenna_nets} {incr round} {
    set failed [catch {repair_channel_antennas -iterations 1 -ratio_margin 10 -diode_only -allow_congestion} message]
    if {$failed} {
        utl::warn FLW 2 "ECO antenna repair round $round failed: $message"
        break
    }
    if {[catch {detailed_route {*}$route_arguments} message]} {
        eco_left_out $message
    }
    set antenna_nets [check_antennas]
    utl::report "ECO antenna round $round: $antenna_nets nets left"
}
reroute_split_nets $route_arguments
set antenna_nets [check_antennas]
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $report_dir/eco_antennas.rpt
write_db $build_dir/5_3_eco.odb

# ---------------------------------------------------------------------------
# Extracted timing after the change
# ---------------------------------------------------------------------------
extract_corners $build_dir/5_3_eco.odb after
report_eco after
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $report_dir/eco_paths_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt

if {$antenna_nets} {
    error "eco: $antenna_nets antenna nets remain, see $report_dir/eco_antennas.rpt"
}
