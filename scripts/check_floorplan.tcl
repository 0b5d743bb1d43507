# ===========================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ===========================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set placed   [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
set chains   [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : $scan_chain_file}]
set failures {}
set passed   0

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passed
    } else {
        lappend ::failures $message
        puts "FAIL  $message"
    }
}

proc um {value} {
    return [expr {double($value) / $::micron}]
}

proc run_checks {} {
    global placed chains block micron
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs { read_lef $lef }
    read_db $placed
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set core   [$block getCoreArea]

    # -----------------------------------------------------------------------
    # Outline and utilization
    # -----------------------------------------------------------------------
    set die_width  [um [$die dx]]
    set die_height [um [$die dy]]
    expect {abs($die_width / $die_height - 1.5) < 0.005} [format "outline %.2f x %.2f um is not a 3:2 rectangle with the long side horizontal" $die_width $die_height]

    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    set unplaced {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
        if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    }
    expect {[llength $unplaced] == 0} "[llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set start_property [odb::dbDoubleProperty_find $block utilization_start]
    set area_property  [odb::dbDoubleProperty_find $block start_area_um2]
    expect {$start_property ne "NULL" && $area_property ne "NULL"} "the floorplan recorded no starting utilization"
    set start 0.0
    if {$start_property ne "NULL" && $area_property ne "NULL"} {
        set start [$start_property getValue]
        # The outline was sized for 53% on the netlist of RTL freeze and is
        # frozen since, so a later netlist starts a little above it.
        expect {abs($die_width - $::frozen_die_width) < 0.005 && abs($die_height - $::frozen_die_height) < 0.005} \
            [format "outline %.2f x %.2f um is not the frozen %.2f x %.2f um" $die_width $die_height $::frozen_die_width $::frozen_die_height]
        expect {$start >= 100.0 * $::utilization - 2.0 && $start <= 100.0 * $::utilization + 2.0} \
            [format "starting utilization %.2f%% is more than 2 points from %.0f%%" $start [expr {100.0 * $::utilization}]]
        expect {abs(100.0 * [$area_property getValue] / $core_area - $start) < 0.01} "starting utilization does not follow from the core area"
    }
    set now [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    expect {$now >= $start} [format "placed utilization %.1f%% is below the starting %.1f%%" $now $start]
    puts [format "INFO  die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%% at the start and %.1f%% placed" \
        $die_width $die_height [um [$core dx]] [um [$core dy]] $start $now]

    # -----------------------------------------------------------------------
    # Macros
    # -----------------------------------------------------------------------
    set places [dict create u_burst0 R0 u_burst1 MX u_burst2 R0 u_burst3 MX u_burst4 R0 u_burst5 MX u_coef R0 u_surv MX]
    set found {}
    foreach inst $macros {
        set box [$inst getBBox]
        expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
            "[$inst getName] lies outside the core"
        expect {[$inst getOrient] in {R0 MX}} "[$inst getName] has orientation [$inst getOrient]"
        expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is not fixed"
        foreach name [dict keys $places] {
            if {[regexp "(^|\\.)$name\\.u_macro\$" [$inst getName]]} {
                dict set found $name $inst
                expect {[$inst getOrient] eq [dict get $places $name]} "$name is [$inst getOrient], planned [dict get $places $name]"
            }
        }
    }
    expect {[dict size $found] == 8} "found [dict size $found] of the 8 planned SRAMs"
    expect {[llength $macros] == 8} "the design holds [llength $macros] macros, planned 8"

    if {[dict size $found] == 8} {
        # Stack on the west edge, top to bottom, with its channels and base
        set stack [lmap name {u_burst0 u_burst1 u_burst2 u_burst3 u_burst4 u_burst5} {dict get $found $name}]
        foreach inst $stack {
            expect {[[$inst getBBox] xMin] == [$core xMin]} "[$inst getName] is not flush with the west edge of the core"
        }
        for {set i 0} {$i < 5} {incr i} {
            set upper [[lindex $stack $i] getBBox]
            set lower [[lindex $stack [expr {$i + 1}]] getBBox]
            set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
            if {$i % 2 == 0} {
                expect {$gap >= $::channel_min && $gap <= $::channel_max} [format "channel below u_burst%d is %.2f um" $i $gap]
            } else {
                expect {$gap >= $::sram_gap} [format "u_burst%d and u_burst%d are %.3f um apart, below %.2f um" $i [expr {$i + 1}] $gap $::sram_gap]
                expect {$gap < 2.0 * $::macro_halo} [format "u_burst%d and u_burst%d are %.2f um apart, not back to back" $i [expr {$i + 1}] $gap]
                set rows 0
                foreach row [$block getRows] {
                    set box [$row getBBox]
                    if {[$box yMax] > [$lower yMax] && [$box yMin] < [$upper yMin] && [$box xMin] < [$upper xMax]} { incr rows }
                }
                expect {$rows == 0} [format "%d rows lie between u_burst%d and u_burst%d" $rows $i [expr {$i + 1}]]
            }
        }
        set base [um [expr {[[[lindex $stack end] getBBox] yMin] - [$core yMin]}]]
        expect {$base >= $::base_min && $base <= $::base_max} [format "stack base is %.2f um above the south edge" $base]
        set coef [[dict get $found u_coef] getBBox]
        expect {[$coef yMax] == [$core yMax] && [$coef xMin] > [[[lindex $stack 0] getBBox] xMax]} "u_coef is not on the north edge east of the stack"
        set surv [[dict get $found u_surv] getBBox]
        expect {[$surv yMin] == [$core yMin]} "u_surv is not on the south edge"
        set stack_bottom [[lindex $stack end] getBBox]
        puts [format "INFO  stack channels %.2f um, pairs %.2f um apart, base %.2f um" \
            [um [expr {[[[lindex $stack 0] getBBox] yMin] - [[[lindex $stack 1] getBBox] yMax]}]] \
            [um [expr {[[[lindex $stack 1] getBBox] yMin] - [[[lindex $stack 2] getBBox] yMax]}]] $base]
    }

    # Keep-outs: no cell within a halo of a macro
    set halo [expr {round($::macro_halo * $micron) - 1}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
                [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                incr intruders
            }
        }
    }
    expect {$intruders == 0} "$intruders cells lie within the $::macro_halo um halo of a macro"

    # Channels: the SRAMs' capture flops and drivers, at no more than the
    # channel blockage's density
    if {[dict size $found] == 8} {
        foreach upper {u_burst0 u_burst2 u_burst4} lower {u_burst1 u_burst3 u_burst5} {
            set top    [[[dict get $found $upper] getBBox] yMin]
            set bottom [[[dict get $found $lower] getBBox] yMax]
            set right  [[[dict get $found $upper] getBBox] xMax]
            set area 0.0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < $right && $y > $bottom && $y < $top} {
                    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
                }
            }
            set density [expr {100.0 * $area / ([um [expr {$right - [$core xMin]}]] * [um [expr {$top - $bottom}]])}]
            puts [format "INFO  channel below %s holds cells at %.1f%% density" $upper $density]
            expect {$density <= $::channel_density} [format "channel below %s holds cells at %.1f%% density, above %.0f%%" $upper $density $::channel_density]
        }
    }

    # Channel fences: every cell west of the stack's east edge and between
    # a pair lies in that channel's group, and no signal net has pins in
    # two channels
    set fences {}
    foreach name {A B C} {
        set group [$block findGroup channel_$name]
        expect {$group ne "NULL"} "channel $name has no fence group"
        if {$group eq "NULL"} continue
        set box [lindex [[$group getRegion] getBoundaries] 0]
        dict set fences $name $box
        expect {[llength [$group getInsts]] > 0} "channel $name's fence holds no cells"
    }
    set strays 0
    set outside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set group [$inst getGroup]
        dict for {name fence} $fences {
            set inside [expr {[$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin] &&
                              [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]}]
            set member [expr {$group ne "NULL" && [$group getName] eq "channel_$name"}]
            if {$inside && !$member} { incr strays }
            if {$member && ([$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
                            [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax])} { incr outside }
        }
    }
    expect {$strays == 0} "$strays cells of other units lie in a channel fence"
    expect {$outside == 0} "$outside channel cells lie outside their fence"
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set channels {}
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { set clock 1 }
        }
        if {$clock} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set group [$inst getGroup]
            if {$group ne "NULL" && [string match channel_* [$group getName]]} {
                dict set channels [$group getName] 1
            } elseif {[[$inst getMaster] isBlock]} {
                foreach name {A B C} pair {{u_burst0 u_burst1} {u_burst2 u_burst3} {u_burst4 u_burst5}} {
                    foreach macro $pair {
                        if {[string match *$macro.u_macro [$inst getName]]} { dict set channels channel_$name 1 }
                    }
                }
            }
        }
        if {[dict size $channels] > 1} { lappend crossing [$net getName] }
    }
    expect {[llength $crossing] == 0} "[llength $crossing] nets have pins in two channels, such as [lindex $crossing 0]"

    # SRAM read data is captured within 50 um of its output pin, with no
    # logic between
    set far {}
    set captures 0
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {![regexp {^sg13g2_s?dfrbpq?_} [[$cell getMaster] getName]]} {
                    lappend far "[[$iterm getNet] getName] drives [[$cell getMaster] getName]"
                    continue
                }
                incr captures
                lassign [$load getAvgXY] found x y
                if {abs($x - $pin_x) + abs($y - $pin_y) > 50.0 * $micron} {
                    lappend far [format "%s is %.0f um from its pin" [$cell getName] [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
                }
            }
        }
    }
    expect {$captures > 0} "no SRAM output reaches a capture flop"
    expect {[llength $far] == 0} "[llength $far] SRAM outputs are not captured within 50 um, such as [lindex $far 0]"

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set reach  [expr {round(100.0 * $micron)}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set placed_pin [lindex [$bterm getBPins] 0]
        if {$placed_pin eq "" || [$placed_pin getPlacementStatus] eq "NONE"} {
            expect 0 "port $name is not placed"
            continue
        }
        set box [$placed_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set south [expr {[$box yMin] == [$die yMin]}]
        set west  [expr {[$box xMin] == [$die xMin]}]
        set east  [expr {[$box xMax] == [$die xMax]}]
        if {[regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|test_mode|scan_en|scan_in\[\d\]|scan_out\[\d\])$} $name]} {
            expect {$south && $x - [$die xMin] <= $reach} "port $name is not on the south edge within 100 um of the south-west corner"
        } elseif {[string match s_axis_* $name]} {
            expect {$west && [info exists stack_bottom] && $y < [$stack_bottom yMin]} "port $name is not on the west edge below the stack"
        } elseif {[string match m_axis_* $name]} {
            expect {$east && abs($y - $middle) <= [$die dy] / 6} "port $name is not on the east edge around mid-height"
        } elseif {[string match s_axil_* $name]} {
            expect {$south} "port $name is not on the south edge"
        } else {
            expect 0 "port $name has no planned edge"
        }
    }

    # -----------------------------------------------------------------------
    # Layers
    # -----------------------------------------------------------------------
    set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
    expect {[lindex $::signal_layers 0] in $allowed && [lindex $::signal_layers end] in $allowed} "signal layers $::signal_layers leave Metal1 to Metal5"
    expect {[lindex $::clock_layers 0] in $allowed && [lindex $::clock_layers end] in $allowed} "clock layers $::clock_layers leave Metal1 to Metal5"
    expect {"TopMetal2" ni $::power_layers} "the power grid uses TopMetal2"
    set top_shapes 0
    set signal_high 0
    set routed 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
            }
        }
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    # Routed signal layers are read from the DEF beside a routed database,
    # whose regular nets carry every routed segment with its layer.
    if {$routed} {
        set def [file join [file dirname $placed] final.def]
        expect {[file exists $def]} "the routed database has no $def beside it"
        if {[file exists $def]} {
            set file [open $def]
            set in_nets 0
            while {[gets $file line] >= 0} {
                if {[regexp {^NETS } $line]} { set in_nets 1 }
                if {[regexp {^END NETS} $line]} { set in_nets 0 }
                if {$in_nets && [regexp {TopMetal[12]} $line]} { incr signal_high }
            }
            close $file
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "TopMetal2"} { incr top_shapes }
                if {[$bterm getSigType] in {POWER GROUND}} {
                    expect {$layer eq "TopMetal1"} "supply pin [$bterm getName] is on $layer"
                } else {
                    expect {$layer in $allowed} "signal pin [$bterm getName] is on $layer"
                }
            }
        }
    }
    expect {$top_shapes == 0} "$top_shapes shapes on TopMetal2"
    expect {$signal_high == 0} "$signal_high signal wire shapes above Metal5"

    # -----------------------------------------------------------------------
    # Scan chains
    # -----------------------------------------------------------------------
    set scan_masters [dict values $::scan_twins]
    set flops {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $scan_masters} {
            dict set flops [$inst getName] 0
        } elseif {[dict exists $::scan_twins $master]} {
            lappend plain [$inst getName]
        }
    }
    expect {[llength $plain] == 0} "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
    set handle [open $chains]
    set listed {}
    set members {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock input output length]} {
            dict set listed $index [list $clock $input $output $length]
            dict set members $index {}
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend members $index $name
        }
    }
    close $handle
    expect {[dict keys $listed] eq {0 1 2 3 4 5 6 7}} "chains [dict keys $listed] are listed, planned 0 to 7"
    dict for {index entry} $listed {
        lassign $entry clock input output length
        set listed_flops [dict get $members $index]
        expect {[dict get $::scan_chain_clocks $index] eq $clock} "chain $index is on $clock"
        expect {$length == [llength $listed_flops] && $length > 0} "chain $index lists [llength $listed_flops] flops for $length"

        # Trace the chain in the netlist from its scan input
        set net [[$block findBTerm $input] getNet]
        set traced {}
        set clocks {}
        set reached ""
        while {[llength $traced] <= [dict size $flops]} {
            set step [chain_step $net 0]
            if {$step eq ""} break
            if {[string match port:* $step]} {
                set reached [string range $step 5 end]
                break
            }
            lappend traced [$step getName]
            dict incr flops [$step getName]
            set clocks [lsort -unique [concat $clocks [source_port [[$step findITerm CLK] getNet]]]]
            set net [[$step findITerm Q] getNet]
        }
        expect {$traced eq $listed_flops} "chain $index in the netlist does not match its listing"
        expect {$reached eq $output} "chain $index does not reach $output"
        expect {$clocks eq [list $clock]} "chain $index is clocked by $clocks"
        if {[llength $listed_flops]} {
            set tail [$block findInst [lindex $listed_flops end]]
            set d [[$tail findITerm D] getNet]
            set constant [expr {$d eq "NULL" || [llength [$d getBTerms]] > 0}]
            if {$d ne "NULL"} {
                foreach pin [$d getITerms] {
                    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} { set constant 1 }
                }
            }
            expect {!$constant} "chain $index ends on a synchronizer first stage [lindex $listed_flops end]"
        }
    }
    set missing [llength [dict keys [dict filter $flops value 0]]]
    set doubled [llength [dict keys [dict filter $flops script {name count} {expr {$count > 1}}]]]
    expect {$missing == 0} "$missing scan flops are in no chain"
    expect {$doubled == 0} "$doubled scan flops are in more than one chain"
}

# The clock port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} break
        set clock [$driver findITerm CLK]
        if {$clock eq "NULL"} { set clock [$driver findITerm A] }
        if {$clock eq "NULL"} break
        set net [$clock getNet]
    }
    return unknown
}

# The next scan flop or scan output that a net reaches, through buffers
# that repair may have put on it
proc chain_step {net depth} {
    if {$net eq "NULL" || $depth > 8} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return port:[$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
                set step [chain_step [$out getNet] [expr {$depth + 1}]]
                if {$step ne ""} { return $step }
            }
        }
    }
    return ""
}

if {[catch run_checks message]} {
    puts "FAIL  the check could not run: $message"
    puts [string range $::errorInfo 0 600]
    lappend failures $message
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failed, $passed passed"
    exit 1
}
puts "check_floorplan: all $passed checks passed"
