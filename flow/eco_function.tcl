# ===========================================================================
# eco_function.tcl  Functional ECO on the released routed block
# ===========================================================================
#   BASE_DB=build/acic/6_final.odb ECO_PLAN=build/acic_eco/eco_plan.json
#   BASE_CHAINS=build/acic/scan_chains.txt BUILD_DIR=build/acic_eco
#   openroad -exit flow/eco_function.tcl
# Writes 5_3_eco.odb and scan_chains.txt into BUILD_DIR, for finish.tcl.
# A later release's change on an earlier change's database sets ECO_TAG,
# which starts the names of the new cells, nets and reports (default eco),
# and ECO_OUT, the database written (default BUILD_DIR/5_3_eco.odb).

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/channels.tcl
source $flow_dir/antennas.tcl
source $flow_dir/scan.tcl
package require json

set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fanout_limit 8
set tag     [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/5_3_eco.odb"}]

read_kit
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# The handles of the database and the timer spell the objects' memory
# addresses, which change from run to run, so a list sorted by handle
# comes in another order each time. With ECO_NAME_ORDER=1 (release 1.2's
# stage) such lists are taken in name order, and the stage repeats to the
# byte. Release 1.1's stage keeps the handle order of its release build,
# which gave the same database in builds R26 and R29 to R31.
set name_order [expr {[info exists ::env(ECO_NAME_ORDER)] && $::env(ECO_NAME_ORDER)}]
proc unique_objects {objects namer} {
    if {!$::name_order} { return [lsort -unique $objects] }
    set by_name [dict create]
    foreach object $objects { dict set by_name [{*}$namer $object] $object }
    return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

set file [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $file]]
close $file

# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------
# The layout escapes brackets in names that are not bus bits, and a
# register's name ends in the cell type that synthesis gave it, which the
# change may alter.
proc db_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc plain_name {name} {
    return [string map {\\\[ \[ \\\] \]} $name]
}

proc register_key {name} {
    regsub {\$_[A-Z0-9_]+_$} [plain_name $name] {} key
    return $key
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]] || [[$inst getMaster] getName] in [dict values $scan_twins]} {
        dict set registers [register_key [$inst getName]] $inst
    }
}

proc plan_inst {entry} {
    set name [dict get $entry cell]
    if {[dict get $entry boundary] eq "register"} {
        if {![dict exists $::registers $name]} {
            error "eco: register $name is not in the layout"
        }
        return [dict get $::registers $name]
    }
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: [dict get $entry boundary] $name is not in the layout"
    }
    return $inst
}

# The layout's net that a boundary entry of the plan names
proc boundary_net {entry} {
    if {[dict get $entry kind] eq "port"} {
        set bterm [$::block findBTerm [db_name [dict get $entry port]]]
        if {$bterm eq "NULL"} { set bterm [$::block findBTerm [dict get $entry port]] }
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: port [dict get $entry port] has no net"
        }
        return [$bterm getNet]
    }
    set iterm [[plan_inst $entry] findITerm [dict get $entry pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [dict get $entry cell]/[dict get $entry pin] has no net"
    }
    return [$iterm getNet]
}

# ---------------------------------------------------------------------------
# Nets that carry one signal
# ---------------------------------------------------------------------------
# A signal leaves its driver on a net and goes on through buffers, the
# clock tree's among them. Delay cells are left out, since hold repair put
# them where a path needed the delay.
proc signal_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
            }
        }
    }
    return $nets
}

# The net of a signal's own driver, above the buffers that carry it
proc signal_root {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} { return $net }
        set net $input
    }
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    return $loads
}

proc drives_register_clock {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [[[$iterm getInst] getMaster] getName] in [dict values $::scan_twins]} { return 1 }
    }
    return 0
}

