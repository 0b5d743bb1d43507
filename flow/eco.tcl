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

# ---------------------------------------------------------------------------
# Steps of a round
# ---------------------------------------------------------------------------
proc eco_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Unchanged cells stay where they are during legalization. The router
# keeps old wires on nets whose pins changed or moved, so those are cleared,
# with the nets named by the caller.
proc eco_legalize {before extra_nets} {
    set block [ord::get_db_block]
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
    # New buffers that repair dropped over the stack or into a fence they
    # do not serve go to the channel mouths, since the locked design leaves
    # them no legal site within reach there.
    channel_join
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    utl::report "ECO: [llength $touched_insts] new or resized cells"

    set touched_nets [dict create]
    foreach inst $touched_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    foreach name $extra_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched_nets $name $net
        }
    }
    foreach net [dict values $touched_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::report "ECO: [dict size $touched_nets] nets to route again"
    global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/eco_congestion.rpt
}

# A detailed route that fails leaves the round out: the database before it
# goes on unchanged, and the report says so.
proc eco_left_out {message fallback} {
    set file [open $::report_dir/eco_timing.txt a]
    puts $file "not applied: the ECO's detailed route failed ($message); [file tail $fallback] goes on unchanged"
    close $file
    file copy -force $fallback $::build_dir/5_3_eco.odb
    file mtime $::build_dir/5_3_eco.odb [clock seconds]
    utl::warn FLW 4 "ECO round not applied, [file tail $fallback] goes on unchanged"
    exit
}

# Detailed route, then antenna repair by diodes only, because jumpers would
# rewrite routed wires through the global router. A repair that fails ends
# the rounds, and any antenna left stops the flow at the end. The repair's
# own global route must be allowed the congestion that the routed design
# shows it, or the detailed router refuses its guides (DRT-0352 in R12's
# ECO). Nets that extraction then splits are routed again.
proc eco_route {fallback} {
    set route_arguments [list -output_drc $::report_dir/eco_drc.rpt -verbose 1]
    if {[catch {detailed_route {*}$route_arguments} message]} {
        eco_left_out $message $fallback
    }
    set antenna_nets [check_antennas]
    for {set round 0} {$round < 4 && $antenna_nets} {incr round} {
        set failed [catch {repair_channel_antennas -iterations 1 -ratio_margin 10 -diode_only -allow_congestion} message]
        if {$failed} {
            utl::warn FLW 2 "ECO antenna repair round $round failed: $message"
            break
        }
        if {[catch {detailed_route {*}$route_arguments} message]} {
            eco_left_out $message $fallback
        }
        set antenna_nets [check_antennas]
        utl::report "ECO antenna round $round: $antenna_nets nets left"
    }
    reroute_split_nets $route_arguments
}

# Each driver of the given nets gets a buffer beside it that takes over all
# its loads, so that the long wire hangs on the buffer.
proc buffer_at_drivers {nets cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffered 0
    dict for {name net} $nets {
        set loads  [get_pins -of_objects $net -filter "direction == input"]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![llength $loads]} continue
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        insert_buffer -load_pins $loads -buffer_cell $cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name extracted_buffer_ -net_name extracted_
        incr buffered
    }
    return $buffered
}

# repair_design reads no wire on an extracted database (EST-0027): in
# R17's ECO it found the slew and capacitance misses that extraction shows
# and left them as they were.
proc extracted_violator_nets {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::redirectStringEnd]
    set nets [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line -> pin_name]} continue
        set net [get_nets -of_objects [get_pins $pin_name]]
        dict set nets [get_full_name $net] $net
    }
    return $nets
}

# Failing paths whose stage drives a long wire from a weak cell, such as
# R18's worst, a sg13g2_nand4_1 into 0.11 pF at 2.0 ns of slew, gain
# nothing from sizing where the cell has no stronger twin, and the resizer's
# own buffering would leave the new net without parasitics.
proc slow_stage_nets {slew_limit} {
    set pin_names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend pin_names [get_full_name $pin]
            }
        }
    }
    set nets [dict create]
    foreach pin_name [lsort -unique $pin_names] {
        set pin  [get_pins $pin_name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $slew_limit} {
            set net [get_nets -of_objects $pin]
            dict set nets [get_full_name $net] $net
        }
    }
    return $nets
}

# ---------------------------------------------------------------------------
# Fence edges opened for the final fill
# ---------------------------------------------------------------------------
# The one site east of each fence is blocked at the floorplan, so that no
# legalization leaves a cell across the fence's edge. Once the last
# legalization is done, the blockage goes, so that the final fill closes
# the site: left empty, it put the pSD of the cells on either side within
# 0.31 um of each other (pSD.b, sign-off runs S5 to S7).
proc open_fence_edges {} {
    set block [ord::get_db_block]
    set site  [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set edges {}
    foreach box [channel_boxes] {
        lappend edges [expr {round([lindex $box 3] * [$block getDbUnitsPerMicron])}]
    }
    set opened 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] - [$box xMin] == $site_width && [$box xMin] in $edges} {
            odb::dbBlockage_destroy $blockage
            incr opened
        }
    }
    if {$opened != [llength $edges]} {
        error "eco: [llength $edges] fence edges, but $opened edge blockages found"
    }
    utl::report "ECO: $opened fence edge blockages removed for the final fill"
    return $opened
}

# ---------------------------------------------------------------------------
# First round: repair, late capture clocks, sizing and hold
# ---------------------------------------------------------------------------
# Setup is repaired by sizing and new buffers only. A swapped or cloned
# cell, or the driver of a removed buffer, keeps its master and so its
# wires, which would then end on pins that another net now owns.
set before [eco_masters]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
delay_capture_clocks
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 5 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold  -hold_margin 0.02 -max_buffer_percent 2
eco_legalize $before {}
eco_route $build_dir/5_route.odb
filler_placement $fill_cells
global_connect
write_db $build_dir/5_3_eco_first.odb

extract_corners $build_dir/5_3_eco_first.odb first
report_eco first
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $report_dir/eco_paths_first.txt

# ---------------------------------------------------------------------------
# Second round, on the first round's extraction
# ---------------------------------------------------------------------------
# The first round's new buffers and late clock buffers drive nets that had
# no parasitics when they were sized and bounded: in R17 two sg13g2_buf_1
# fanout buffers took setup from -0.49 to -0.70 ns at sign-off, and the
# latest sink came out 0.15 ns after its bound. This round reads them
# extracted: late clocks over the bound lose buffers, nets over the slew
# or capacitance limit and slow stages of failing paths are buffered at
# their driver, and setup is then repaired by sizing alone.
set before [eco_masters]
remove_fillers
global_route -start_incremental
set clock_nets [limit_capture_clocks]
set count [buffer_at_drivers [extracted_violator_nets] sg13g2_buf_4]
utl::report "ECO: $count nets over the slew or capacitance limit buffered at their driver"
set count [buffer_at_drivers [slow_stage_nets 0.8] sg13g2_buf_4]
utl::report "ECO: $count nets of failing paths with over 0.8 ns of slew buffered at their driver"
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 5 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
repair_timing -hold  -hold_margin 0.02 -max_buffer_percent 2
eco_legalize $before $clock_nets
eco_route $build_dir/5_3_eco_first.odb

# Fill, with the fence edges open, since nothing is legalized after this
open_fence_edges
filler_placement $fill_cells
global_connect
check_placement
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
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
