# ===========================================================================
# cts.tcl  Clock trunks, clock tree and post-tree repair
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/channels.tcl
source $flow_dir/repair.tcl

read_kit
read_db $build_dir/3_place.odb
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {$flow_release ne "1.0"} {
  capture_registers_hold FIRM
}

# ---------------------------------------------------------------------------
# Tree plan
# ---------------------------------------------------------------------------
# Clock gates, trunk, taps and the tree builder's settings. Release 2.0's
# tree is planned for power and sets its own.
set gate_span  300.0
set gate_least 16
set gate_most  48
set gate_cell_pattern {sg13g2_*lgcp_*}
set trunk_cell    sg13g2_buf_16
set tap_cell      $trunk_cell
set gate_tap_cell $trunk_cell
set trunk_spacing 600.0
set tap_span      350.0
set branch_limit  4
set buffer_count  0
set taps          {}

# The kit's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks.
# The tree gets no rule of its own: only the trunk keeps one through
# routing.
set tree_args {
  -buf_list                      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  -root_buf                      sg13g2_buf_8
  -sink_clustering_enable
  -sink_clustering_size          8
  -sink_clustering_max_diameter  100
  -macro_clustering_size         8
  -distance_between_buffers      400
  -apply_ndr                     none
  -repair_clock_nets
}
set split_cell    sg13g2_buf_8