proc net_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "eco: net [$net getName] has no driver"
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net of a signal nearest to a point that can take more loads. A clock
# is taken only from a leaf net that already clocks registers, so that the
# new ones get the tree's full delay.
proc nearest_signal_net {net point added clock} {
    set best NULL
    foreach candidate [signal_nets $net] {
        if {$clock && ![drives_register_clock $candidate]} continue
        if {[net_loads $candidate] + $added > $::fanout_limit} continue
        set reach [distance [net_driver_xy $candidate] $point]
        if {$best eq "NULL" || $reach < $best_reach} {
            set best $candidate
            set best_reach $reach
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Incremental routing starts before any change
# ---------------------------------------------------------------------------
file delete -force $report_dir/${tag}_function_timing.txt
set start_masters [dict create]
set start_places  [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places  [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Cones copied from the patched netlist
# ---------------------------------------------------------------------------
# Copied gates and their nets take new names, new registers their names
# from the patched netlist, so that equivalence matches them.
set nets [dict create]
set index 0
dict for {name entry} [dict get $plan nets] {
    if {[dict get $entry kind] eq "new"} {
        set net [odb::dbNet_create $block "${tag}_net_$index"]
        if {$net eq "NULL"} { error "eco: net ${tag}_net_$index exists" }
        dict set nets $name $net
        incr index
    } else {
        dict set nets $name [boundary_net $entry]
    }
}

set new_insts {}
set new_registers {}
set index 0
foreach cell [dict get $plan cells] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master "${tag}_cell_$index"]
    if {$inst eq "NULL"} { error "eco: instance ${tag}_cell_$index exists" }
    dict for {pin name} [dict get $cell pins] {
        [$inst findITerm $pin] connect [dict get $nets $name]
    }
    lappend new_insts $inst
    incr index
}

# New registers become scan flops at once, since scan ran at the floorplan.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach register [dict get $plan added] {
    set master_name [dict get $register master]
    if {![dict exists $scan_twins $master_name]} {
        error "eco: register master $master_name has no scan twin"
    }
    set name [db_name [dict get $register name]]
    if {[$block findInst $name] ne "NULL"} { error "eco: register $name exists" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net_name} [dict get $register pins] {
        [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
    [$inst findITerm SCE] connect $scan_enable
    lappend new_insts $inst
    lappend new_registers $inst
    dict set registers [register_key $name] $inst
}

# Changed registers keep their cell and place. An input whose signal
# changed is joined to its new net; one whose signal did not keeps its net.
set changed_pins {}
set dropped_nets {}
foreach register [dict get $plan changed] {
    set key [dict get $register key]
    if {![dict exists $registers $key]} { error "eco: changed register $key is not in the layout" }
    set inst [dict get $registers $key]
    dict for {pin net_name} [dict get $register pins] {
        set target [dict get $nets $net_name]
        set iterm  [$inst findITerm $pin]
        set current [$iterm getNet]
        if {$current ne "NULL" && $target in [signal_nets $current]} continue
        if {$current ne "NULL" && $current in [signal_nets $target]} continue
        if {$current ne "NULL"} {
            $iterm disconnect
            lappend dropped_nets $current
        }
        $iterm connect $target
        lappend changed_pins $iterm
    }
}
utl::report "ECO: [llength $new_insts] cells added ([llength $new_registers] registers), [llength $changed_pins] register pins joined to new signals"

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------
# Gates, buffers and ties whose outputs no longer reach a load go, back
# through their inputs. Diodes on a removed net go with it.
set removed {}
set dead_sources {}
proc remove_dead {net} {
    if {[net_loads $net] > 0 && ![only_diodes $net]} return
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} return
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [dict exists $::scan_twins $master] || $master in [dict values $::scan_twins] ||
        [string match sg13g2_*lgcp* $master]} return
    foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
            if {[net_loads [$output getNet]] > 0} return
        }
    }
    set sources {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend sources [[$iterm getNet] getName] }
    }
    lappend ::dead_sources {*}$sources
    lappend ::removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach iterm [$net getITerms] {
        lappend ::removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach name [lsort -unique $sources] {
        set source [$::block findNet $name]
        if {$source ne "NULL"} { remove_dead $source }
    }
}

proc only_diodes {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { return 0 }
        incr loads
    }
    return [expr {$loads > 0}]
}

foreach name [lsort -unique [lmap net $dropped_nets {$net getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_dead $net }
}
utl::report "ECO: [llength $removed] dead cells removed"

# ---------------------------------------------------------------------------
# Placement beside the loads
# ---------------------------------------------------------------------------
# Each new cell goes to the mean of the pins that it connects to. A pin of
# an existing cell counts where the net is the new cell's own; on a shared
# net only the driver counts, since its other loads have nothing to do with
# the change.
proc pin_xy {iterm} {
    return [[$iterm getInst] getLocation]
}

set new_names [lmap inst $new_insts {$inst getName}]
set positions [dict create]
foreach inst $new_insts {
    dict set positions [$inst getName] {}
}

proc anchors {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} continue
        if {[string match ${::tag}_net_* [$net getName]]} {
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $::positions [$peer getName]]} {
                    set point [dict get $::positions [$peer getName]]
                    if {[llength $point]} { lappend points $point }
                } else {
                    lappend points [pin_xy $other]
                }
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCE SCD RESET_B}} {
            lappend points [net_driver_xy $net]
        }
    }
    return $points
}

