# ===========================================================================
# route.tcl  Fill and detailed route
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/channels.tcl
source $flow_dir/antennas.tcl

# Each gate pin that fails in a check_antennas report moves to the next
# drive of its function, which has a larger gate. Returns how many moved.
proc upsize_antenna_gates {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set failing {}
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/\S+\s+\((\S+)\)} $line -> inst master]} {
      set pin [list $inst $master]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $failing $pin] < 0} {
      lappend failing $pin
    }
  }
  close $file
  set resized 0
  foreach entry $failing {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || ![regexp {^(.+)_(\d+)$} $master -> function drive]} {
      error "antennas: no cell $name of $master to size up"
    }
    foreach larger {2 4 8 16} {
      if {$larger > $drive && [[ord::get_db] findMaster ${function}_$larger] ne "NULL"} {
        replace_cell [$inst getName] ${function}_$larger
        utl::report "Antenna: $name from $master to ${function}_$larger"
        incr resized
        break
      }
    }
  }
  return $resized
}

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

# From release 2.0 on, a net that the diodes leave over the rule gets a
# larger gate at each pin that fails: the kit's diode adds no area that
# the rule counts, and a gate of twice the area halves the ratio.
for {set round 0} {$round < 2 && $antenna_nets && $flow_release ne "1.0"} {incr round} {
  set resized [upsize_antenna_gates $report_dir/route_antennas.rpt]
  remove_fillers
  channel_join
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_arguments
  set antenna_nets [check_antennas]
  utl::report "Antenna gates round $round: $resized gates sized up, $antenna_nets nets left"
  check_antennas -report_file $report_dir/route_antennas.rpt
}

report_design_area
write_db $build_dir/5_route.odb
if {$antenna_nets} {
  error "route: $antenna_nets antenna nets remain, see $report_dir/route_antennas.rpt"
}