if {$flow_release ne "1.0"} {
  source $flow_dir/clock_power.tcl
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The clock pins sit at the south-west corner, below the burst stack. The
# trunk reaches the channels by the column east of the stack, where the
# channels open, because Metal2 to Metal4 are blocked over the SRAMs.
set stack_right  0.0
set stack_bottom 1e9
set channel_edges [dict create]
foreach inst [$block getInsts] {
  set channel [channel_of_macro $inst]
  if {$channel eq ""} {
    continue
  }
  set box [$inst getBBox]
  set stack_right  [expr {max($stack_right, [$box xMax] / double($dbu))}]
  set stack_bottom [expr {min($stack_bottom, [$box yMin] / double($dbu))}]
  dict lappend channel_edges $channel [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Each channel lies between the top of its lower SRAM and the bottom of its
# upper one; the span is widened by the halo to take in the SRAM clock pins.
set channels {}
dict for {channel edges} $channel_edges {
  lassign $edges first second
  set bottom [expr {min([lindex $first 1], [lindex $second 1])}]
  set top    [expr {max([lindex $first 0], [lindex $second 0])}]
  lappend channels [list $channel [expr {$bottom - $macro_halo}] [expr {$top + $macro_halo}]]
}
set channels [lsort -real -index 1 $channels]

set core_box    [$block getCoreArea]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set mouth_x     [expr {$stack_right + $macro_halo + 4.0}]
set base_y      [expr {($core_bottom + $stack_bottom) / 2.0}]
puts [format "Clock floorplan: channel mouths at x %.1f um, base trunk at y %.1f um" $mouth_x $base_y]

proc region_of {x y} {
  if {$x >= $::mouth_x} {
    return logic
  }
  foreach channel $::channels {
    lassign $channel name bottom top
    if {$y > $bottom && $y < $top} {
      return $name
    }
  }
  if {$y < $::stack_bottom} {
    return base
  }
  return logic
}

# ---------------------------------------------------------------------------
# Location helpers
# ---------------------------------------------------------------------------
# A buffer that would land on a macro is moved to the nearer side of its
# halo, so that legalization moves it only a few sites.
proc clear_of_macros {x y halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box    [$inst getBBox]
    set left   [expr {[$box xMin] / double($dbu) - $halo}]
    set right  [expr {[$box xMax] / double($dbu) + $halo}]
    set bottom [expr {[$box yMin] / double($dbu) - $halo}]
    set top    [expr {[$box yMax] / double($dbu) + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list \
        [list [expr {$x - $left}]   $left  $y] \
        [list [expr {$right - $x}]  $right $y] \
        [list [expr {$y - $bottom}] $x     $bottom] \
        [list [expr {$top - $y}]    $x     $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Items are {object x y weight}. A set is halved across its longer side at
# the weighted median.
proc bisect {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]]
  set sum 0.0
  for {set index 0} {$index < [llength $items] - 1} {incr index} {
    set sum [expr {$sum + [lindex $items $index 3]}]
    if {$sum >= $total / 2.0} {
      break
    }
  }
  # A heavy gate at an end would leave one half empty, or peel one item a
  # level and recurse past Tcl's limit, so such a split falls back to the
  # middle by count.
  set count [llength $items]
  if {$index >= $count - 1 || ($count > 16 && ($index + 1 < $count / 8 || $count - $index - 1 < $count / 8))} {
    set index [expr {$count / 2 - 1}]
  }
  return [list [lrange $items 0 $index] [lrange $items [expr {$index + 1}] end]]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach item $items {
    lassign $item object x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    set total [expr {$total + $weight}]
  }
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

# Groups of at most the given span (width plus height) and weight, each
# holding at least the given weight
proc cluster {items limit least most} {
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]]
  if {[llength $items] < 2 || (([span $items] <= $limit || $total < 2 * $least) && $total <= $most)} {
    return [list $items]
  }
  set groups {}
  foreach half [bisect $items] {
    lappend groups {*}[cluster $half $limit $least $most]
  }
  return $groups
}

proc pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Clock gates by location
# ---------------------------------------------------------------------------
# A gate whose registers lie in more than one region (a channel, the base
# or the logic area), spread beyond the gate span or number more than a
# two-level subtree holds, is cloned so that each part drives one compact
# group. Every gate then moves to the middle of its group, which keeps the
# gated subtrees shallow.
set gates {}
foreach inst [$block getInsts] {
  if {[string match $gate_cell_pattern [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set by_region [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_xy $iterm] x y
      dict lappend by_region [region_of $x $y] [list $iterm $x $y 1]
    }
  }
  set groups {}
  dict for {region items} $by_region {
    lappend groups {*}[cluster $items $gate_span $gate_least $gate_most]
  }
  set part 0
  foreach group $groups {
    if {$part == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$part]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "GCLK"} {
          continue
        }
        [$target findITerm [[$iterm getMTerm] getName]] connect $net
      }
      set gated [odb::dbNet_create $block [$gate getName]_part${part}_clock]
      $gated setSigType CLOCK
      [$target findITerm GCLK] connect $gated
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $gated
      }
      incr clones
    }
    lassign [clear_of_macros {*}[centroid $group] $macro_halo] x y
    $target setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $target setPlacementStatus PLACED
    incr part
  }
}
puts "Clock gates: [llength $gates] gates, $clones clones added"

# ---------------------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------------------
# Each clock gets a trunk of buffers from its pin: north into the base and
# east along it to the stack's south-east corner, then north past the
# channel mouths, and east into the logic area. Every region's sinks are
# grouped into taps of at most the tap span. A tap buffer drives the
# registers and SRAM clock pins of its group, and a gate tap buffer beside
# it, fed from the tap buffer's input, drives the group's clock gates so
# that the gated registers start one stage earlier. Buffers and nets get
# names of their own, because a name shared by a net and an instance is
# ambiguous in a SPEF file.

proc add_buffer {kind clock x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set index [incr ::buffer_count]
  set master [[ord::get_db] findMaster [dict get [dict create trunk $::trunk_cell tap $::tap_cell gate_tap $::gate_tap_cell] $kind]]
  set buffer [odb::dbInst_create $block $master ${clock}_${kind}_buffer_$index]
  set output [odb::dbNet_create $block ${clock}_${kind}_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [clear_of_macros $x $y $::macro_halo] x y
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Buffers every trunk spacing along an L from one point to the other,
# horizontal or vertical leg first; the last one stands at the end point.
proc trunk_line {clock net x0 y0 x1 y1 first} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set stages [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    if {$first eq "horizontal"} {
      set leg [expr {min($distance, abs($dx))}]
      set x [expr {$x0 + ($dx < 0 ? -$leg : $leg)}]
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($distance - $leg)}]
    } else {
      set leg [expr {min($distance, abs($dy))}]
      set y [expr {$y0 + ($dy < 0 ? -$leg : $leg)}]
      set x [expr {$x0 + ($dx < 0 ? -1 : 1) * ($distance - $leg)}]
    }
    set net [add_buffer trunk $clock $x $y $net]
  }
  return $net
}