for {set round 0} {$round < 50} {incr round} {
    foreach inst $new_insts {
        set points [anchors $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set positions [$inst getName] [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
}
foreach inst $new_insts {
    set point [dict get $positions [$inst getName]]
    if {![llength $point]} { error "eco: no place found for [$inst getName]" }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# A large change (ECO_GLOBAL_PLACE=1) is spread from there by the global
# placer, with every start cell locked: the means above draw a cone of
# hundreds of cells to one point, and legalization then scatters it. The
# placer diverges (GPL-0304) while the fences hold no movable cell, so they
# are lifted around it, as around antenna repair.
if {[info exists ::env(ECO_GLOBAL_PLACE)] && $::env(ECO_GLOBAL_PLACE)} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set boxes [channel_lift]
    global_placement -skip_initial_place -skip_io -density 0.8
    channel_put_back $boxes
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::report "ECO: [llength $new_insts] new cells spread by global placement"
}

# ---------------------------------------------------------------------------
# Signals from the nearest net that carries them
# ---------------------------------------------------------------------------
# The new cells were joined to each signal at its driver. Each now takes it
# from the net of that signal, through buffers and the clock tree, that is
# nearest to them and has room under the fanout limit.
proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [pin_xy $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc new_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] in $::new_names} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A signal whose nets are all at the fanout limit gets a buffer of its own
# beside the load of its tree nearest to the new pin: the buffer takes that
# load's place on its net, and drives the load and the new pins.
set split_index 0
proc split_for_load {root point} {
    set best NULL
    foreach candidate [signal_nets $root] {
        set reach [distance [net_driver_xy $candidate] $point]
        if {$best eq "NULL" || $reach < $best_reach} {
            set best $candidate
            set best_reach $reach
        }
    }
    set load NULL
    foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set reach [distance [pin_xy $iterm] $point]
        if {$load eq "NULL" || $reach < $load_reach} {
            set load $iterm
            set load_reach $reach
        }
    }
    if {$load eq "NULL"} { return NULL }
    set name "${::tag}_split_$::split_index"
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_4] $name]
    set net    [odb::dbNet_create $::block "${::tag}_net_split_$::split_index"]
    incr ::split_index
    $buffer setLocation {*}[pin_xy $load]
    $buffer setPlacementStatus PLACED
    $load disconnect
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    $load connect $net
    utl::report "ECO: [$best getName] full, $name takes [[$load getInst] getName]/[[$load getMTerm] getName] and the new loads"
    return $net
}

