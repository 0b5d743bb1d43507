# ===========================================================================
# eco_timing.tcl  Timing ECO of release 1.2 on the routed database
# ===========================================================================
#   ECO_IN=build/acic_rel12/5_2_function.odb BUILD_DIR=build/acic_rel12
#   openroad -exit flow/eco_timing.tcl
# Writes ECO_OUT (default BUILD_DIR/5_3_eco.odb, for finish.tcl) and the
# report reports/<name of ECO_OUT>.txt. Each later round runs on the round
# before's database, timed on its own extraction (make runs three). The final database is timed again by
# scripts/timing_probe.tcl, one corner and one mode a session.
#
# The timer reads the kit's standard-cell Liberty, the Liberty that sign-off
# reads from release 1.2 on, and the database's own extraction, scaled per
# corner as sign-off scales it, before the constraints, which is the order
# in which sign-off reads them. On release 1.1's final database this read
# gives sign-off's slack to the picosecond (run record R22, run P1).
#
# Each failing endpoint is mended at its cause, in this order:
#   drive or wire  cells of the failing paths move to a stronger size of
#                  their own function, one at a time, and a size is kept
#                  only where the endpoint gains, the slow corner's worst
#                  and total setup slack do not lose, and no hold check at
#                  the fast corner goes below zero (the hold step below
#                  then restores the margin)
#   drive          (release 2.0) an output on a failing path whose cell
#                  has no stronger size and drives over 50 fF of wire gets
#                  a buffer beside it that takes over the wire, kept on the
#                  same terms as a size
#   clock          a register whose path still misses gets its capture
#                  clock delayed by buffers at its clock pin, within the
#                  clock limits, its launched paths and its hold; then a
#                  register that launches a path that still misses takes
#                  its clock from higher up its branch of the tree, within
#                  the skew limit, its own inputs' setup and its launched
#                  paths' hold
#   hold           a data input short of the hold margin at the fast corner
#                  gets a delay cell, where its setup keeps the setup margin
# Unchanged cells stay where they are, new and resized cells are legalized
# beside them, and only the nets they touch are routed again.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/channels.tcl
source $flow_dir/antennas.tcl
source $flow_dir/skew.tcl

set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.06}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.04}]
set hold_cells   {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_in       $::env(ECO_IN)
set eco_out      [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/5_3_eco.odb"}]
set eco_tag      [file rootname [file tail $eco_out]]
set eco_report   $report_dir/$eco_tag.txt
file delete -force $eco_report $eco_out

# ---------------------------------------------------------------------------
# Timing as sign-off reads it
# ---------------------------------------------------------------------------
# Extraction runs in a session of its own (see eco_steps.tcl), and only its
# SPEF is read back, before the constraints.
proc extract_db {database tag} {
    set ::env(EXTRACT_DB)   $database
    set ::env(EXTRACT_SPEF) $::build_dir/timing_$tag
    file mkdir $::build_dir/logs
    exec openroad -no_splash -exit $::flow_dir/eco_extract.tcl > $::build_dir/logs/eco_timing_extract_$tag.log 2>@1
}

proc open_timed {database tag} {
    read_kit
    read_db $database
    foreach corner $::corners {
        read_spef -corner $corner $::build_dir/timing_${tag}_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints
    set_dont_use $::dont_use
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc count_failing {corner kind limit} {
    return [llength [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit]]
}

# Worst and total negative slack of a corner, from the paths themselves.
# After cells had been made and taken out again, sta::worst_slack held a
# stale -5.93 ns while the worst path found was at -0.071 ns (run E31's
# first attempt), so the steps that make cells, and the reports, read the
# paths. The sizing trials, which only change masters, read the timer's
# figures as before.
proc path_slacks {corner kind} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst} { set worst $slack }
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0.0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list $worst $total]
}

proc report_round {tag} {
    set file [open $::eco_report a]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        puts $file [format "%-8s failing %8.4f ns  %s" $tag [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    foreach corner $::corners {
        lassign [path_slacks $corner max] setup_worst setup_total
        puts $file [format "%-8s %-5s setup WNS %8.4f ns  TNS %9.4f ns  failing %4d  hold WNS %8.4f ns  under %.3f %4d" \
            $tag $corner $setup_worst $setup_total \
            [count_failing $corner max 0.0] [lindex [path_slacks $corner min] 0] $::hold_margin \
            [count_failing $corner min [expr {$::hold_margin - 1e-4}]]]
    }
    close $file
}

extract_db $eco_in ${eco_tag}_before
open_timed $eco_in ${eco_tag}_before
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
report_round before
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $report_dir/${eco_tag}_before_setup.rpt

set start_masters [dict create]
set start_places  [dict create]
set start_orients [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places  [$inst getName] [$inst getLocation]
    dict set start_orients [$inst getName] [$inst getOrient]
}

# ---------------------------------------------------------------------------
# Drive and wire: sizes of the failing paths' cells
# ---------------------------------------------------------------------------
# Sizes of one function share a name up to the drive strength.
set sizes [dict create]
foreach lib_cell [get_lib_cells -quiet sg13g2_*] {
    set name [get_name $lib_cell]
    if {[regexp {^(sg13g2_\w+?)_(\d+)$} $name -> family strength] &&
        ![string match *dly* $family] && ![string match *antenna* $family] && ![string match *fill* $family] &&
        ![string match *tie* $family] && ![string match *decap* $family] && $name ni $dont_use &&
        ![dict exists $scan_twins $name] && $name ni [dict values $scan_twins] && ![string match *lgcp* $family]} {
        dict lappend sizes $family [list $strength $name]
    }
}
dict for {family list} $sizes {
    # Each corner's library lists the cell once
    dict set sizes $family [lsort -unique -command {apply {{a b} {
        expr {[lindex [split $a _] end] - [lindex [split $b _] end]}}}} [lmap entry $list {lindex $entry 1}]]
}

proc stronger {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family strength] || ![dict exists $::sizes $family]} {
        return ""
    }
    set list [dict get $::sizes $family]
    set index [lsearch -exact $list $master]
    if {$index < 0 || $index == [llength $list] - 1} { return "" }
    return [lindex $list [expr {$index + 1}]]
}

proc failing_paths {margin} {
    return [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$margin - 1e-4}]]
}