# A tap at the end of its own line
proc feed_tap {clock net x y tap first} {
  lassign $tap object tap_x tap_y weight sinks
  set input [trunk_line $clock $net $x $y $tap_x $tap_y $first]
  set free  {}
  set gated {}
  foreach sink $sinks {
    if {[string match $::gate_cell_pattern [[[$sink getInst] getMaster] getName]]} {
      lappend gated $sink
    } else {
      lappend free $sink
    }
  }
  set tap_net  ""
  set gate_net ""
  if {[llength $free]} {
    set tap_net [add_buffer tap $clock $tap_x $tap_y $input]
    foreach sink $free {
      $sink disconnect
      $sink connect $tap_net
    }
  }
  if {[llength $gated]} {
    set gate_net [add_buffer gate_tap $clock $tap_x $tap_y $input]
    foreach sink $gated {
      $sink disconnect
      $sink connect $gate_net
    }
  }
  lappend ::taps [list $clock [expr {$tap_net eq "" ? "" : [$tap_net getName]}] [expr {$gate_net eq "" ? "" : [$gate_net getName]}]]
}

# The point of a set of taps nearest to a given point. A line to it is on
# a shortest path to every tap of the set.
proc nearest {taps x y} {
  set xs [lmap tap $taps {lindex $tap 1}]
  set ys [lmap tap $taps {lindex $tap 2}]
  set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  return [list $x $y]
}

# Taps up to the branch limit are fed straight from the hub; more are
# halved, each half behind a hub of its own at its point nearest the
# parent hub, so that no tap is reached by a detour.
proc distribute {clock net x y taps first} {
  if {[llength $taps] <= $::branch_limit} {
    foreach tap $taps {
      feed_tap $clock $net $x $y $tap $first
    }
    return
  }
  foreach half [bisect $taps] {
    lassign [nearest $half $x $y] hub_x hub_y
    set hub [trunk_line $clock $net $x $y $hub_x $hub_y $first]
    distribute $clock $hub $hub_x $hub_y $half $first
  }
}