# Where every leaf net of a clock is full, a new leaf buffer of the same
# master joins the net that drives the nearest leaf's buffer, so that the
# new registers sit as many buffers below the root as their neighbours.
set leaf_index 0
proc clock_leaf {root point} {
    set best NULL
    foreach candidate [signal_nets $root] {
        if {![drives_register_clock $candidate]} continue
        set driver [[$candidate getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        if {[net_loads $parent] + 1 > $::fanout_limit} continue
        set reach [distance [pin_xy [$candidate getFirstOutput]] $point]
        if {$best eq "NULL" || $reach < $best_reach} {
            set best $candidate
            set best_reach $reach
        }
    }
    if {$best eq "NULL"} { return NULL }
    set driver [[$best getFirstOutput] getInst]
    set name   "${::tag}_clock_leaf_$::leaf_index"
    set buffer [odb::dbInst_create $::block [$driver getMaster] $name]
    set net    [odb::dbNet_create $::block "${::tag}_net_clock_leaf_$::leaf_index"]
    incr ::leaf_index
    $net setSigType CLOCK
    if {[$best getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$best getNonDefaultRule]
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm X] connect $net
    utl::report "ECO: [$best getName] full, $name joins [[[$driver findITerm A] getNet] getName] beside [$driver getName]"
    return $net
}

set shared_nets [unique_objects [concat \
    [lmap {name entry} [dict get $plan nets] {if {[dict get $entry kind] ne "new"} {dict get $nets $name} else continue}] \
    [list $scan_enable]] {apply {{net} {$net getName}}}]
set joined_nets {}
foreach net $shared_nets {
    set loads [new_loads $net]
    foreach iterm $loads {
        set clock [expr {[[$iterm getMTerm] getName] eq "CLK"}]
        $iterm disconnect
        set target [nearest_signal_net $net [pin_xy $iterm] 1 $clock]
        if {$target eq "NULL"} {
            # Every net below the one named is full: the signal is taken
            # from the whole buffer tree that carries it.
            set target [nearest_signal_net [signal_root $net] [pin_xy $iterm] 1 $clock]
        }
        if {$target eq "NULL" && !$clock} {
            # The whole tree is full: a new buffer takes the place of the
            # nearest load of the nearest net, and carries that load and
            # the new ones.
            set target [split_for_load [signal_root $net] [pin_xy $iterm]]
        }
        if {$target eq "NULL" && $clock} {
            set target [clock_leaf [signal_root $net] [pin_xy $iterm]]
        }
        if {$target eq "NULL"} {
            error "eco: no net of [$net getName] has room for [[$iterm getInst] getName]"
        }
        $iterm connect $target
        lappend joined_nets $target
    }
    if {[llength $loads]} {
        utl::report "ECO: [llength $loads] loads of [$net getName] from [llength [lsort -unique [lrange $joined_nets end-[expr {[llength $loads] - 1}] end]]] of its nets"
    }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Each new flop joins the chain of its clock domain at the nearest flop,
# and takes the place after it. The chain file is written anew.
set chains {}
set chain_heads {}
set file [open $::env(BASE_CHAINS)]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock scan_in scan_out length]} {
        dict set chain_heads $chain [list $clock $scan_in $scan_out]
        dict set chains $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        dict lappend chains $chain $name
    }
}
close $file

proc clock_domain {inst} {
    return [clock_port [$inst findITerm CLK]]
}

set stitched {}
foreach flop $new_registers {
    set domain [clock_domain $flop]
    set best {}
    dict for {chain names} $chains {
        if {[lindex [dict get $chain_heads $chain] 0] ne $domain} continue
        # The last flop keeps its place, since it drives the scan output.
        foreach name [lrange $names 0 end-1] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: chain flop $name is not in the layout" }
            set reach [distance [$inst getLocation] [$flop getLocation]]
            if {![llength $best] || $reach < [lindex $best 0]} {
                set best [list $reach $chain $name]
            }
        }
    }
    if {![llength $best]} { error "eco: no chain on $domain for [$flop getName]" }
    lassign $best reach chain name
    set names [dict get $chains $chain]
    set position [lsearch -exact $names $name]
    set next [$block findInst [lindex $names [expr {$position + 1}]]]
    set next_input [$next findITerm SCD]
    set scan_net [$next_input getNet]
    $next_input disconnect
    [$flop findITerm SCD] connect $scan_net
    $next_input connect [[$flop findITerm Q] getNet]
    dict set chains $chain [linsert $names [expr {$position + 1}] [$flop getName]]
    lappend joined_nets $scan_net [[$flop findITerm Q] getNet]
    lappend stitched "[$flop getName] chain $chain after $name"
    utl::report "ECO: [$flop getName] joins scan chain $chain after $name"
}

set file [open $build_dir/scan_chains.txt w]
puts $file "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
dict for {chain names} $chains {
    lassign [dict get $chain_heads $chain] clock scan_in scan_out
    puts $file "chain $chain $clock $scan_in $scan_out [llength $names]"
    foreach name $names {
        puts $file "  $name"
    }
}
close $file

