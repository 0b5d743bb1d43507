# ===========================================================================
# timing_probe.tcl  Timing of one corner and one mode, read as sign-off reads
# ===========================================================================
# DB=... SPEF=... CORNER=slow|typ|fast MODE=func|shift OUT=folder \
#     openroad -exit scripts/timing_probe.tcl
# One corner is loaded, from the kit's Liberty, and the parasitics are read
# before the mode's constraints, as the sign-off command does. The summary
# goes to OUT/summary_MODE_CORNER.txt, and the failing setup paths and the
# hold paths under HOLD_SHOW ns (default 0.05) to setup_ and hold_MODE_CORNER.rpt.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] corner_session.tcl]

foreach name {DB SPEF CORNER MODE OUT} {
    if {![info exists ::env($name)]} {
        error "timing_probe: $name is not set"
    }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(OUT)
foreach file [list $::env(DB) $::env(SPEF)] {
    if {![file exists $file]} {
        error "timing_probe: $file is missing"
    }
}
if {$mode ni {func shift}} {
    error "timing_probe: MODE must be func or shift, not $mode"
}
file mkdir $out
set hold_show [expr {[info exists ::env(HOLD_SHOW)] ? $::env(HOLD_SHOW) : 0.05}]

load_corner $corner $::env(DB) $::env(SPEF) [set ${mode}_sdc]

set setup_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set hold_paths  [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_show]
set hold_failing 0
foreach path $hold_paths {
    if {[get_property $path slack] < 0} {
        incr hold_failing
    }
}

set file [open $out/summary_${mode}_$corner.txt w]
puts $file [format "%s %s setup WNS %.4f TNS %.4f failing %d hold WNS %.4f failing %d under %.3f %d" \
    $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $setup_paths] \
    [sta::worst_slack -min] $hold_failing $hold_show [llength $hold_paths]]
close $file

set fields {-format full_clock_expanded -fields {fanout cap slew} -digits 4}
if {[llength $setup_paths]} {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 \
        {*}$fields > $out/setup_${mode}_$corner.rpt
} else {
    close [open $out/setup_${mode}_$corner.rpt w]
}
if {[llength $hold_paths]} {
    report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_show \
        {*}$fields > $out/hold_${mode}_$corner.rpt
} else {
    close [open $out/hold_${mode}_$corner.rpt w]
}
puts [read [open $out/summary_${mode}_$corner.txt]]
