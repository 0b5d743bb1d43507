# ===========================================================================
# clock_phase.tcl  Phase of cfg_clk against clk that the crossings allow
# ===========================================================================
# DB=... SPEF=... CORNER=slow|typ|fast OUT=file openroad -exit scripts/clock_phase.tcl
# One corner is loaded with the functional constraints, as in
# timing_probe.tcl. A lag of cfg_clk behind clk at the pins comes off the
# hold slack from clk to cfg_clk and off the setup slack from cfg_clk to
# clk; a lead comes off the other two.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] corner_session.tcl]

foreach name {DB SPEF CORNER OUT} {
    if {![info exists ::env($name)]} {
        error "clock_phase: $name is not set"
    }
}
set corner $::env(CORNER)
foreach file [list $::env(DB) $::env(SPEF)] {
    if {![file exists $file]} {
        error "clock_phase: $file is missing"
    }
}

load_corner $corner $::env(DB) $::env(SPEF) $func_sdc

# Worst path of one direction and check
proc worst_crossing {from to kind} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "clock_phase: no $kind path from $from to $to"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
        error "clock_phase: the $kind path from $from to $to has no slack"
    }
    return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

lassign [worst_crossing clk cfg_clk max] core_setup core_setup_from core_setup_to
lassign [worst_crossing clk cfg_clk min] core_hold core_hold_from core_hold_to
lassign [worst_crossing cfg_clk clk max] config_setup config_setup_from config_setup_to
lassign [worst_crossing cfg_clk clk min] config_hold config_hold_from config_hold_to

set lag  [expr {min($core_hold, $config_setup)}]
set lead [expr {min($core_setup, $config_hold)}]

set file [open $::env(OUT) w]
puts $file [format "%s clk_to_cfg_clk setup %.4f hold %.4f cfg_clk_to_clk setup %.4f hold %.4f lead %.4f lag %.4f" \
    $corner $core_setup $core_hold $config_setup $config_hold $lead $lag]
puts $file "  clk to cfg_clk setup: $core_setup_from to $core_setup_to"
puts $file "  clk to cfg_clk hold: $core_hold_from to $core_hold_to"
puts $file "  cfg_clk to clk setup: $config_setup_from to $config_setup_to"
puts $file "  cfg_clk to clk hold: $config_hold_from to $config_hold_to"
close $file
puts [read [open $::env(OUT)]]
