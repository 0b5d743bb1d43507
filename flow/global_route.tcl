# ===========================================================================
# global_route.tcl  Global route, repair and antennas
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/channels.tcl
source $flow_dir/antennas.tcl

read_kit
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------
# The floorplan replaces the platform's tracks, which miss the cell grid, by
# 0.48 um in x and 0.42 um in y. A database without them stops here.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "route: $layer has no tracks"
  }
  set x_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double([$block getDbUnitsPerMicron])}]
  set y_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double([$block getDbUnitsPerMicron])}]
  if {abs($x_pitch - 0.48) > 1e-6 || abs($y_pitch - 0.42) > 1e-6} {
    error "route: $layer tracks are $x_pitch by $y_pitch um, not 0.48 by 0.42"
  }
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Crowding Metal2 slows the detailed router most, so it gets the largest
# capacity reduction.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Routing keeps more of Metal2 and Metal3 than placement assumed. Over
# 95% of the overflow at the stock adjustments sat on the SRAM stack, where
# the burst memory's read and write data cross between channels, and none
# in the logic area, where usage is under 30%.
foreach {layer adjustment} {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
# Only the trunk nets outside the channels keep a non-default rule, the one
# the clock stage gave them. Global routing drops a rule one net at a time
# where the net crosses overflow, each time with a new round of congestion
# iterations (GRT-0273), which took 28 minutes in R11 for 15 nets that ran
# into the channels, so any other rule goes here.
set ruled 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$rule getName] eq "clock_trunk"} {
    incr ruled
  } else {
    $net setNonDefaultRule NULL
  }
}
utl::report "Global route: $ruled nets keep the clock_trunk rule"

file delete -force $report_dir/route_congestion.rpt
utl::teeStringBegin
global_route \
  -congestion_iterations   30 \
  -allow_congestion \
  -congestion_report_file  $report_dir/route_congestion.rpt \
  -verbose
set messages [utl::teeStringEnd]
utl::report "Global route: [regexp -all {GRT-0273} $messages] nets lost their rule to congestion"

# Detailed routing starts only without overflow, so the stage stops here
# at once when the first route leaves any. The figure is the total of the
# router's final congestion report; the router writes the file of
# congested areas only when there are some, and output without the
# report stops the stage too.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages -> overflow]} {
  error "global route: the router printed no final congestion report"
}
set congestion $report_dir/route_congestion.rpt
set areas 0
if {[file exists $congestion]} {
  set report [open $congestion]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type:} $line]} { incr areas }
  }
  close $report
}
utl::report "Global route: overflow $overflow in $areas congested areas"
if {$overflow != 0 && (![info exists ::env(ROUTE_ALLOW_OVERFLOW)] || !$::env(ROUTE_ALLOW_OVERFLOW))} {
  error "global route: overflow $overflow remains in $areas areas, see $congestion"
}

# ---------------------------------------------------------------------------
# Repair at global route
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing

# test_mode is held at 0 by case analysis in the functional constraints, so
# repair_design would leave its net, which reaches every clock gate, alone.
unset_case_analysis [get_ports test_mode]
# A dont_touch load stops repair_design from buffering its net, so the
# channel mouth buffers are released here.
unset_dont_touch [get_cells channel_mouth_*]
repair_design
set_case_analysis 0 [get_ports test_mode]

global_route -start_incremental
channel_join
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/route_congestion_design.rpt

# Setup is repaired on the global-route estimate, with the slow corner's
# maximum RC, and again by the ECO stage on the extracted database.
# ROUTE_SETUP_REPAIR=0 leaves it out for a quick trial. The repair inserts
# no buffers: on R12 it strung 412 rebuffer cells in chains, and removing
# them on the routed nets crashed the router (signal 11 in
# GlobalRouter::removeNet).
estimate_parasitics -global_routing
if {![info exists ::env(ROUTE_SETUP_REPAIR)] || $::env(ROUTE_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 5 -skip_buffering
}
repair_timing -hold  -hold_margin $hold_margin -max_buffer_percent 20

global_route -start_incremental
channel_join
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/route_congestion_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas are repaired on the global route, before any wire is drawn.
# The repair's own incremental route must be allowed the stack's little
# congestion, or it stops (GRT-0232).
repair_channel_antennas -iterations 5 -ratio_margin 20 -allow_congestion
check_antennas -report_file $report_dir/route_antennas_global.rpt
check_placement -verbose

# The SRAM capture registers, held since the clock stage, are released for
# the routed stages, whose repairs may size them.
if {$flow_release ne "1.0"} {
  capture_registers_hold PLACED
}

write_db $build_dir/5_1_global_route.odb
