# ===========================================================================
# channels.tcl  Fences of the burst memory channels
# ===========================================================================

# Each channel between a pair of burst SRAMs is an exclusive region. Its
# group holds the cells whose nets stay inside the channel: the SRAMs' port
# registers, their capture registers and gates, and any buffer, delay cell,
# tie or diode whose loads all lie in the group or on the pair's SRAMs. So
# no net has pins in two channels, and every net of a channel leaves it by
# its east mouth.

# ---------------------------------------------------------------------------
# Channel of an SRAM
# ---------------------------------------------------------------------------
proc channel_of_macro {inst} {
    if {![[$inst getMaster] isBlock]} { return "" }
    foreach name $::sram_stack channel {A A B B C C} {
        if {[regexp "(^|\\.)$name\\.u_macro\$" [$inst getName]]} { return $channel }
    }
    return ""
}

# Channel of a cell from its group, or of a macro from its name
proc channel_of {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [string match channel_* [$group getName]]} {
        return [string range [$group getName] 8 end]
    }
    return [channel_of_macro $inst]
}

# Channel of every load of a net, "" if the loads are in no channel or in
# more than one
proc channel_of_loads {net {self NULL}} {
    set found ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $self} continue
        set channel [channel_of [$iterm getInst]]
        if {$channel eq "" || ($found ne "" && $channel ne $found)} { return "" }
        set found $channel
    }
    if {[llength [$net getBTerms]]} { return "" }
    return $found
}

proc is_register {master} {
    return [regexp {^sg13g2_(s?dfrbpq?|dl[hl]r?q?|s?lgcp)_} [$master getName]]
}

# Driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Registers that capture an SRAM's read data: every register loaded by an
# SRAM output
proc capture_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [is_register [[$load getInst] getMaster]]} {
                    dict set registers [[$load getInst] getName] [$load getInst]
                }
            }
        }
    }
    return [dict values $registers]
}

# From release 2.0 on, the capture registers are fixed where placement left
# them, within 50 um of their SRAM pins (specification, section 7), through
# the clock stage and global route. The hold repair of both stages puts
# hundreds of delay cells into the channels, and legalization would
# otherwise push capture registers along the channel, away from their pins.
# status is FIRM to hold them and PLACED to release them.
proc capture_registers_hold {status} {
    set count 0
    foreach inst [capture_registers] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            $inst setPlacementStatus $status
            incr count
        }
    }
    utl::report "Channels: $count SRAM capture registers [expr {$status eq "FIRM" ? "held in place" : "released"}]"
}