# The worst hold slack of the cells around a changed one: its own inputs'
# fan-in ends and the ends its outputs reach are all in the design's count.
set resized {}
set trials 0
for {set round 0} {$round < 4} {incr round} {
    set kept 0
    # The paths are read whole before any cell changes, since a change
    # leaves the timer's path objects stale.
    set candidates {}
    foreach path [failing_paths $setup_margin] {
        set end [get_full_name [get_property $path endpoint]]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            lappend candidates [list $end [get_full_name [$pin instance]]]
        }
    }
    foreach candidate $candidates {
        lassign $candidate end inst_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[dict exists $scan_twins $master] || $master in [dict values $scan_twins]} continue
        set bigger [stronger $master]
        if {$bigger eq ""} continue
        set end_before   [get_property [get_pins $end] slack_max]
        set setup_before [sta::worst_slack -corner slow -max]
        set tns_before   [sta::total_negative_slack -corner slow -max]
        set hold_before  [sta::worst_slack -corner fast -min]
        replace_cell $inst_name $bigger
        incr trials
        set end_after   [get_property [get_pins $end] slack_max]
        set setup_after [sta::worst_slack -corner slow -max]
        set tns_after   [sta::total_negative_slack -corner slow -max]
        set hold_after  [sta::worst_slack -corner fast -min]
        if {$end_after > $end_before + 0.001 && $setup_after >= $setup_before - 1e-4 &&
            $tns_after >= $tns_before - 1e-4 && $hold_after >= min($hold_before, 0.0) - 1e-4} {
            lappend resized $inst_name
            incr kept
        } else {
            replace_cell $inst_name $master
        }
        if {$trials % 100 == 0} {
            utl::report "ECO timing: $trials sizes tried, WNS [format %.4f $setup_after] ns"
        }
    }
    utl::report "ECO timing: sizing round $round kept $kept of the sizes tried"
    if {!$kept} break
}
set resized [lsort -unique $resized]
utl::report "ECO timing: [llength $resized] cells resized in $trials trials"
report_round sized

# Incremental routing starts after the sizing trials and before any net is
# made: a net made before it starts gets no route (six hold nets of run
# E21), and every trial made after it starts is routed again, kept or not
# (run E23 began detailed routing from 1,008 violations and stalled). Each
# kept size is undone and made again once routing has started, so that the
# router takes its nets as changed.
remove_fillers
global_route -start_incremental
foreach name $resized {
    set inst  [$block findInst $name]
    set sized [$inst getMaster]
    $inst swapMaster [$db findMaster [dict get $start_masters $name]]
    $inst swapMaster $sized
}

