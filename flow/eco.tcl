# ===========================================================================
# eco.tcl  Timing ECO on the routed block: trunk and first round
# ===========================================================================
# The second round runs in a session of its own, in eco_second.tcl; the
# steps that both share are in eco_steps.tcl.

source [file join [file dirname [info script]] eco_steps.tcl]

# A run starts with no database of an earlier ECO, so that the second
# round can tell from the files whether the first one was applied.
file delete -force $build_dir/5_3_eco.odb $build_dir/5_3_eco_first.odb
foreach corner $corners {
    file delete -force $build_dir/eco_first_$corner.spef
}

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

eco_open $build_dir/5_route.odb
set block [ord::get_db_block]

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
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 5 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold  -hold_margin $eco_hold_margin -max_buffer_percent 2
eco_legalize $before {}
eco_route $build_dir/5_route.odb
filler_placement $fill_cells
global_connect
write_db $build_dir/5_3_eco_first.odb

extract_corners $build_dir/5_3_eco_first.odb first
report_eco first
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $report_dir/eco_paths_first.txt