# ---------------------------------------------------------------------------
# Regions and first members, at the floorplan
# ---------------------------------------------------------------------------
# Channel boxes are given as {name x_min y_min x_max y_max} in microns.
proc channel_regions {boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach box $boxes {
        lassign $box name x_min y_min x_max y_max
        set region [odb::dbRegion_create $block channel_$name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
            [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
        odb::dbGroup_create $region channel_$name
    }
}

proc channel_create {boxes} {
    set block [ord::get_db_block]
    channel_regions $boxes

    # Registers that drive a channel SRAM's inputs or capture its outputs,
    # then the gates and registers that clock those capture registers.
    foreach inst [$block getInsts] {
        set channel [channel_of_macro $inst]
        if {$channel eq ""} continue
        set group [$block findGroup channel_$channel]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$iterm isInputSignal]} {
                set driver [net_driver $net]
                if {$driver ne "NULL" && [is_register [$driver getMaster]]} { channel_add $group $driver }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {[$load isInputSignal] && [is_register [$cell getMaster]]} {
                        channel_add $group $cell
                    }
                }
            }
        }
    }
    # The pair select of each channel, a two-way gate on the captures of its
    # two SRAMs and the register behind it, stands between those captures,
    # so that one net a bit leaves the channel instead of two.
    foreach group [lmap box $boxes {$block findGroup channel_[lindex $box 0]}] {
        set channel [string range [$group getName] 8 end]
        foreach capture [$group getInsts] {
            if {![is_register [$capture getMaster]]} continue
            set output [$capture findITerm Q]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [$gate getGroup] ne "NULL" || [is_register [$gate getMaster]]} continue
                set result [lindex [lmap iterm [$gate getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
                if {$result eq "" || [$result getNet] eq "NULL"} continue
                set sinks [lmap iterm [[$result getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
                if {[llength $sinks] != 1 || [[lindex $sinks 0] getMTerm] eq "NULL" || [[[lindex $sinks 0] getMTerm] getName] ne "D"} continue
                set register [[lindex $sinks 0] getInst]
                if {![is_register [$register getMaster]] || [$register getGroup] ne "NULL"} continue
                set sources 0
                set foreign 0
                foreach iterm [$gate getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                    set driver [net_driver [$iterm getNet]]
                    if {$driver eq "NULL"} continue
                    set from [channel_of $driver]
                    if {$from eq $channel} { incr sources } elseif {$from ne ""} { incr foreign }
                }
                if {$sources >= 2 && !$foreign} {
                    channel_add $group $gate
                    channel_add $group $register
                }
            }
        }
    }
    foreach group [lmap box $boxes {$block findGroup channel_[lindex $box 0]}] {
        foreach inst [$group getInsts] {
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set gate [net_driver [$clock getNet]]
            if {$gate eq "NULL" || ![string match {sg13g2_*lgcp_*} [[$gate getMaster] getName]]} continue
            if {[channel_of_loads [$clock getNet]] ne [string range [$group getName] 8 end]} continue
            channel_add $group $gate
            set enable [[$gate findITerm GATE] getNet]
            set source [net_driver $enable]
            if {$source ne "NULL" && [is_register [$source getMaster]] && [llength [$enable getITerms]] == 2} {
                channel_add $group $source
            }
        }
    }
    channel_join
}

proc channel_add {group inst} {
    if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
}

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------
# Buffers, delay cells, ties and clock buffers that serve only one channel
# join its group, so that legalization keeps them in the channel rather
# than pushing them out of the fence. Runs before every legalization.
# Whether a cell may join a channel's group from where it stands: within
# the margin, in um, of the fence, or anywhere over the burst stack, from
# where eviction would only crowd it into the mouth column.
set join_margin 30.0
proc near_fence {inst group margin stack} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set reach [expr {$margin * $dbu}]
    lassign $stack stack_right stack_bottom stack_top
    if {$x <= $stack_right && $y >= $stack_bottom && $y <= $stack_top} {
        return 1
    }
    foreach fence [[$group getRegion] getBoundaries] {
        if {$x >= [$fence xMin] - $reach && $x <= [$fence xMax] + $reach &&
            $y >= [$fence yMin] - $reach && $y <= [$fence yMax] + $reach} {
            return 1
        }
    }
    return 0
}

# East edge, bottom and top of the burst stack with its halo, in dbu
proc stack_extent {} {
    set block [ord::get_db_block]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set right ""
    set bottom ""
    set top ""
    foreach inst [$block getInsts] {
        if {[channel_of_macro $inst] eq ""} continue
        set box [$inst getBBox]
        if {$right eq "" || [$box xMax] > $right} { set right [$box xMax] }
        if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
        if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
    }
    return [list [expr {$right + $halo}] [expr {$bottom - $halo}] [expr {$top + $halo}]]
}

proc channel_join {{evict 1}} {
    set block [ord::get_db_block]
    if {[$block findGroup channel_A] eq "NULL"} { return 0 }
    set joined 0
    set changed 1
    set stack [stack_extent]
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [string match channel_mouth_* [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isBlock]} continue

            # A clone from repair_timing takes its original's name and a
            # number, and joins the original's group.
            if {[regexp {^(.+)_[0-9]+$} [$inst getName] -> original]} {
                set source [$block findInst $original]
                if {$source ne "NULL" && [$source getGroup] ne "NULL" && [string match channel_* [[$source getGroup] getName]]} {
                    [$source getGroup] addInst $inst
                    incr joined
                    set changed 1
                    continue
                }
            }
            if {![regexp {^sg13g2_(buf|inv|dly|tie|antenna|dlygate|s?lgcp)} [$master getName]]} continue
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
            }
            if {[llength $outputs] == 0} {
                # A diode belongs where the net it guards does.
                set iterm [lindex [$inst getITerms] 0]
                foreach term [$inst getITerms] {
                    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} { set iterm $term }
                }
                if {[$iterm getNet] eq "NULL"} continue
                set outputs [list [$iterm getNet]]
            }
            set channel ""
            foreach net $outputs {
                set channel [channel_of_loads $net $inst]
                if {$channel eq ""} break
            }
            if {$channel eq ""} continue
            # From release 2.0 on, a cell far from the fence and not over
            # the stack stays out, so that legalization makes no long move
            # of a repeater or trunk buffer (run record R20).
            if {$::flow_release ne "1.0" && ![near_fence $inst [$block findGroup channel_$channel] $::join_margin $stack]} continue
            [$block findGroup channel_$channel] addInst $inst
            incr joined
            set changed 1
        }
    }
    if {$joined} { utl::report "Channels: $joined cells joined their channel groups" }

    # Any other cell that repair left in a channel goes to the channel's
    # mouth, since legalization moves a cell only a few hundred sites.
    if {!$evict} { return $joined }
    set fences {}
    foreach name {A B C} {
        lappend fences [lindex [[[$block findGroup channel_$name] getRegion] getBoundaries] 0]
    }
    # The global placer also leaves some cells over the stack's SRAMs,
    # whose nearest rows lie in the fences, so those go east as well.
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set stack_bottom ""
    set stack_top ""
    foreach inst [$block getInsts] {
        if {[channel_of_macro $inst] eq ""} continue
        set box [$inst getBBox]
        if {$stack_bottom eq "" || [$box yMin] < $stack_bottom} { set stack_bottom [$box yMin] }
        if {$stack_top eq "" || [$box yMax] > $stack_top} { set stack_top [$box yMax] }
    }
    set east [[lindex $fences 0] xMax]
    set evicted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $east && $y > $stack_bottom - $halo && $y < $stack_top + $halo} {
            $inst setLocation [expr {$east + $halo + 1000}] [$box yMin]
            incr evicted
        }
    }

    # A cell that serves a channel but lies west of the stack's east edge,
    # in the base or above the stack, goes to that channel's mouth too, or
    # its nets would cross an SRAM.
    set mouths {}
    foreach name {A B C} fence $fences {
        dict set mouths channel_$name [expr {([$fence yMin] + [$fence yMax]) / 2}]
    }
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 >= $east} continue
        set served ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getName] in {SCD SCE RESET_B}} continue
                set group [[$other getInst] getGroup]
                if {$group ne "NULL" && [dict exists $mouths [$group getName]]} { set served [$group getName] }
            }
        }
        if {$served eq ""} continue
        $inst setLocation [expr {$east + $halo + 1000}] [dict get $mouths $served]
        incr evicted
    }
    if {$evicted} { utl::report "Channels: $evicted cells of other units moved to the channel mouths" }
    return $joined
}

