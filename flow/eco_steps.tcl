# ===========================================================================
# eco_steps.tcl  Steps of the timing ECO's two rounds
# ===========================================================================
# Each round of the ECO runs in an OpenROAD session of its own: eco.tcl
# the first, eco_second.tcl the second. With both rounds in one session,
# R21's ECO stopped with a segmentation fault in the second round's
# global_route -end_incremental; the same round, run alone in a fresh
# session from the first round's database, routed without a fault.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/channels.tcl
source $flow_dir/antennas.tcl
source $flow_dir/skew.tcl
source $flow_dir/opens.tcl

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Opens a database of the ECO with the kit, the constraints and the
# routing layers.
proc eco_open {database} {
    read_kit
    read_db $database
    set ::clock_tree_built 1
    read_constraints
    set_dont_use $::dont_use
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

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

    # The port budgets count from the mean clock arrival when the
    # constraints are read, so from release 2.0 on they are read again on
    # the extracted clocks, as sign-off reads them (run record R19).
    if {$::flow_release ne "1.0"} {
        read_constraints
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

# Sign-off's extraction reads some capacitance above this one's: R19's
# _30006_/Y, a sg13g2_inv_1 into a net across three channel mouths, came
# out at 305.6 fF against its 300 fF limit in sign-off runs S11 and S12
# although the ECO had found no miss. Outputs within a share of their limit
# are buffered as well, where the driver is weaker than the buffer, whose
# limit is four times that of a cell of strength 1.
proc near_capacitance_limit_nets {share} {
    utl::redirectStringBegin
    report_check_types -max_capacitance -max_count 1000 -digits 4
    set report [utl::redirectStringEnd]
    set nets [dict create]
    set read 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((VIOLATED|MET)\)$} $line -> pin_name limit cap]} continue
        incr read
        if {$cap <= $share * $limit} continue
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin] || [get_property $pin direction] ne "output"} continue
        set master [get_property [$pin instance] ref_name]
        if {![regexp {_(\d+)$} $master -> strength] || $strength >= 4} continue
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
    }
    if {!$read} {
        error "eco: the capacitance report lists no pin"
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