# ---------------------------------------------------------------------------
# Drive: a buffer after a weak driver of a long wire (release 2.0)
# ---------------------------------------------------------------------------
# An output on a path that still misses the setup margin, whose cell has
# no stronger size in the kit and whose net holds over 50 fF of wire at
# the slow corner, gets a buffer beside it that takes over all the net's
# loads, and so the whole wire. Release 2.0's build F14 missed by 7 ps
# through an sg13g2_o21ai_1 that drove 609 um of wire (125 fF) to one
# load.
# The new nets have no extraction until the next round, so each trial is
# timed with the old net's reduced wire (pi model and Elmore delay to each
# load, read per corner) on the buffer's output, and a short stub on the
# driver's. A buffer is kept, of the sizes tried the one that gives the
# endpoint the most, only where the endpoint gains, the slow corner's
# worst and total setup slack do not lose and the fast corner's worst
# hold slack stays at or above zero or where it was; otherwise the loads
# go back to the driver's net with its wire as read.
set drive_buffers {}
set drive_sizes   {sg13g2_buf_4 sg13g2_buf_8}
set drive_wire    50e-15
proc wire_models {driver loads} {
    set scene [sta::cmd_scene]
    set models [dict create]
    foreach corner $::corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        set elmore {}
        foreach load $loads {
            lappend elmore [sta::find_elmore [get_pins $driver] [get_pins $load] rise max]
        }
        dict set models $corner [list [sta::find_pi_elmore [get_pins $driver] rise max] $elmore]
    }
    sta::set_cmd_scene $scene
    return $models
}
# Sets a driver pin's wire from models read by wire_models, which hold SI
# units; the commands take pF, kohm and ns.
proc set_wire_models {driver loads models} {
    set scene [sta::cmd_scene]
    foreach corner $::corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        lassign [dict get $models $corner] pi elmore
        lassign $pi c2 rpi c1
        sta::set_pi_model $driver [expr {$c2 * 1e12}] [expr {$rpi * 1e-3}] [expr {$c1 * 1e12}]
        foreach load $loads delay $elmore {
            sta::set_elmore $driver $load [expr {$delay * 1e9}]
        }
    }
    sta::set_cmd_scene $scene
}
# A stub of 0.5 fF at each end of 10 ohm
proc set_stub_model {driver load} {
    set scene [sta::cmd_scene]
    foreach corner $::corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        sta::set_pi_model $driver 0.0005 0.01 0.0005
        sta::set_elmore $driver $load 0.0001
    }
    sta::set_cmd_scene $scene
}
# A buffer at x y (database units) that takes over all the loads of a
# driver pin, one of which is load_iterm, timed with the driver's wire
# models; returns the buffer
proc insert_drive_buffer {cell driver loads load_iterm models x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -load_pins $loads -buffer_cell $cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name timing_drive_ -net_name timing_drive_net_
    set buffer [[[$load_iterm getNet] getFirstOutput] getInst]
    set_wire_models [$buffer getName]/X $loads $models
    set_stub_model $driver [$buffer getName]/A
    return $buffer
}
if {$flow_release eq "2.0"} {
    set weak {}
    foreach path [failing_paths $setup_margin] {
        set end [get_full_name [get_property $path endpoint]]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            if {[stronger $master] ne "" || [string match sg13g2_buf_* $master] || [is_register [$inst getMaster]] ||
                [[$inst getMaster] isBlock]} continue
            set scene [sta::cmd_scene]
            sta::set_cmd_scene [sta::find_scene slow]
            lassign [sta::find_pi_elmore $pin rise max] c2 rpi c1
            sta::set_cmd_scene $scene
            if {$c2 eq "" || $c1 + $c2 <= $drive_wire} continue
            lappend weak [list [get_full_name $pin] $end [expr {($c1 + $c2) * 1e15}]]
        }
    }
    foreach entry [lsort -unique -index 0 $weak] {
        lassign $entry driver end wire_ff
        set iterm  [sta::sta_to_db_pin [get_pins $driver]]
        set inst   [$iterm getInst]
        set net    [$iterm getNet]
        set loads  {}
        set load_iterms {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                lappend load_iterms $load
            }
        }
        if {![llength $loads] || [llength [$net getBTerms]]} continue
        set models [wire_models $driver $loads]
        set end_before [get_property [get_pins $end] slack_max]
        lassign [path_slacks slow max] setup_before tns_before
        set hold_before [lindex [path_slacks fast min] 0]
        lassign [$inst getLocation] x y
        set best {}
        foreach cell $drive_sizes {
            set buffer [insert_drive_buffer $cell $driver $loads [lindex $load_iterms 0] $models $x $y]
            set end_after [get_property [get_pins $end] slack_max]
            lassign [path_slacks slow max] setup_after tns_after
            set hold_after [lindex [path_slacks fast min] 0]
            set result [format "%s %s: endpoint %.4f to %.4f ns, WNS %.4f to %.4f ns, TNS %.4f to %.4f ns, hold %.4f to %.4f ns" \
                $driver $cell $end_before $end_after $setup_before $setup_after $tns_before $tns_after $hold_before $hold_after]
            if {$end_after > $end_before + 0.001 && $setup_after >= $setup_before - 1e-4 &&
                $tns_after >= $tns_before - 1e-4 && $hold_after >= min($hold_before, 0.0) - 1e-4 &&
                (![llength $best] || $end_after > [lindex $best 1])} {
                set best [list $cell $end_after $result]
            }
            utl::report "ECO timing: drive trial $result"
            # Each size is tried from the driver's own net
            set buffer_net [[$buffer findITerm X] getNet]
            foreach load $load_iterms {
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            set_wire_models $driver $loads $models
        }
        if {![llength $best]} {
            utl::report "ECO timing: $driver ([format %.0f $wire_ff] fF) keeps its wire, no buffer gained"
            continue
        }
        lassign $best cell end_after result
        set buffer [insert_drive_buffer $cell $driver $loads [lindex $load_iterms 0] $models $x $y]
        lappend drive_buffers [list [$buffer getName] $driver $cell $wire_ff]
        utl::report "ECO timing: drive buffer [$buffer getName] kept, $result"
    }
    report_round drive
}

# ---------------------------------------------------------------------------
# Clock: late capture clocks for what still misses
# ---------------------------------------------------------------------------
set clock_before [dict create]
foreach inst [$block getInsts] {
    dict set clock_before [$inst getName] 1
}
lassign [path_slacks slow max] setup_before tns_before
# Release 2.0 delays capture clocks up to the setup margin, since its
# goals ask for setup slack at sign-off, not only for none missing.
set capture_aim [expr {$flow_release eq "1.0" ? 0.0 : $setup_margin}]
set clock_buffers [delay_capture_clocks -margin $setup_margin -aim $capture_aim]
lassign [path_slacks slow max] setup_after tns_after

