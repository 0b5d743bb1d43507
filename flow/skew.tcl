# ===========================================================================
# skew.tcl  Late clocks for registers that capture failing paths
# ===========================================================================

# Limits of the own clock check, slow corner
set skew_max_insertion 2.7
set skew_max_skew      0.6

proc clock_latencies {} {
    set latencies [dict create]
    foreach clock_name {clk cfg_clk} {
        set source [get_property [sta::find_pin $clock_name] arrival_max_rise]
        foreach pin [all_registers -clock_pins -clock $clock_name -rise_clock $clock_name] {
            dict set latencies [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $source}]
        }
    }
    return $latencies
}

# A register whose data pin misses setup gets its clock delayed by buffers
# at its clock pin, as far as the paths that it launches, its hold and
# removal checks and the clock limits allow. Each buffer is timed before
# the next goes in, and one that would break a bound is taken out again.
# The scan data pin is left out of the hold bound, because the hold repair
# that follows buffers the short path from the previous register of the
# chain on its own. With -aim, a register is delayed until its setup
# reaches that slack rather than zero.
proc delay_capture_clocks {args} {
    array set option {-margin 0.05 -cell sg13g2_buf_1 -most 4 -aim 0.0}
    array set option $args
    set margin $option(-margin)
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]

    set latencies [clock_latencies]
    set values    [lsort -real [dict values $latencies]]
    set latest    [expr {min($::skew_max_insertion, [lindex $values 0] + $::skew_max_skew) - $margin}]

    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $option(-aim)] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }

    set delayed 0
    set added   0
    array set bound {latency 0 launch 0 hold 0}
    foreach end $ends {
        set cut [string last / $end]
        set inst_name [string range $end 0 [expr {$cut - 1}]]
        set inst [sta::sta_to_db_inst [[get_pins $end] instance]]
        if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        set clock_pin [get_full_name [get_pins $inst_name/CLK]]
        if {![dict exists $latencies $clock_pin]} continue

        set count 0
        while {$count < $option(-most)} {
            set data_pins {}
            foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] ni {CLK SCD SCE}} { lappend data_pins $pin }
            }
            set setup [get_property [get_pins $end] slack_max]
            if {$setup >= $option(-aim)} break
            lassign [$inst getLocation] x y
            set net_before [[$inst findITerm CLK] getNet]
            insert_buffer -load_pins [get_pins $inst_name/CLK] -buffer_cell $option(-cell) \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_skew_buffer_ -net_name clock_skew_

            # Bounds after the buffer
            set source  [get_property [sta::find_pin clk] arrival_max_rise]
            set latency [expr {[get_property [get_pins $inst_name/CLK] arrival_max_rise] - $source}]
            set launch  [get_property [get_pins $inst_name/Q] slack_max]
            set hold    1e9
            foreach pin $data_pins {
                set slack [get_property $pin slack_min]
                if {$slack ne "" && $slack ne "INF" && $slack < $hold} { set hold $slack }
            }
            set reasons {}
            if {$latency > $latest} { lappend reasons latency }
            if {$launch < $margin}  { lappend reasons launch }
            if {$hold < $margin}    { lappend reasons hold }
            if {[llength $reasons]} {
                incr bound([lindex $reasons 0])
                set clock_iterm [$inst findITerm CLK]
                set net_after [$clock_iterm getNet]
                set buffer [[$net_after getFirstOutput] getInst]
                $clock_iterm disconnect
                $clock_iterm connect $net_before
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net_after
                break
            }
            incr count
        }
        if {$count} {
            incr delayed
            incr added $count
        }
    }
    utl::report "Clock skew: $delayed registers delayed by $added buffers, latest sink allowed at [format %.3f $latest] ns"
    utl::report "Clock skew: stopped by the latest sink $bound(latency), by launched paths $bound(launch), by hold $bound(hold) times"
    return $added
}

# After the ECO's routing and extraction the late clocks are read again.
# The step above bounds each register's latency on timing in which the new
# clock nets have no parasitics, and R17's latest sink came out 0.15 ns
# after that bound (2.642 against 2.493 ns). Where a delayed register's
# clock now arrives after the bound, its buffers are taken out from the
# register's side, one at a time, until it meets the bound. Returns the
# names of the nets that gained a clock pin, whose wires must be routed
# again.
proc limit_capture_clocks {args} {
    array set option {-margin 0.03}
    array set option $args
    set latencies [clock_latencies]
    set values    [lsort -real [dict values $latencies]]
    set latest    [expr {min($::skew_max_insertion, [lindex $values 0] + $::skew_max_skew) - $option(-margin)}]
    set source    [get_property [sta::find_pin clk] arrival_max_rise]

    set net_names  {}
    set registers  0
    set removed    0
    set unresolved 0
    dict for {pin latency} $latencies {
        if {$latency <= $latest} continue
        set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
        set clock_iterm [$inst findITerm CLK]
        set taken 0
        while {$clock_iterm ne "NULL" && $latency > $latest} {
            set net    [$clock_iterm getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
            set buffer [$driver getInst]
            if {![string match clock_skew_buffer_* [$buffer getName]]} break
            set input_net [[$buffer findITerm A] getNet]
            $clock_iterm disconnect
            $clock_iterm connect $input_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            lappend net_names [$input_net getName]
            incr taken
            set latency [expr {[get_property [get_pins $pin] arrival_max_rise] - $source}]
        }
        if {$taken} {
            incr registers
            incr removed $taken
        }
        if {$latency > $latest} {
            incr unresolved
            utl::warn FLW 5 [format "Clock skew: %s stays at %.3f ns, over the bound of %.3f ns" $pin $latency $latest]
        }
    }
    utl::report [format "Clock skew: %d buffers taken out at %d registers, bound %.3f ns, %d sinks still over it" \
        $removed $registers $latest $unresolved]
    return [lsort -unique $net_names]
}
