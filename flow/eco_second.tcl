# ===========================================================================
# eco_second.tcl  Timing ECO on the routed block: second round
# ===========================================================================
# Reads the first round's database and extraction, which eco.tcl wrote in
# a session of its own.

source [file join [file dirname [info script]] eco_steps.tcl]

# Where ECO_SKIP passed the routed database on, or the first round was
# left out, eco.tcl has written 5_3_eco.odb and no first round's database,
# and there is no second round. Neither file is an error.
if {![file exists $build_dir/5_3_eco_first.odb]} {
    if {![file exists $build_dir/5_3_eco.odb]} {
        error "eco: neither 5_3_eco_first.odb nor 5_3_eco.odb was written by the first round"
    }
    utl::report "ECO: no second round, the first round wrote 5_3_eco.odb"
    exit
}

eco_open $build_dir/5_3_eco_first.odb
foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_first_$corner.spef
}

# ---------------------------------------------------------------------------
# Second round, on the first round's extraction
# ---------------------------------------------------------------------------
# The first round's new buffers and late clock buffers drive nets that had
# no parasitics when they were sized and bounded: in R17 two sg13g2_buf_1
# fanout buffers took setup from -0.49 to -0.70 ns at sign-off, and the
# latest sink came out 0.15 ns after its bound. This round reads them
# extracted: late clocks over the bound lose buffers, nets over the slew
# or capacitance limit or near the capacitance limit, and slow stages of
# failing paths are buffered at their driver, and setup is then repaired
# by sizing alone.
set before [eco_masters]
remove_fillers
global_route -start_incremental
set clock_nets [limit_capture_clocks]
# Both sets are read before any buffer goes in: a buffered net keeps its
# extracted wire, and would read as near its limit again.
set violators [extracted_violator_nets]
set near [near_capacitance_limit_nets 0.85]
set count [buffer_at_drivers [dict merge $violators $near] sg13g2_buf_4]
utl::report "ECO: $count nets over the slew or capacitance limit, or within 15% of the capacitance limit, buffered at their driver ([dict size $violators] over, [dict size $near] near)"
set count [buffer_at_drivers [slow_stage_nets 0.8] sg13g2_buf_4]
utl::report "ECO: $count nets of failing paths with over 0.8 ns of slew buffered at their driver"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 5 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
repair_timing -hold  -hold_margin $eco_hold_margin -max_buffer_percent 2
eco_legalize $before $clock_nets
eco_route $build_dir/5_3_eco_first.odb

# Fill, with the fence edges open, since nothing is legalized after this
open_fence_edges
filler_placement $fill_cells
global_connect
check_placement
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
write_db $build_dir/5_3_eco.odb

# ---------------------------------------------------------------------------
# Extracted timing after the change
# ---------------------------------------------------------------------------
extract_corners $build_dir/5_3_eco.odb after
report_eco after
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $report_dir/eco_paths_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt

if {$antenna_nets} {
    error "eco: $antenna_nets antenna nets remain, see $report_dir/eco_antennas.rpt"
}