# The step judges each register on its own endpoint. Where it leaves the
# worst or total slack below what sizing left (run E24: -0.067 to
# -0.079 ns), its buffers are all taken out again.
if {$clock_buffers && ($setup_after < $setup_before - 1e-4 || $tns_after < $tns_before - 1e-4)} {
    foreach inst [$block getInsts] {
        if {[dict exists $clock_before [$inst getName]]} continue
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    utl::report "ECO timing: the capture clocks' $clock_buffers buffers lost setup, taken out"
    set clock_buffers 0
}

# ---------------------------------------------------------------------------
# Clock: early launch clocks for what still misses
# ---------------------------------------------------------------------------
# A register that launches a path that still misses, where the capture
# clock has reached its bound (run E25: the lanes' phase selects, launched
# at 2.26 ns of latency at the end of a delayed branch of the tree, against
# an earliest sink at 1.98 ns), takes its clock from higher up its own
# branch: one or two new buffers from an ancestor net of its leaf, which
# skip the leaf buffers below. Each ancestor net with room under the fanout
# limit of 8 and each chain is timed, and the one that gives the register's
# launched paths the most setup is kept, where
#   - the register's latency stays at or above the latest sink's less the
#     skew limit, plus the setup margin;
#   - its own data and reset inputs keep the setup margin;
#   - the paths it launches keep the hold margin at the fast corner.
# The new buffers' wires have no parasitics until the next extraction.
# Wire only adds delay, so the skew bound holds after routing; the gain
# may shrink, and the next round is timed on the routed extraction.
# A register is advanced once: one whose clock already comes from such a
# buffer is left as it is, and so is the only load of a leaf.
#
# Chains from the latest to the earliest
set launch_chains {{sg13g2_buf_1 sg13g2_buf_1} {sg13g2_buf_1} {sg13g2_buf_2} {sg13g2_buf_4}}
# Each advanced register: its name, its old leaf net, the new buffers and nets
set launch_made {}
# Farthest that a new buffer stands from its register, um
set launch_reach 150.0
# Names go on from an earlier round's
set launch_serial 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_launch_(\d+)_buffer_} [$inst getName] -> number] && $number >= $launch_serial} {
        set launch_serial [expr {$number + 1}]
    }
}

# A register advanced in an earlier round, whose launched paths still miss
# on that round's routed extraction, gets its chain's buffers one size
# stronger at a time, each kept within the same bounds. A change of size
# keeps the nets' parasitics, so the figures are the routed ones.
proc resize_launch_chain {inst_name leaf earliest source setup_margin hold_margin} {
    set chain {}
    set net $leaf
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_launch_* [[$driver getInst] getName]]} break
        set buffer [$driver getInst]
        lappend chain $buffer
        set net [[$buffer findITerm A] getNet]
    }
    lassign [launch_slacks $inst_name] setup_before inputs_before hold_before
    set changed 0
    foreach buffer $chain {
        while {1} {
            set master [[$buffer getMaster] getName]
            set bigger [stronger $master]
            if {$bigger eq ""} break
            replace_cell [$buffer getName] $bigger
            set latency [expr {[get_property [get_pins $inst_name/CLK] arrival_max_rise] - $source}]
            lassign [launch_slacks $inst_name] setup inputs hold
            if {$latency >= $earliest && $inputs >= min($inputs_before, $setup_margin) &&
                $hold >= min($hold_before, $hold_margin) && $setup > $setup_before + 0.001} {
                utl::report [format "ECO timing: %s launch buffer %s from %s to %s, latency %.3f ns, setup %.4f to %.4f ns" \
                    $inst_name [$buffer getName] $master $bigger $latency $setup_before $setup]
                set setup_before $setup
                set changed 1
            } else {
                replace_cell [$buffer getName] $master
                break
            }
        }
    }
    return $changed
}

# Buffers in series from the ancestor net to the register's clock pin,
# placed at the register, to be legalized with the other new cells.
# Returns the buffers and the nets made.
proc make_launch_chain {ancestor chain clock_iterm x y prefix} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set buffers {}
    set nets {}
    set input $ancestor
    set index 0
    foreach cell $chain {
        set buffer [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_buffer_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        lappend buffers $buffer
        lappend nets $net
        set input $net
        incr index
    }
    $clock_iterm disconnect
    $clock_iterm connect $input
    return [list $buffers $nets]
}

proc undo_launch_chain {made clock_iterm leaf} {
    lassign $made buffers nets
    $clock_iterm disconnect
    $clock_iterm connect $leaf
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

proc launch_slacks {inst_name} {
    set setup 1e9
    set inputs 1e9
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $setup} { set setup $slack }
        } elseif {$port ni {CLK SCD SCE}} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $inputs} { set inputs $slack }
        }
    }
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold} { set hold $slack }
    }
    return [list $setup $inputs $hold]
}

# Every start of a failing path counts, not only the worst one of each
# endpoint: one select of a lane's sum has four phase registers (run L4:
# the worst one advanced, the endpoint then failed by the next). The timer
# names a register's output as the start of its path.
proc failing_starts {setup_margin} {
    set starts {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 16 \
                      -unique_paths_to_endpoint -slack_max [expr {$setup_margin - 1e-4}]] {
        set start [get_full_name [get_property $path startpoint]]
        set cut [string last / $start]
        if {$cut < 0} continue
        lappend starts [string range $start 0 [expr {$cut - 1}]]
    }
    return [lsort -unique $starts]
}

