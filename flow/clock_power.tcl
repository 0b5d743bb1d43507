# ===========================================================================
# clock_power.tcl  Clock tree planned for power, release 2.0
# ===========================================================================

# A small gated group can still spread over the whole core, and its leaf
# then drives hundreds of um of wire: gates are split by span whatever
# their size.
set gate_least 1

# A tap buffer drives the root of its tap's tree alone; a gate tap buffer
# drives the clock gates spread over the tap.
set tap_cell      sg13g2_buf_4
set gate_tap_cell sg13g2_buf_8

# Tree builder: leaf clusters of 8, no dummy loads. The default cap derate
# of 0.01 picks the largest buffer for every level; at 1.0 the builder
# takes its root buffer for every level and leaf.
set tree_args {
  -buf_list                      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  -root_buf                      sg13g2_buf_2
  -sink_buffer_max_cap_derate    1.0
  -sink_clustering_enable
  -sink_clustering_size          8
  -sink_clustering_max_diameter  100
  -macro_clustering_size         8
  -distance_between_buffers      400
  -dont_use_dummy_load
  -apply_ndr                     none
  -repair_clock_nets
}
set split_cell sg13g2_buf_4

# Clock pin slew
# Drivers whose sinks see more than the limit at the slow corner are sized
# up a step at a time, until none is left or the largest size is reached.
# 0.16 ns keeps the pins near 0.11 ns at the typical corner, against
# sign-off's 0.15 ns, where the wire sets the slew.
set clock_slew_limit 0.16
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc size_for_slew {} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 8} {incr pass} {
    set resized 0
    set over 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      if {[sink_slew $net] <= $::clock_slew_limit} {
        continue
      }
      incr over
      set driver [[$net getFirstOutput] getInst]
      set index  [lsearch -exact $::clock_sizes [[$driver getMaster] getName]]
      if {$index >= 0 && $index < [llength $::clock_sizes] - 1} {
        replace_cell [$driver getName] [lindex $::clock_sizes [expr {$index + 1}]]
        incr resized
      }
    }
    estimate_parasitics -placement
    puts "Clock slew pass $pass: $over nets over [format %.2f $::clock_slew_limit] ns, $resized drivers sized up"
    if {$resized == 0} {
      break
    }
  }
}

# Balance
# Groups arriving earlier than the latest group's mean less the allowance
# are delayed up to it. Delay cells give about ten times the delay of a
# sg13g2_buf_8 for each unit of internal power, and their slow-to-fast
# ratio (0.44) is that of the buffers. Delays are the slow corner's with a
# light load, largest first.
set balance_allowance 0.05
set delay_cells {
  sg13g2_dlygate4sd3_1 0.64
  sg13g2_dlygate4sd1_1 0.27
  sg13g2_buf_2         0.13
}

proc delay_chain {delay round} {
  set chain {}
  foreach {cell step} $::delay_cells {
    while {$delay >= $step} {
      lappend chain $cell
      set delay [expr {$delay - $step}]
    }
  }
  if {$round && $delay > $step / 2.0} {
    lappend chain $cell
  }
  return $chain
}

proc group_mean {step group} {
  if {$step eq "tap"} {
    return [tcl::mathfunc::max {*}[lmap member [lindex $group 2] {mean_arrival [lindex $member 2]}]]
  }
  return [mean_arrival [lindex $group 2]]
}

# A delay cell that drives a tap buffer is slower than its light-load
# figure, so the first pass fills three quarters of each gap and the later
# passes, on the new arrivals, the rest to the nearest step. New cells
# stand on one spot until legalized, which spreads a chain by up to 50 um,
# so each pass is legalized before the arrivals are read again.
set first_share 0.75

proc balance_for_skew {} {
  size_for_slew
  set target [expr {[balance_target] - $::balance_allowance}]
  foreach step {tap gate free} {
    for {set pass 0} {$pass < 3} {incr pass} {
      set added {}
      set share [expr {$pass == 0 ? $::first_share : 1.0}]
      foreach group [set ::${step}_groups] {
        lassign $group points location
        set chain [delay_chain [expr {$share * ($target - [group_mean $step $group])}] [expr {$pass > 0}]]
        foreach cell $chain {
          insert_buffer -load_pins $points -buffer_cell $cell -location $location \
            -buffer_name clock_delay_buffer_ -net_name clock_delay_
        }
        lappend added {*}$chain
      }
      channel_join
      detailed_placement
      estimate_parasitics -placement
      set counts [lmap {cell delay} $::delay_cells {string cat [llength [lsearch -all $added $cell]] " " $cell}]
      puts [format "Balance %s pass %d: target %.3f ns, %s" $step $pass $target [join $counts ", "]]
    }
  }
  size_for_slew
}

# Clock cells in place
# Repair fills the channels with buffers, and legalization then pushed the
# small leaf buffers behind the channels' clock gates up to 55 um, which
# made their groups 0.3 ns late (run record R28). Every cell that drives a
# clock net is fixed where the balance left it.
proc hold_clock_cells {} {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "Clock cells held in place: $held"
}
