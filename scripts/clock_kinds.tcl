# ===========================================================================
# clock_kinds.tcl  Clock-network cells by kind
# ===========================================================================
# DB=build/acic_rel12/6_final.odb OUT=build/acic_rel12/reports/clock_kinds.tsv \
#   openroad -no_splash -exit scripts/clock_kinds.tcl
#
# Walks each clock from its port through buffers, delay cells and clock
# gates, and writes one row for every cell of the clock network: its kind,
# master, area, clock, depth below the port and the loads it drives. The
# kind comes from the name that the step which made the cell gave it, and
# a cell whose name fits no kind fails the run, so that a new step gets a
# kind before its cells are counted. scripts/clock_power.py adds the power.

foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_kinds: set $name"
    exit 1
  }
}
if {![file isfile $::env(DB)]} {
  puts stderr "clock_kinds: $::env(DB) is missing"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Kinds by name, first match wins. Balancing delay is split afterwards by
# what it feeds.
set kinds {
  trunk        {_trunk_buffer_\d+$}
  trunk        {_trunk_\w+_feeder$}
  gate_tap     {_gate_tap_buffer_\d+$}
  tap          {_tap_buffer_\d+$}
  split        {^clock_split_buffer_\d+$}
  balance      {^clock_delay_buffer_\d+$}
  balance      {_balance_buffer_\d+$}
  gate_delay   {^clock_gate_delay_\d+$}
  sram_lead    {\.u_macro_clock_buffer_\d+$}
  sram_lead    {_clock_buffer_\d+$}
  eco_skew     {^clock_skew_buffer_\d+$}
  eco_launch   {_launch\w*_buffer_\d+$}
  eco_capture  {_capture\w*_buffer_\d+$}
  eco_leaf     {_clock_leaf_\d+$}
  eco_split    {_split_\d+$}
  tree         {^clkbuf_}
  tree         {^clkload\d+$}
  tree         {^delaybuf_\d+_?$}
  port         {^input\d+$}
}
set gate_pattern {sg13g2_*lgcp_*}

proc kind_of {inst} {
  set name [$inst getName]
  if {[string match $::gate_pattern [[$inst getMaster] getName]]} {
    if {[regexp {_part\d+$} $name]} {
      return gate_clone
    }
    return gate
  }
  foreach {kind pattern} $::kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Walk
# ---------------------------------------------------------------------------
set rows    {}
set unknown {}
set sinks   [dict create]
array set seen {}
foreach clock {clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts stderr "clock_kinds: no net on port $clock"
    exit 1
  }
  set pending [list [list [$bterm getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set cell   [$master getName]
      if {[$master isBlock] || ($pin eq "CLK" && ![string match $gate_pattern $cell])} {
        dict incr sinks $clock
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate|\w*lgcp)} $cell]} {
        # Clock used as data (a gate's enable logic): not clock network.
        continue
      }
      if {$pin eq "GATE"} {
        continue
      }
      set name [$inst getName]
      if {[info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      set output [expr {[string match $gate_pattern $cell] ? "GCLK" : ([string match sg13g2_inv* $cell] ? "Y" : "X")}]
      set out_net [[$inst findITerm $output] getNet]
      set loads 0
      if {$out_net ne "NULL"} {
        foreach load [$out_net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        lappend pending [list $out_net [expr {$depth + 1}]]
      }
      set kind [kind_of $inst]
      if {$kind eq ""} {
        lappend unknown $name
      }
      set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      lappend rows [list $name $cell $kind $area $clock [expr {$depth + 1}] $loads \
                      [expr {$out_net eq "NULL" ? "" : [$out_net getName]}]]
    }
  }
}
if {[llength $unknown]} {
  puts stderr "clock_kinds: [llength $unknown] clock cells fit no kind, first: [lrange $unknown 0 9]"
  exit 1
}

# Balancing delay by what its chain feeds: a tap (tap buffer inputs), a
# clock gate, or a tap's free registers.
set by_name [dict create]
foreach row $rows {
  dict set by_name [lindex $row 0] $row
}
proc chain_end {inst} {
  while 1 {
    set net [[$inst findITerm X] getNet]
    set next ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set next [$load getInst]
        break
      }
    }
    if {$next eq "" || ![regexp {^clock_delay_buffer_\d+$} [$next getName]]} {
      return $net
    }
    set inst $next
  }
}
set final {}
foreach row $rows {
  if {[lindex $row 2] eq "balance"} {
    set net [chain_end [$block findInst [lindex $row 0]]]
    set feeds free
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_name [[$load getInst] getName]
      if {[regexp {_tap_buffer_\d+$} $load_name]} {
        set feeds tap
        break
      }
      if {[string match $gate_pattern [[[$load getInst] getMaster] getName]]} {
        set feeds gate
        break
      }
    }
    lset row 2 balance_$feeds
  }
  lappend final $row
}

set file [open $::env(OUT) w]
puts $file "instance\tcell\tkind\tarea_um2\tclock\tdepth\tloads\tnet"
foreach row [lsort -index 0 $final] {
  puts $file [join $row \t]
}
close $file
puts "clock_kinds: [llength $final] clock cells, sinks [dict get $sinks clk] on clk and [dict get $sinks cfg_clk] on cfg_clk, written to $::env(OUT)"