proc advance_launch_clocks {setup_margin hold_margin} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set latencies [clock_latencies]
    set values    [lsort -real [dict values $latencies]]
    set earliest  [expr {[lindex $values end] - $::skew_max_skew + $setup_margin}]
    set source    [get_property [sta::find_pin clk] arrival_max_rise]

    set starts [failing_starts $setup_margin]

    set advanced 0
    foreach inst_name $starts {
        set inst [sta::sta_to_db_inst [get_cells $inst_name]]
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        set clock_pin [get_full_name [get_pins $inst_name/CLK]]
        if {![dict exists $latencies $clock_pin]} continue
        set leaf [$clock_iterm getNet]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[string match clock_launch_* [[$driver getInst] getName]]} {
            # Only a chain that an earlier round made and routed
            if {[lsearch -exact -index 0 $::launch_made $inst_name] < 0} {
                incr advanced [resize_launch_chain $inst_name $leaf $earliest $source $setup_margin $hold_margin]
            }
            continue
        }
        set leaf_loads 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} { incr leaf_loads }
        }
        if {$leaf_loads < 2} continue
        set latency_before [dict get $latencies $clock_pin]
        if {$latency_before < $earliest + 0.01} continue
        lassign [launch_slacks $inst_name] setup_before inputs_before hold_before

        # Ancestor nets through buffers only: a clock gate is never skipped
        set ancestors {}
        set net $leaf
        for {set level 0} {$level < 6} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set buffer [$driver getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
            set input [[$buffer findITerm A] getNet]
            if {$input eq "NULL"} break
            lappend ancestors $input
            set net $input
        }

        lassign [$inst getLocation] fx fy
        set best {}
        set best_setup $setup_before
        foreach ancestor $ancestors {
            set loads 0
            foreach iterm [$ancestor getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads >= 8} continue
            # Only a strong buffer takes the new load: on a clock gate's
            # output the new wire slowed the gate's whole branch by 0.16 ns
            # (run L4). The new buffers stand at the net's pin nearest to
            # the register, so that the long wire is their own.
            set ancestor_driver [[$ancestor getFirstOutput] getInst]
            if {[[$ancestor_driver getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
            set nearest {}
            foreach iterm [$ancestor getITerms] {
                lassign [[$iterm getInst] getLocation] ix iy
                set distance [expr {abs($ix - $fx) + abs($iy - $fy)}]
                if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $ix $iy]
                }
            }
            lassign $nearest distance x y
            if {$distance > $::launch_reach * [$block getDbUnitsPerMicron]} continue
            set in_bounds 0
            foreach chain $::launch_chains {
                set made [make_launch_chain $ancestor $chain $clock_iterm $x $y clock_launch_trial]
                set latency [expr {[get_property [get_pins $inst_name/CLK] arrival_max_rise] - $source}]
                lassign [launch_slacks $inst_name] setup inputs hold
                undo_launch_chain $made $clock_iterm $leaf
                if {$latency < $earliest} continue
                set in_bounds 1
                if {$inputs >= min($inputs_before, $setup_margin) && $hold >= min($hold_before, $hold_margin) &&
                    $setup > $best_setup + 0.001} {
                    set best [list $ancestor $chain $latency $setup $hold $x $y]
                    set best_setup $setup
                }
            }
            # Higher nets are earlier still
            if {!$in_bounds} break
        }
        if {![llength $best]} {
            utl::report [format "ECO timing: %s launches at %.3f ns and finds no earlier clock within the bounds" \
                $inst_name $latency_before]
            continue
        }
        lassign $best ancestor chain latency setup hold x y
        set made [make_launch_chain $ancestor $chain $clock_iterm $x $y clock_launch_$::launch_serial]
        incr ::launch_serial
        lappend ::launch_made [list $inst_name $leaf {*}$made]
        incr advanced
        utl::report [format "ECO timing: %s launches from %s through %s, latency %.3f to %.3f ns, setup %.4f to %.4f ns, hold %.4f ns" \
            $inst_name [$ancestor getName] [join $chain " and "] $latency_before $latency $setup_before $setup $hold]
    }
    utl::report [format "ECO timing: %d of %d launching registers advanced, earliest latency allowed %.3f ns" \
        $advanced [llength $starts] $earliest]
    return $advanced
}

# ---------------------------------------------------------------------------
# Clock: balance delays above launching registers, release 2.0
# ---------------------------------------------------------------------------
# Release 2.0's clock stage delays every gated group up to the latest
# group's arrival (flow/clock_power.tcl), and the ancestors of its leaves
# are small buffers that the launch step below does not load. A register
# that launches a path that still misses therefore gives up the balance
# delay cell nearest above it: the cell's loads move to its input net and
# the cell goes. The change is kept only where the register's launched
# paths gain, the worst and total setup at the slow corner do not lose,
# and every register below the cell stays at or above the earliest latency
# and keeps its own inputs' setup margin. The paths that these registers
# launch may fall under the hold margin, but not under zero, and only at
# ends with room for the hold step's delay cell. Below the estimator's
# operand gate they end at the part tags, with 6 ns of setup.
set hold_room 0.3
set bypassed {}
set bypassed_nets {}

# The clock input and output pins of a cell that passes the clock on, or
# nothing for a sink
proc clock_pins {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [list [$inst findITerm A] [$inst findITerm X]]
    }
    if {[string match *lgcp* $master]} {
        return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
    }
    return ""
}

# Registers and macros below a clock net
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [lindex [clock_pins $inst] 1]
        if {$output eq ""} {
            lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
        } elseif {[$output getNet] ne "NULL"} {
            lappend sinks {*}[clock_sinks [$output getNet]]
        }
    }
    return $sinks
}


# The state of the registers below a clock cell before a change
proc clock_change_start {inst_name sinks} {
    set before [dict create]
    foreach sink $sinks {
        dict set before [lindex $sink 0] [launch_slacks [lindex $sink 0]]
    }
    lassign [path_slacks slow max] setup tns
    return [list $before [lindex [launch_slacks $inst_name] 0] $setup $tns]
}