foreach clock_port {clk cfg_clk} {
  set bterm [$block findBTerm $clock_port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu) + 6.0}]

  # A port buffer from placement stays, and the trunk starts behind it.
  set net [$bterm getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }

  # Sinks by region, a gate weighted by its registers
  set regions [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set weight 1
    if {[string match $gate_cell_pattern [[$inst getMaster] getName]]} {
      set weight [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    }
    lassign [pin_xy $iterm] x y
    dict lappend regions [region_of $x $y] [list $iterm $x $y $weight]
  }
  set region_taps [dict create]
  dict for {region sinks} $regions {
    foreach group [cluster $sinks $tap_span 1 1e9] {
      dict lappend region_taps $region [list $region {*}[centroid $group] [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 3}]] [lmap sink $group {lindex $sink 0}]]
    }
  }
  set root [add_buffer trunk $clock_port $pin_x $pin_y $net]

  # Base
  if {[dict exists $region_taps base]} {
    set base_taps [dict get $region_taps base]
    lassign [nearest $base_taps $pin_x $pin_y] hub_x hub_y
    set hub [trunk_line $clock_port $root $pin_x $pin_y $hub_x $hub_y vertical]
    distribute $clock_port $hub $hub_x $hub_y $base_taps horizontal
  }

  # Channels, from the mouth column. The buffer at a mouth feeds only its
  # channel, and a buffer beside it carries the spine on to the next mouth,
  # so that no spine net enters a channel and each keeps the trunk's rule.
  # The spine buffer stands east of the mouth buffer, because on the same
  # spot legalization moved it 310 um away.
  set mouth_offset 20.0
  set corner [trunk_line $clock_port $root $pin_x $pin_y $mouth_x $base_y vertical]
  set spine $corner
  set spine_y $base_y
  set feed ""
  foreach channel $channels {
    lassign $channel name bottom top
    if {![dict exists $region_taps $name]} {
      continue
    }
    if {$feed ne ""} {
      set spine [add_buffer trunk $clock_port [expr {$mouth_x + $mouth_offset}] $spine_y $feed]
    }
    set mouth_y [expr {($bottom + $top) / 2.0}]
    set mouth [trunk_line $clock_port $spine $mouth_x $spine_y $mouth_x $mouth_y vertical]
    set feed  [[[[$mouth getFirstOutput] getInst] findITerm A] getNet]
    set spine_y $mouth_y
    distribute $clock_port $mouth $mouth_x $mouth_y [dict get $region_taps $name] horizontal
  }

  # Logic area
  if {[dict exists $region_taps logic]} {
    set logic_taps [dict get $region_taps logic]
    lassign [nearest $logic_taps $mouth_x $base_y] hub_x hub_y
    set hub $corner
    if {abs($hub_x - $mouth_x) + abs($hub_y - $base_y) > $trunk_spacing / 4.0} {
      set hub [trunk_line $clock_port $corner $mouth_x $base_y $hub_x $hub_y horizontal]
    } else {
      lassign [list $mouth_x $base_y] hub_x hub_y
    }
    distribute $clock_port $hub $hub_x $hub_y $logic_taps horizontal
  }
  puts [format "Trunk of %s: %s taps" $clock_port [join [lmap {region list} $region_taps {string cat "$region [llength $list]"}] ", "]]
}
global_connect
channel_join
detailed_placement

