# ===========================================================================
# slack_classes.tcl  Worst setup slack by endpoint class
# ===========================================================================
# DB=... [SPEF_SLOW=...] [GLOBAL_ROUTE=1] [OUT=...] openroad -exit scripts/slack_classes.tcl
# Parasitics: the SPEF if given, else the global route if GLOBAL_ROUTE=1
# and the database has one, else placement estimates.

source [file join [file dirname [info script]] .. flow settings.tcl]

set db $::env(DB)
if {![file exists $db]} {
    error "slack_classes: $db is missing"
}
read_kit
read_db $db
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] ? $::env(PROPAGATED) : 1}]
read_constraints

if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(SPEF_SLOW)
    set source "extracted"
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -allow_congestion -congestion_iterations 10
    estimate_parasitics -global_routing
    set source "global route"
} else {
    estimate_parasitics -placement
    set source "placement"
}

# Endpoint classes, first match wins
set classes {
    {register_file   {u_detector.u_regfile.*}}
    {acs_lanes       {u_detector.g_lane*}}
    {trellis         {u_detector.u_trellis.*}}
    {branch_unit     {u_detector.u_branch.*}}
    {burst_pairs     {u_burst_mem.g_pair*}}
    {burst_ports     {u_burst_mem.g_port*}}
    {burst_other     {u_burst_mem.*}}
    {regenerator     {u_regen.*}}
    {estimator       {u_estimator.*}}
    {detector_other  {u_detector.*}}
    {other           {*}}
}

set worst [dict create]
set count [dict create]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
    set pin   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach entry $classes {
        lassign $entry name pattern
        if {[string match $pattern $pin]} {
            dict incr count $name
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
            break
        }
    }
}

set out [expr {[info exists ::env(OUT)] ? [open $::env(OUT) w] : "stdout"}]
puts $out [format "# %s, parasitics from %s, slow corner, WNS %.3f ns" [file tail $db] $source [sta::worst_slack -corner slow -max]]
foreach entry $classes {
    set name [lindex $entry 0]
    if {[dict exists $count $name]} {
        puts $out [format "%-15s %6d  %8.3f" $name [dict get $count $name] [dict get $worst $name]]
    }
}
if {$out ne "stdout"} { close $out }
