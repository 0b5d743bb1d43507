# ===========================================================================
# route.tcl  Fill and detailed route
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/channels.tcl
source $flow_dir/antennas.tcl

read_kit
read_db $build_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fill only, before detailed routing: the kit's decap cells break M1.b
# next to routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set route_arguments [list \
  -output_drc            $report_dir/route_drc.rpt \
  -output_maze           $report_dir/route_maze.log \
  -drc_report_iter_step  5 \
  -verbose               1]
detailed_route {*}$route_arguments
write_db $build_dir/5_2_detailed_route.odb

# Wires that detailed routing drew longer than their guides can break the
# antenna rule again. Diodes need free sites, so the fill is taken out
# around each round. Any antenna left stops the flow.
set antenna_nets [check_antennas]
for {set round 0} {$round < 4 && $antenna_nets} {incr round} {
  remove_fillers
  repair_channel_antennas -iterations 1 -ratio_margin 10 -allow_congestion
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_arguments
  set antenna_nets [check_antennas]
  utl::report "Antenna round $round: $antenna_nets nets left"
}
check_antennas -report_file $report_dir/route_antennas.rpt

report_design_area
write_db $build_dir/5_route.odb
if {$antenna_nets} {
  error "route: $antenna_nets antenna nets remain, see $report_dir/route_antennas.rpt"
}