# The tree builder moves the driver of a net it builds on toward that net's
# sinks, so the trunk is fixed once legalized.
foreach inst [$block getInsts] {
  if {[string match *_trunk_buffer_* [$inst getName]] || [string match *_tap_buffer_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "Trunk buffers: $buffer_count"

# Double width and spacing on the trunk nets of the base, the spine and the
# logic area, which global routing keeps. Trunk nets with a pin in a
# channel go without, because global routing drops the rule of a net that
# crosses an edge left with overflow, all of it in the channels, and starts
# a new round of congestion iterations for each (GRT-0273).
set rule_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set widths   {}
set spacings {}
foreach layer_name $rule_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend widths   $layer_name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
# A buffer at a mouth can be legalized up to the margin into its channel.
set mouth_margin 30.0
set ruled      0
set in_channel 0
foreach net [$block getNets] {
  if {![string match *_trunk_* [$net getName]]} {
    continue
  }
  set regions {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend regions [region_of [expr {$x + $mouth_margin}] $y]
  }
  if {[llength [lsearch -all -inline -not -regexp $regions {^(base|logic)$}]]} {
    incr in_channel
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr ruled
}
puts "Trunk rule: $ruled nets, $in_channel nets in the channels without it"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# With -clk_nets the tree builder treats only the listed nets, so every net
# behind a clock gate is listed with the taps.
set clock_nets  {}
set tap_drivers [dict create]
set gate_tap_nets {}
foreach tap $taps {
  lassign $tap clock_port tap_net gate_net
  foreach net_name [list $tap_net $gate_net] {
    if {$net_name ne ""} {
      dict lappend tap_drivers $clock_port [[[[$block findNet $net_name] getFirstOutput] getInst] getName]/X
    }
  }
  if {$tap_net ne ""} {
    lappend clock_nets $tap_net
  }
  if {$gate_net ne ""} {
    lappend gate_tap_nets $gate_net
  }
}

# A gate tap drives its few gates directly; only one with more gates than
# the kit's fanout limit gets a tree.
set pending {}
foreach net_name $gate_tap_nets {
  if {[llength [[$block findNet $net_name] getITerms]] > 9} {
    lappend clock_nets $net_name
  }
  lappend pending $net_name
}
set pending [concat $clock_nets $pending]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $gate_cell_pattern [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && [lsearch -exact $clock_nets [$gated getName]] < 0} {
        lappend clock_nets [$gated getName]
        lappend pending    [$gated getName]
      }
    }
  }
}
puts "Clock nets for the tree builder: [llength $clock_nets]"

# The tree builder balances its branches only with arrivals counted from
# the net it starts on; from the ports it finds no path and balances nothing
# (CTS-0179). Each clock is therefore defined at its taps for the tree, and
# at its port again afterwards.
foreach clock_port {clk cfg_clk} {
  set period [get_property [get_clocks $clock_port] period]
  create_clock -name $clock_port -period $period [get_pins [dict get $tap_drivers $clock_port]]
}

# The net names go as one plain string: as a Tcl list, their escaped
# brackets would be quoted again and not found.
clock_tree_synthesis -clk_nets [join $clock_nets " "] {*}$tree_args
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
channel_join
detailed_placement

# ---------------------------------------------------------------------------
# Clock fanout
# ---------------------------------------------------------------------------
# The tree builder gives the roots of the smaller gated trees up to 32
# loads, over the kit's limit of 8. Their loads are split by position into
# groups of 8, each behind a buffer of its own, ahead of the balancing.
set fanout_limit 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
    set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load pin x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta::find_pin $pin]
    }
    insert_buffer -load_pins $pins -buffer_cell $split_cell \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
      -buffer_name clock_split_buffer_ -net_name clock_split_
  }
}
channel_join
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# Taps far from the pins arrive late, and inside a tap the gated registers
# arrive after the free ones. The latest group of registers sets the
# target, and delay buffers go in ahead of the earlier groups in three
# steps: a whole tap (tap and gate tap buffer together), then each clock
# gate, then each tap's free registers.
proc clock_loads {net} {
  set pins  {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match $::gate_cell_pattern [$master getName]]} {
        lappend gates $inst
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [sta::find_pin [$inst getName]/CLK]
      }
    }
  }
  return [list $pins $gates]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Each group is {delay point pins, location, register clock pins}; each tap
# also lists its own groups. A tap buffer and its gate tap buffer share
# their input net.
set tap_buffers [dict create]
foreach inst [$block getInsts] {
  if {[string match *_tap_buffer_* [$inst getName]]} {
    dict lappend tap_buffers [[[$inst findITerm A] getNet] getName] $inst
  }
}
set free_groups {}
set gate_groups {}
set tap_groups  {}
dict for {input buffers} $tap_buffers {
  set points  {}
  set members {}
  foreach buffer $buffers {
    set point [sta::find_pin [$buffer getName]/A]
    lappend points $point
    lassign [$buffer getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lassign [clock_loads [[$buffer findITerm X] getNet]] pins gates_below
    if {[llength $pins]} {
      set group [list [list $point] $location $pins]
      lappend free_groups $group
      lappend members $group
    }
    foreach gate $gates_below {
      lassign [clock_loads [[$gate findITerm GCLK] getNet]] gated
      if {[llength $gated]} {
        lassign [$gate getLocation] x y
        set group [list [list [sta::find_pin [$gate getName]/CLK]] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $gated]
        lappend gate_groups $group
        lappend members $group
      }
    }
  }
  if {[llength $members]} {
    lappend tap_groups [list $points $location $members]
  }
}

proc balance_target {} {
  return [tcl::mathfunc::max {*}[lmap group [concat $::free_groups $::gate_groups] {mean_arrival [lindex $group 2]}]]
}

proc add_delay {group count cell} {
  lassign $group points location
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $points -buffer_cell $cell -location $location \
      -buffer_name clock_delay_buffer_ -net_name clock_delay_
  }
}