# ---------------------------------------------------------------------------
# Legal places
# ---------------------------------------------------------------------------
# Every start cell is locked, so that the detailed placer moves only the
# new cells into the free sites nearest them.
proc legalize {insts} {
    set block [ord::get_db_block]
    set targets [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $insts} {
            dict set targets [$inst getName] [$inst getLocation]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moves {}
    foreach inst $insts {
        lappend moves [expr {[distance [dict get $targets [$inst getName]] [$inst getLocation]] / double([$block getDbUnitsPerMicron])}]
    }
    utl::report "ECO: [llength $insts] cells legalized, largest move [format %.1f [tcl::mathfunc::max {*}$moves]] um"
}

legalize $new_insts

# ---------------------------------------------------------------------------
# Timing of the change
# ---------------------------------------------------------------------------
# The paths that the change made end at the data and scan inputs of the new
# and changed registers. On placement parasitics, an input short of the
# hold margin at the fast corner gets delay cells until it meets it.
set hold_margin 0.08
set delay_cell  sg13g2_dlygate4sd3_1

proc change_endpoints {} {
    set pins {}
    foreach inst [concat $::new_registers [lmap iterm $::changed_pins {$iterm getInst}]] {
        foreach name {D SCD} {
            set pin [get_pins -quiet "[get_full_name [sta::find_instance [$inst getName]]]/$name"]
            if {[llength $pin]} { lappend pins $pin }
        }
    }
    foreach inst $::new_registers {
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SCD} &&
                [[$load getMaster] getName] in [dict values $::scan_twins]} {
                lappend pins [get_pins "[get_full_name [sta::find_instance [$load getName]]]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return [unique_objects $pins get_full_name]
}

proc endpoint_slack {pin corner kind} {
    set path [find_timing_paths -to $pin -corner $corner -path_delay $kind -group_path_count 1]
    if {![llength $path]} { return "" }
    return [get_property [lindex $path 0] slack]
}

proc report_change_timing {tag} {
    set file [open $::report_dir/${::tag}_function_timing.txt a]
    foreach corner $::corners {
        set setup {}
        set hold {}
        foreach pin [change_endpoints] {
            set slack [endpoint_slack $pin $corner max]
            if {$slack ne ""} { lappend setup $slack }
            set slack [endpoint_slack $pin $corner min]
            if {$slack ne ""} { lappend hold $slack }
        }
        puts $file [format "%-10s %-5s change endpoints %3d  setup %8.3f ns  hold %8.3f ns  design setup %8.3f ns  hold %8.3f ns" \
            $tag $corner [llength [change_endpoints]] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    close $file
}

# ---------------------------------------------------------------------------
# Sizing and buffering of the change
# ---------------------------------------------------------------------------
# The copied gates come at the sizes that synthesis chose for wires it
# could not see. Every start cell and net is held as dont_touch, so that the
# resizer sizes and buffers the change alone.
# A start cell that loads a new net stays free, so that the resizer can
# buffer that net before it (RSZ-3006 on a dont_touch load pin).
proc loads_change {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match ${::tag}_* [$net getName]]} { return 1 }
    }
    return 0
}

proc hold_start {value} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_masters [$inst getName]] && !($value && [loads_change $inst])} { $inst setDoNotTouch $value }
    }
    foreach net [$::block getNets] {
        if {![string match ${::tag}_* [$net getName]] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch $value }
    }
}

proc change_insts {} {
    set insts {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_masters [$inst getName]]} { lappend insts $inst }
    }
    return $insts
}

estimate_parasitics -placement
report_change_timing placed
hold_start 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -max_passes 10 -skip_pin_swap -skip_gate_cloning

# The resizer can string buffers in series on one net, each with one load,
# and then fail on it. In E31 a chain of 25 of them, stacked within 15 um,
# took the dot product's real_part[32] to -0.625 ns, and the timing
# stage's sizes on it moved too far to be kept. With ECO_CHAIN_LIMIT=N
# (release 1.2's stage), each chain of N or more such buffers that the
# resizer added is taken out whole; release 1.1's stage runs without it.

# The one chained buffer that a buffer's output feeds alone, if any
proc next_in_chain {inst made} {
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [dict exists $made [[lindex $loads 0] getName]] &&
        [llength [$output getBTerms]] == 0} {
        return [lindex $loads 0]
    }
    return ""
}

proc resizer_chains {limit} {
    set made [dict create]
    foreach inst [change_insts] {
        if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            dict set made [$inst getName] $inst
        }
    }
    set fed [dict create]
    dict for {name inst} $made {
        set next [next_in_chain $inst $made]
        if {$next ne ""} { dict set fed [$next getName] 1 }
    }
    set names {}
    dict for {name inst} $made {
        if {[dict exists $fed $name]} continue
        set chain [list $name]
        set next [next_in_chain $inst $made]
        while {$next ne ""} {
            lappend chain [$next getName]
            set next [next_in_chain $next $made]
        }
        if {[llength $chain] >= $limit} {
            lappend names {*}$chain
            utl::report "ECO function: resizer chain of [llength $chain] buffers from $name taken out"
        }
    }
    return $names
}
hold_start 0
if {[info exists ::env(ECO_CHAIN_LIMIT)]} {
    set chain_names [resizer_chains $::env(ECO_CHAIN_LIMIT)]
    # remove_buffers with no name would take out every buffer
    if {[llength $chain_names]} {
        remove_buffers {*}$chain_names
    }
    utl::report "ECO function: [llength $chain_names] chained resizer buffers taken out"
}