# Why a change of the clock above a launching register is refused, or
# nothing where it is kept
proc clock_change_refused {inst_name sinks start earliest source setup_margin hold_margin} {
    lassign $start before start_before setup_before tns_before
    foreach sink $sinks {
        lassign $sink sink pin
        set latency [expr {[get_property [get_pins $sink/$pin] arrival_max_rise] - $source}]
        if {$latency < $earliest} {
            return [format "%s at %.3f ns, under %.3f ns" $sink $latency $earliest]
        }
        set inputs_was [lindex [dict get $before $sink] 1]
        set inputs [lindex [launch_slacks $sink] 1]
        if {$inputs < min($inputs_was, $setup_margin)} {
            return [format "%s inputs %.4f ns" $sink $inputs]
        }
    }
    set outputs {}
    foreach sink $sinks {
        lappend outputs {*}[get_pins -of_objects [get_cells [lindex $sink 0]] -filter "direction == output"]
    }
    set short {}
    foreach path [find_timing_paths -path_delay min -corner fast -through $outputs -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$hold_margin - 1e-4}]] {
        lappend short [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    foreach entry $short {
        lassign $entry hold end
        set room [get_property [get_pins $end] slack_max]
        if {$hold < 0.0 || $room < $setup_margin + $::hold_room} {
            return [format "hold %.4f ns at %s with %.4f ns of setup" $hold $end $room]
        }
    }
    set start_after [lindex [launch_slacks $inst_name] 0]
    lassign [path_slacks slow max] setup_after tns_after
    if {$start_after <= $start_before + 0.001 || $setup_after < $setup_before - 1e-4 || $tns_after < $tns_before - 1e-4} {
        return [format "launched setup %.4f to %.4f ns, worst %.4f to %.4f ns, total %.4f to %.4f ns" \
            $start_before $start_after $setup_before $setup_after $tns_before $tns_after]
    }
    return ""
}

# Clock cells above a register, nearest first, through buffers, delay
# cells and clock gates
proc clock_ancestors {inst} {
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 16} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set above [$driver getInst]
        set input [lindex [clock_pins $above] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        lappend cells $above
        set net [$input getNet]
    }
    return $cells
}

# The earliest latency allowed keeps the skew 20 ps inside its limit. A
# change of size keeps the extraction, and a removed balance cell leaves
# its sinks on the wire of its input net, which only adds delay.
set launch_skew_guard 0.02

proc launch_context {} {
    set latencies [clock_latencies]
    set values    [lsort -real [dict values $latencies]]
    return [list [expr {[lindex $values end] - $::skew_max_skew + $::launch_skew_guard}] \
                 [get_property [sta::find_pin clk] arrival_max_rise]]
}