# The target stays at the latest group's mean arrival before balancing,
# and counts are rounded down, so that a delay step a little over its
# estimate cannot raise the target from one pass to the next.
set balance_steps {
  tap  sg13g2_buf_8 0.11 12
  gate sg13g2_buf_2 0.10 8
  free sg13g2_buf_8 0.10 12
}
if {$flow_release ne "1.0"} {
  balance_for_skew
  set balance_steps {}
}
set target [balance_target]
foreach {step cell delay limit} $balance_steps {
  for {set pass 0} {$pass < 2} {incr pass} {
    set added 0
    foreach group [set ${step}_groups] {
      if {$step eq "tap"} {
        set mean [tcl::mathfunc::max {*}[lmap member [lindex $group 2] {mean_arrival [lindex $member 2]}]]
      } else {
        set mean [mean_arrival [lindex $group 2]]
      }
      set count [expr {min($limit, int(($target - $mean) / $delay))}]
      if {$count > 0} {
        add_delay $group $count $cell
        incr added $count
      }
    }
    estimate_parasitics -placement
    puts [format "Balance %s pass %d: target %.3f ns, %d delay buffers" $step $pass $target $added]
  }
}
channel_join
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------------------
# The SRAM clock pins hang on the free taps, ahead of the gated registers
# that capture their read data. Each SRAM clock pin is delayed by buffers
# beside the pin until it leads the mean arrival at those registers
# (through buffers) by about the target, which keeps it within the
# specification's 0.4 ns and still helps the read path and input hold.
set sram_lead_target 0.2
set sram_lead_step   0.15
set sram_delay_cell  sg13g2_buf_4
proc capture_mean {sram} {
  set arrivals [dict create]
  set pending {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        dict set arrivals [$inst getName] [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
      }
    }
  }
  if {![dict size $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set capture [capture_mean $inst]
    if {$capture eq ""} {
      continue
    }
    set lead [expr {$capture - [get_property $pin arrival_max_rise]}]
    set count [expr {int(($lead - $sram_lead_target) / $sram_lead_step + 0.5)}]
    lassign [pin_xy [$inst findITerm [get_property $pin lib_pin_name]]] pin_x pin_y
    set location [clear_of_macros $pin_x $pin_y $macro_halo]
    for {set index 0} {$index < $count && $index < 6} {incr index} {
      insert_buffer -load_pins $pin -buffer_cell $sram_delay_cell -location $location \
        -buffer_name [$inst getName]_clock_buffer_ -net_name [$inst getName]_clock_
    }
    puts [format "%s clock leads its capture registers by %.3f ns, %d buffers added" \
            [$inst getName] $lead [expr {max($count, 0)}]]
  }
  estimate_parasitics -placement
}
channel_join
detailed_placement

# ---------------------------------------------------------------------------
# Rules after balancing
# ---------------------------------------------------------------------------
# insert_buffer copies a net's rule to the net it adds, which gave R11 421
# delay nets with the trunk's rule, so only the trunk keeps it.
set stripped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match *_trunk_* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
puts "Trunk rule taken off $stripped added nets"

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -setup
report_clock_min_period

if {$flow_release ne "1.0"} {
  hold_clock_cells
}

# A tree trial stops here, ahead of repair.
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  write_db $build_dir/4_cts.odb
  exit
}

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 5

# As at placement, chained rebuffer cells go and their paths are sized
# again without new buffers.
if {[llength [remove_rebuffer_chains]] > 0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 5 -skip_buffering
}

repair_timing -hold  -hold_margin $hold_margin -max_buffer_percent 20
channel_join
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/4_cts.odb