# ---------------------------------------------------------------------------
# Placement by query
# ---------------------------------------------------------------------------
# Boxes of the channel fences, in microns
proc channel_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach name {A B C} {
        set group [$block findGroup channel_$name]
        if {$group eq "NULL"} { error "channels: no fence for channel $name" }
        set box [lindex [[$group getRegion] getBoundaries] 0]
        lappend boxes [list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    return $boxes
}

# Each cell of a fence goes beside the SRAM pins that it serves, or else to
# the mean of its placed neighbours in the fence, and is held there while
# the global placer treats the rest of the design. The fences go until
# channel_restore puts them back.
#
# Port registers, which drive the SRAM inputs, go to the east mouth of the
# channel instead, at the height of their SRAM's pins. The path into them
# from the logic then ends at the mouth, and the rest of the way to the
# pins is wire with several ns of setup to spare.
set channel_port_span 150.0

proc channel_hold {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [channel_boxes]
    foreach box $boxes {
        lassign $box name x_min y_min x_max y_max
        set group [$block findGroup channel_$name]
        set members [$group getInsts]
        set targets {}
        set ports {}
        for {set round 0} {$round < 4} {incr round} {
            foreach inst $members {
                if {[dict exists $targets $inst]} continue
                set sum_x 0.0
                set sum_y 0.0
                set count 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    if {[[$iterm getMTerm] getName] in {CLK GATE SCE SCD RESET_B}} continue
                    set small [expr {[llength [$net getITerms]] <= 10}]
                    foreach other [$net getITerms] {
                        set cell [$other getInst]
                        if {$cell eq $inst} continue
                        if {[[$cell getMaster] isBlock] && [channel_of_macro $cell] eq $name} {
                            lassign [$other getAvgXY] found x y
                            if {!$found} continue
                            if {[$iterm isOutputSignal] && [$other isInputSignal] && [is_register [$inst getMaster]]} { dict set ports $inst 1 }
                        } elseif {$round > 0 && $small && [dict exists $targets $cell]} {
                            lassign [dict get $targets $cell] x y
                        } else {
                            continue
                        }
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                }
                if {$count} { dict set targets $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
            }
            if {$round == 0} {
                dict for {inst target} $targets {
                    if {[dict exists $ports $inst]} {
                        dict set targets $inst [list [expr {($x_max - $::channel_port_span) * $dbu}] [lindex $target 1]]
                    }
                }
            }
        }
        dict set ::channel_members $name $members

        # Rows of the channel, each filled from the west, cells in the order
        # of their target x, so that the held cells never overlap; the
        # global placer reads overlapping fixed cells as overflow it cannot
        # remove, and diverged on them.
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= round($y_min * $dbu) && [$box yMax] <= round($y_max * $dbu) &&
                [$box xMin] < round($x_max * $dbu)} {
                lappend rows [list [$box yMin] [$box xMin] [expr {min([$box xMax], round($x_max * $dbu))}] [$row getSite]]
            }
        }
        if {[llength $rows] == 0} { error "channels: channel $name has no rows" }
        set site_width [[lindex $rows 0 3] getWidth]
        set cursors [lmap row $rows {lindex $row 1}]
        set taken {}
        set order {}
        set port_order {}
        foreach inst $members {
            if {[dict exists $targets $inst]} {
                lassign [dict get $targets $inst] x y
            } else {
                set x [expr {$x_max * $dbu}]
                set y [expr {($y_min + $y_max) / 2.0 * $dbu}]
            }
            if {[dict exists $ports $inst]} {
                lappend port_order [list $x $y $inst]
            } else {
                lappend order [list $x $y $inst]
            }
        }
        foreach item [lsort -real -index 0 $order] {
            lassign $item x y inst
            set width [[$inst getMaster] getWidth]
            set best ""
            for {set r 0} {$r < [llength $rows]} {incr r} {
                lassign [lindex $rows $r] row_y row_left row_right
                set snapped [expr {$row_left + int(max(0, $x - $row_left) / $site_width) * $site_width}]
                set left [expr {max([lindex $cursors $r], min($snapped, $row_right - $width))}]
                if {$left + $width > $row_right} continue
                set cost [expr {abs($left - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $r $left $row_y] }
            }
            if {$best eq ""} { error "channels: channel $name has no room for [$inst getName]" }
            lassign $best cost r left row_y
            lset cursors $r [expr {$left + $width}]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            $group removeInst $inst
            dict lappend taken $r [list $left [expr {$left + $width}]]
        }

        # Port registers fill the free spans of the rows from the east end,
        # nearest their SRAM's face first.
        foreach item [lsort -real -index 1 $port_order] {
            lassign $item x y inst
            set width [[$inst getMaster] getWidth]
            set best ""
            for {set r 0} {$r < [llength $rows]} {incr r} {
                lassign [lindex $rows $r] row_y row_left row_right
                set right $row_right
                set spans [expr {[dict exists $taken $r] ? [lsort -integer -decreasing -index 0 [dict get $taken $r]] : {}}]
                foreach span [concat $spans [list [list $row_left $row_left]]] {
                    lassign $span span_left span_right
                    if {$right - $span_right >= $width} break
                    set right [expr {min($right, $span_left)}]
                }
                set left [expr {$right - $width}]
                if {$left < $row_left} continue
                set cost [expr {abs($row_y - $y) + max(0, $x - $left)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $r $left $row_y] }
            }
            if {$best eq ""} { error "channels: channel $name has no room for [$inst getName]" }
            lassign $best cost r left row_y
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            $group removeInst $inst
            dict lappend taken $r [list $left [expr {$left + $width}]]
        }

        # The rest of each row is filled with held fill cells, edge to edge
        # with the held cells, so that no other cell is drawn into the
        # channel and no area is counted twice. Fill cells serve where
        # blockages would not, because the global placer counts the area of
        # every blockage of the block inside each placement region too.
        set ::channel_fills [expr {[info exists ::channel_fills] ? $::channel_fills : {}}]
        set fill_masters [lmap cell {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {[ord::get_db] findMaster $cell}]
        for {set r 0} {$r < [llength $rows]} {incr r} {
            lassign [lindex $rows $r] row_y row_left row_right site
            set from $row_left
            set spans [expr {[dict exists $taken $r] ? [lsort -integer -index 0 [dict get $taken $r]] : {}}]
            foreach span [concat $spans [list [list $row_right $row_right]]] {
                lassign $span span_left span_right
                foreach master $fill_masters {
                    while {$from + [$master getWidth] <= $span_left} {
                        set fill [odb::dbInst_create $block $master channel_fill_[llength $::channel_fills]]
                        $fill setLocation $from $row_y
                        $fill setPlacementStatus FIRM
                        lappend ::channel_fills $fill
                        set from [expr {$from + [$master getWidth]}]
                    }
                }
                set from [expr {max($from, $span_right)}]
            }
        }
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
        utl::report "Channel $name: [llength $members] cells held, [dict size $ports] port registers at the mouth"
    }
    return $boxes
}

proc channel_restore {boxes} {
    set block [ord::get_db_block]
    foreach fill $::channel_fills {
        odb::dbInst_destroy $fill
    }
    set ::channel_fills {}
    # The held cells return to their groups by name, because the placer's
    # buffers may now stand between them and their SRAM pins.
    channel_regions $boxes
    foreach name {A B C} {
        set group [$block findGroup channel_$name]
        foreach inst [dict get $::channel_members $name] {
            $group addInst $inst
            $inst setPlacementStatus PLACED
        }
    }
    channel_join
}

# ---------------------------------------------------------------------------
# Nets that reach several channels
# ---------------------------------------------------------------------------
# Resets, scan enable, test mode and scan links reach cells in several
# channels, and their buffer trees also serve cells outside. Each channel
# then gets its own buffer at its mouth, outside the fence, so that the net
# inside a channel serves that channel alone.
proc channel_split_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set mouths {}
    foreach box [channel_boxes] {
        lassign $box name x_min y_min x_max y_max
        dict set mouths $name [list [expr {round(($x_max + 2.0) * $dbu)}] [expr {round(($y_min + $y_max) / 2.0 * $dbu)}]]
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set loads {}
        set driver_channel ""
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { set clock 1 }
            set channel [channel_of [$iterm getInst]]
            if {$channel eq ""} continue
            if {[$iterm isOutputSignal]} {
                set driver_channel $channel
            } elseif {[$iterm isInputSignal]} {
                dict lappend loads $channel $iterm
            }
        }
        if {$clock} continue
        set channels [lsort -unique [concat [dict keys $loads] $driver_channel]]
        set outside 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [channel_of [$iterm getInst]] eq ""} { incr outside }
        }
        if {[llength $channels] < 2 && ($outside == 0 || [llength $channels] == 0 || $driver_channel ne "")} continue
        dict for {channel iterms} $loads {
            if {$channel eq $driver_channel} continue
            set buffer [odb::dbInst_create $block $master channel_mouth_${channel}_$count]
            set local [odb::dbNet_create $block channel_mouth_${channel}_${count}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $local
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $local
            }
            $buffer setLocation {*}[dict get $mouths $channel]
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    global_connect
    utl::report "Channels: $count mouth buffers for nets that reach several channels"
    return $count
}

# ---------------------------------------------------------------------------
# Fences lifted around a repair
# ---------------------------------------------------------------------------
# Antenna repair legalizes its diodes itself, and a diode for a channel net
# cannot enter an exclusive fence whose group it is not yet in. The fences
# are lifted for the repair and put back with their members; the new
# diodes then join their channel's group.
proc channel_lift {} {
    set block [ord::get_db_block]
    set boxes [channel_boxes]
    foreach name {A B C} {
        set group [$block findGroup channel_$name]
        dict set ::channel_members $name [$group getInsts]
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    return $boxes
}

proc channel_put_back {boxes} {
    set block [ord::get_db_block]
    channel_regions $boxes
    foreach name {A B C} {
        set group [$block findGroup channel_$name]
        foreach inst [dict get $::channel_members $name] {
            $group addInst $inst
        }
    }
    channel_join 0
}