proc bypass_balance_delays {setup_margin hold_margin} {
    lassign [launch_context] earliest source
    set tried {}
    set count 0
    foreach inst_name [failing_starts $setup_margin] {
        set inst [sta::sta_to_db_inst [get_cells $inst_name]]
        if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue

        set cell ""
        foreach above [clock_ancestors $inst] {
            if {[string match clock_delay_buffer_* [$above getName]]} {
                set cell $above
                break
            }
        }
        if {$cell eq "" || [$cell getName] in $tried} continue
        lappend tried [$cell getName]

        set input_net  [[$cell findITerm A] getNet]
        set output_net [[$cell findITerm X] getNet]
        set sinks [clock_sinks $output_net]

        # A trial that the latency bound refuses is not made: a net whose
        # pins change loses its extraction for the rest of the round.
        set delay [expr {[get_property [get_pins [$cell getName]/X] arrival_max_rise] -
                         [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
        set earliest_sink 1e9
        foreach sink $sinks {
            lassign $sink sink pin
            set latency [expr {[get_property [get_pins $sink/$pin] arrival_max_rise] - $source}]
            set earliest_sink [expr {min($earliest_sink, $latency)}]
        }
        if {$earliest_sink - $delay < $earliest} {
            utl::report [format "ECO timing: balance cell %s above %s kept, its sinks would start at %.3f ns, under %.3f ns" \
                [$cell getName] $inst_name [expr {$earliest_sink - $delay}] $earliest]
            continue
        }
        set start [clock_change_start $inst_name $sinks]

        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        set reason [clock_change_refused $inst_name $sinks $start $earliest $source $setup_margin $hold_margin]
        if {$reason ne ""} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output_net
            }
            utl::report "ECO timing: balance cell [$cell getName] above $inst_name kept, $reason"
            continue
        }
        utl::report [format "ECO timing: balance cell %s (%s) above %s taken out for %d sinks, launched setup %.4f to %.4f ns" \
            [$cell getName] [[$cell getMaster] getName] $inst_name [llength $sinks] [lindex $start 1] \
            [lindex [launch_slacks $inst_name] 0]]
        lappend ::bypassed [$cell getName]
        lappend ::bypassed_nets $input_net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
        incr count
    }
    return $count
}

# Where no balance cell can go, the buffers above a launching register
# are sized up one step at a time, nearest first, within the same bounds.
# A change of size keeps the extraction of every net.
proc size_launch_clocks {setup_margin hold_margin} {
    lassign [launch_context] earliest source
    set count 0
    foreach inst_name [failing_starts $setup_margin] {
        set inst [sta::sta_to_db_inst [get_cells $inst_name]]
        if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
        foreach cell [clock_ancestors $inst] {
            set master [[$cell getMaster] getName]
            if {![string match sg13g2_buf_* $master]} continue
            set sinks [clock_sinks [[$cell findITerm X] getNet]]
            while {[set bigger [stronger $master]] ne ""} {
                set start [clock_change_start $inst_name $sinks]
                replace_cell [$cell getName] $bigger
                set reason [clock_change_refused $inst_name $sinks $start $earliest $source $setup_margin $hold_margin]
                if {$reason ne ""} {
                    replace_cell [$cell getName] $master
                    utl::report "ECO timing: clock buffer [$cell getName] above $inst_name stays $master, $reason"
                    break
                }
                utl::report [format "ECO timing: clock buffer %s above %s from %s to %s, launched setup %.4f to %.4f ns" \
                    [$cell getName] $inst_name $master $bigger [lindex $start 1] [lindex [launch_slacks $inst_name] 0]]
                lappend ::sized_clock [$cell getName]
                # Held since the clock stage, it must move to find room
                if {[$cell getPlacementStatus] eq "FIRM"} {
                    $cell setPlacementStatus PLACED
                }
                set master $bigger
                incr count
            }
        }
    }
    return $count
}

set sized_clock {}
if {$flow_release ne "1.0"} {
    for {set pass 0} {$pass < 3} {incr pass} {
        if {![bypass_balance_delays $setup_margin $hold_margin]} break
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        if {![size_launch_clocks $setup_margin $hold_margin]} break
    }
    report_round balance
}

lassign [path_slacks slow max] setup_before tns_before
set launch_registers 0
for {set pass 0} {$pass < 3} {incr pass} {
    set count [advance_launch_clocks $setup_margin $hold_margin]
    incr launch_registers $count
    if {!$count} break
}
lassign [path_slacks slow max] setup_after tns_after
utl::report [format "ECO timing: launch clocks, worst setup %.4f to %.4f ns, total %.4f to %.4f ns" \
    $setup_before $setup_after $tns_before $tns_after]
if {$launch_registers && ($setup_after < $setup_before - 1e-4 || $tns_after < $tns_before - 1e-4)} {
    foreach entry $launch_made {
        lassign $entry inst_name leaf buffers nets
        set clock_iterm [[sta::sta_to_db_inst [get_cells $inst_name]] findITerm CLK]
        undo_launch_chain [list $buffers $nets] $clock_iterm $leaf
    }
    utl::report "ECO timing: the launch clocks of $launch_registers registers lost setup, taken out"
    set launch_registers 0
    set launch_made {}
}
report_round clocks

# ---------------------------------------------------------------------------
# Hold at the fast corner
# ---------------------------------------------------------------------------
# Each short input gets a delay cell, made stronger in delay one size at a
# time (a change of master keeps the nets' parasitics) until it meets the
# margin, as long as its setup keeps the setup margin at the slow corner.
# One that breaks setup even at the smallest is taken out again.
set delayed {}
for {set round 0} {$round < 3} {incr round} {
    # Pin names are read before any change, since a change leaves the
    # timer's path objects stale.
    set short {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max [expr {$hold_margin - 1e-4}]] {
        lappend short [get_full_name [get_property $path endpoint]]
    }
    set inserted 0
    foreach pin_name $short {
        set pin [get_pins $pin_name]
        if {[get_property $pin direction] ne "input"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set port [get_property $pin lib_pin_name]
        lassign [$inst getLocation] x y
        set hold_before [get_property $pin slack_min]
        set net_before [[$inst findITerm $port] getNet]
        insert_buffer -load_pins [list $pin_name] -buffer_cell [lindex $hold_cells 0] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name timing_hold_ -net_name timing_hold_net_
        set iterm     [$inst findITerm $port]
        set net_after [$iterm getNet]
        set buffer    [[$net_after getFirstOutput] getInst]
        if {[get_property [get_pins $pin_name] slack_max] < $setup_margin ||
            [get_property [get_pins $pin_name] slack_min] <= $hold_before} {
            $iterm disconnect
            $iterm connect $net_before
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net_after
            continue
        }
        foreach cell [lrange $hold_cells 1 end] {
            if {[get_property [get_pins $pin_name] slack_min] >= $hold_margin} break
            set previous [[$buffer getMaster] getName]
            replace_cell [$buffer getName] $cell
            if {[get_property [get_pins $pin_name] slack_max] < $setup_margin} {
                replace_cell [$buffer getName] $previous
                break
            }
        }
        lappend delayed $pin_name
        incr inserted
    }
    utl::report "ECO timing: hold round $round, $inserted of [llength $short] short inputs delayed"
    if {!$inserted} break
}
report_round hold

# ---------------------------------------------------------------------------
# Legal places and routing of the touched nets
# ---------------------------------------------------------------------------
set touched_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        lappend touched_insts $inst
    }
}
# A new cell that serves the cells of one channel joins that channel's
# group, so that legalization keeps it inside the fence with them.
set joined 0
foreach inst $touched_insts {
    if {[$inst getGroup] ne "NULL" || [dict exists $start_masters [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set channel [channel_of_loads [$iterm getNet] $inst]
        if {$channel ne ""} {
            [$block findGroup channel_$channel] addInst $inst
            incr joined
        }
    }
}
utl::report "ECO timing: $joined new cells joined a channel's group"

# Release 1.1's cells that the round leaves as they are stay locked. The
# cells that release 1.2's stages added (ECO_ADDED) stay free, so that a
# resized cell can find room beside them (E33: 19 sized cells found none
# within 10 um among locked neighbours, among them release 1.1's buffer
# fanout10127, which drives eight new loads at the dot products).
proc legalize_touched {touched_insts} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $touched_insts && [$inst getPlacementStatus] eq "PLACED" &&
            ![dict exists $::own_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# A resized cell that found no room within a few sites keeps its old size
# and place, since the wires of a long move cost more than the size gains.
# Cells that release 1.2's own stages added, listed in the "added" sections
# of the change reports named by ECO_ADDED, are no part of release 1.1's
# layout, and may move further: in E32 the dot products' new cells, sized
# from -0.326 to +0.010 ns, found no room within 10 um in their crowded
# rows, and kept their old sizes at -0.338 ns.
set move_limit     10.0
set own_move_limit 40.0
set own_cells [dict create]
if {[info exists ::env(ECO_ADDED)]} {
    foreach report $::env(ECO_ADDED) {
        set channel [open $report]
        set section ""
        foreach line [split [read $channel] \n] {
            if {[regexp {^(\w+(?: \w+)?) \d+$} $line -> section]} continue
            if {$section eq "added" && [regexp {^  (\S+)} $line -> name]} {
                dict set own_cells $name 1
            }
        }
        close $channel
    }
    utl::report "ECO timing: [dict size $own_cells] cells added by release 1.2's stages read from [llength $::env(ECO_ADDED)] reports"
}
# ECO_ALL_OWN=1 treats every cell as its own. No make rule sets it: on
# release 2.0's first routed build it gained nothing (run E40).
if {[info exists ::env(ECO_ALL_OWN)] && $::env(ECO_ALL_OWN)} {
    foreach inst [[ord::get_db_block] getInsts] {
        dict set own_cells [$inst getName] 1
    }
}
legalize_touched $touched_insts
set undone {}
foreach inst $touched_insts {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set limit [expr {[dict exists $own_cells $name] ? $own_move_limit : $move_limit}]
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $limit} {
        # The orientation goes first: setOrient keeps the origin, so after
        # setLocation it would shift the cell by a row (run E24 stalled in
        # detailed routing on such an overlap).
        $inst swapMaster [$db findMaster [dict get $start_masters $name]]
        $inst setOrient [dict get $start_orients $name]
        $inst setLocation $x0 $y0
        lappend undone $name
    }
}
if {[llength $undone]} {
    set touched_insts [lmap inst $touched_insts {if {[$inst getName] in $undone} continue; set inst}]
    set resized [lmap name $resized {if {$name in $undone} continue; set name}]
    legalize_touched $touched_insts
}
set moves {}
foreach inst $touched_insts {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        lassign [dict get $start_places $name] x0 y0
        lassign [$inst getLocation] x1 y1
        lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
}
utl::report "ECO timing: [llength $undone] resized cells kept their old size after a move over $move_limit um ($own_move_limit um for release 1.2's own cells)"
utl::report "ECO timing: [llength $touched_insts] new or resized cells legalized, largest move of a resized cell [format %.2f [expr {[llength $moves] ? [tcl::mathfunc::max {*}$moves] : 0}]] um"
report_round legal

# Release 1.2's own cells that legalization shifted to make room
set shifted {}
dict for {name value} $own_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst in $touched_insts || ![dict exists $start_places $name]} continue
    if {[$inst getLocation] ne [dict get $start_places $name] || [$inst getOrient] ne [dict get $start_orients $name]} {
        lappend shifted $inst
    }
}
utl::report "ECO timing: [llength $shifted] cells of release 1.2's own shifted by legalization, their nets routed again"