# A start cell that the resizer gave a wider size can overlap its
# neighbour (E29: a sample digit register over u_regen.done); it is
# legalized with the new cells.
proc overlapping_resized {} {
    set resized {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_masters $name] && [dict get $::start_masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set overlapping {}
    foreach inst $resized {
        set box [$inst getBBox]
        foreach other [$::block getInsts] {
            if {$other eq $inst || [[$other getMaster] isBlock]} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
                [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
                lappend overlapping $inst
                break
            }
        }
    }
    return $overlapping
}

set new_insts [change_insts]
legalize [concat $new_insts [overlapping_resized]]

estimate_parasitics -placement
report_change_timing sized

# Hold
set hold_cells {}
for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach pin [change_endpoints] {
        set slack [endpoint_slack $pin fast min]
        if {$slack ne "" && $slack < $hold_margin} { lappend short $pin }
    }
    if {![llength $short]} break
    foreach pin $short {
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${tag}_hold_ -net_name ${tag}_hold_net_
    }
    set placed {}
    foreach inst [$block getInsts] {
        if {[string match ${tag}_hold_* [$inst getName]] && [$inst getName] ni $hold_cells} {
            lappend hold_cells [$inst getName]
            lappend placed $inst
        }
    }
    legalize $placed
    estimate_parasitics -placement
    utl::report "ECO: hold round $round, [llength $short] inputs delayed"
}
set new_insts [change_insts]
report_change_timing legal

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [concat [lmap net $joined_nets {$net getName}] [lmap iterm $changed_pins {[$iterm getNet] getName}] $dead_sources] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${tag}_function_congestion.rpt

set route_arguments [list -output_drc $report_dir/${tag}_function_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set antenna_nets [check_antennas]
for {set round 0} {$round < 3 && $antenna_nets} {incr round} {
    repair_channel_antennas -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
    detailed_route {*}$route_arguments
    set antenna_nets [check_antennas]
    utl::report "ECO antenna round $round: $antenna_nets nets left"
}

# A new cell that overlaps another after routing (E29 stopped here on one)
# is legalized again with every other cell held, and its nets are routed
# again.
if {[catch {check_placement -verbose -report_file_name $report_dir/${tag}_function_placement.rpt}]} {
    set new_insts [change_insts]
    set before [dict create]
    foreach inst $new_insts {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental
    legalize $new_insts
    set again [dict create]
    foreach inst $new_insts {
        if {[list [$inst getLocation] [$inst getOrient]] eq [dict get $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set again [$net getName] $net
            }
        }
    }
    foreach net [dict values $again] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::report "ECO: placement check failed after routing, [dict size $again] nets of moved new cells routed again"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_arguments
}

# ---------------------------------------------------------------------------
# Fill and database
# ---------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
estimate_parasitics -placement
report_change_timing routed

set file [open $report_dir/${tag}_function_changes.txt w]
puts $file "added [llength $new_insts]"
foreach inst $new_insts {
    puts $file "  [$inst getName] [[$inst getMaster] getName] [lmap v [$inst getLocation] {format %.2f [expr {$v / double($dbu)}]}]"
}
puts $file "removed [llength $removed]"
foreach name $removed {
    puts $file "  $name"
}
puts $file "rewired [llength $changed_pins]"
foreach iterm $changed_pins {
    puts $file "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts $file "scan [llength $stitched]"
foreach line $stitched {
    puts $file "  $line"
}
# Start cells that the stage moved: resized start cells that overlapped a
# neighbour and were legalized with the new cells (E32: one, a dot
# product sample register). Fillers are not start cells of the layout.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [string match *fill* [[$inst getMaster] getName]]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
        lappend moved $name
    }
}
puts $file "moved [llength $moved]"
foreach name $moved {
    puts $file "  $name [dict get $start_masters $name] [[[$block findInst $name] getMaster] getName]"
}
puts $file "nets [dict size $touched]"
close $file

write_db $eco_out
