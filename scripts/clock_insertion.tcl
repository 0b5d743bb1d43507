# ===========================================================================
# clock_insertion.tcl  Clock insertion delay and skew from the corner pins
# ===========================================================================
# Run from the project's root, one corner a session (slow, typ or fast):
#   CORNER=slow DB=build/acic/6_final.odb SPEF=build/acic/acic_slow.spef \
#     openroad -exit scripts/clock_insertion.tcl
# Without SPEF the parasitics are estimated from placement (a trial tree).

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set db     $::env(DB)
if {$corner ni {slow typ fast}} {
  error "clock_insertion: corner $corner is not slow, typ or fast"
}
if {![file exists $db]} {
  error "clock_insertion: $db is missing"
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && ![file exists $::env(SPEF)]} {
  error "clock_insertion: $::env(SPEF) is missing"
}

define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $db
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
set max_insertion 2.7
set max_skew      0.6
set max_sram_lead 0.4

# ---------------------------------------------------------------------------
# Sink latencies
# ---------------------------------------------------------------------------
# The latency of a sink is the late arrival of the rising edge at its clock
# pin less the arrival at the clock's pin, which holds the driving cell.
set failures 0
set latency  [dict create]
foreach clock_name {clk cfg_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq "" || [get_property $clock is_propagated] != 1} {
    puts "FAIL $clock_name is missing or not propagated"
    incr failures
    continue
  }
  set source_arrival [get_property [sta::find_pin $clock_name] arrival_max_rise]
  set sinks [all_registers -clock_pins -clock $clock_name -rise_clock $clock_name]
  if {[llength $sinks] == 0} {
    puts "FAIL $clock_name reaches no register"
    incr failures
    continue
  }
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "FAIL [get_full_name $pin] has no clock arrival"
      incr failures
      continue
    }
    dict set latency [get_full_name $pin] [list $clock_name [expr {$arrival - $source_arrival}]]
  }
}
if {[dict size $latency] == 0} {
  error "clock_insertion: no clock sink was timed"
}

# ---------------------------------------------------------------------------
# Insertion delay and skew
# ---------------------------------------------------------------------------
set report {}
foreach clock_name {clk cfg_clk all} {
  set values {}
  dict for {pin entry} $latency {
    if {$clock_name eq "all" || [lindex $entry 0] eq $clock_name} {
      lappend values [lindex $entry 1]
    }
  }
  if {![llength $values]} {
    continue
  }
  set values [lsort -real $values]
  set low  [lindex $values 0]
  set high [lindex $values end]
  set sum  [tcl::mathop::+ {*}$values]
  puts [format "%-8s %-5s sinks %6d  min %.3f  mean %.3f  max %.3f  skew %.3f ns" \
          $clock_name $corner [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
  if {$high > $max_insertion} {
    puts [format "FAIL %s insertion delay %.3f ns over %.1f ns" $clock_name $high $max_insertion]
    incr failures
  }
  if {$high - $low > $max_skew} {
    puts [format "FAIL %s skew %.3f ns over %.1f ns" $clock_name [expr {$high - $low}] $max_skew]
    incr failures
  }
}

# Sinks at the extremes
set ordered [lsort -real -index 1 [lmap {pin entry} $latency {list $pin [lindex $entry 1]}]]
foreach {label item} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
  puts [format "%-8s %.3f ns at %s" $label [lindex $item 1] [lindex $item 0]]
}

# ---------------------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------------------
# Each SRAM's clock may lead the flops that capture its read data by up to
# the plan's margin.
set register_clock [dict create]
dict for {pin entry} $latency {
  dict set register_clock [string range $pin 0 [string last / $pin]-1] [lindex $entry 1]
}
set block [ord::get_db_block]
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  set clock_pin [get_pins -quiet [$inst getName]/A_CLK]
  if {$clock_pin eq ""} {
    puts "FAIL [$inst getName] has no A_CLK pin"
    incr failures
    continue
  }
  set sram_arrival [get_property $clock_pin arrival_max_rise]
  set arrivals {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set load_name [string map {\\ ""} [$load_inst getName]]
      if {[dict exists $register_clock $load_name]} {
        dict set arrivals $load_name [dict get $register_clock $load_name]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$load_inst getMaster] getName]]} {
        lappend pending [[$load_inst findITerm X] getNet]
      }
    }
  }
  if {![dict size $arrivals]} {
    puts "FAIL [$inst getName] has no capture register"
    incr failures
    continue
  }
  set arrivals [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lead [expr {$mean - $sram_arrival}]
  puts [format "sram     %-5s %-24s clock %.3f  captures %4d  mean %.3f  lead %+.3f ns" \
          $corner [$inst getName] $sram_arrival [llength $arrivals] $mean $lead]
  if {$lead > $max_sram_lead} {
    puts [format "FAIL %s leads its capture flops by %.3f ns" [$inst getName] $lead]
    incr failures
  }
}

if {$failures} {
  puts "clock_insertion: $failures failures at $corner"
  exit 1
}
puts "clock_insertion: pass at $corner"