set touched_nets [dict create]
foreach inst [concat $touched_insts $shifted] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
# A register whose clock now comes from a launch buffer left its old leaf net
foreach entry $launch_made {
    set net [lindex $entry 1]
    dict set touched_nets [$net getName] $net
}
# A clock net that took a balance cell's loads
foreach net $bypassed_nets {
    dict set touched_nets [$net getName] $net
}
foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "ECO timing: [dict size $touched_nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_tag}_congestion.rpt

set route_arguments [list -output_drc $report_dir/${eco_tag}_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set antenna_nets [check_antennas]
for {set round 0} {$round < 3 && $antenna_nets} {incr round} {
    repair_channel_antennas -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
    detailed_route {*}$route_arguments
    set antenna_nets [check_antennas]
    utl::report "ECO timing antenna round $round: $antenna_nets nets left"
}
filler_placement $fill_cells
global_connect
check_placement

set file [open $report_dir/${eco_tag}_changes.txt w]
puts $file "resized [llength $resized]"
foreach name $resized {
    set inst [$block findInst $name]
    set place [expr {[$inst getLocation] eq [dict get $start_places $name] &&
                     [$inst getOrient] eq [dict get $start_orients $name] ? "in_place" : "moved"}]
    puts $file "  $name [dict get $start_masters $name] [[$inst getMaster] getName] $place"
}
set added [lmap inst $touched_insts {if {[dict exists $start_masters [$inst getName]]} continue; set inst}]
puts $file "added [llength $added]"
foreach inst $added {
    puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
puts $file "clock buffers $clock_buffers"
puts $file "launched [llength $launch_made]"
foreach entry $launch_made {
    puts $file "  [lindex $entry 0] [[lindex $entry 1] getName]"
}
if {$flow_release ne "1.0"} {
    puts $file "balance cells taken out [llength $bypassed]"
    foreach name $bypassed {
        puts $file "  $name"
    }
    set sized_clock [lsort -unique $sized_clock]
    puts $file "clock buffers sized [llength $sized_clock]"
    foreach name $sized_clock {
        puts $file "  $name [dict get $start_masters $name] [[[$block findInst $name] getMaster] getName]"
    }
}
if {$flow_release eq "2.0"} {
    puts $file "drive buffers [llength $drive_buffers]"
    foreach entry $drive_buffers {
        puts $file "  [join $entry { }]"
    }
}
puts $file "hold inputs [llength $delayed]"
puts $file "nets [dict size $touched_nets]"
close $file

write_db $eco_out
