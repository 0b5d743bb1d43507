# ===========================================================================
# power_estimate.tcl  Power by instance at the typical corner
# ===========================================================================
# DB=build/acic_rel20/4_cts.odb [SPEF=...] [ACTIVITY=gate_activity.tsv] \
#   OUT=instances.tsv openroad -no_splash -exit scripts/power_estimate.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

set started [clock milliseconds]
foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_estimate: set $name"
  }
}
set db  $::env(DB)
set out $::env(OUT)
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : ""}]
foreach path [list $db $spef $activity] {
  if {$path ne "" && ![file isfile $path]} {
    error "power_estimate: $path is missing"
  }
}

# ---------------------------------------------------------------------------
# Design at the typical corner
# ---------------------------------------------------------------------------
set_thread_count 2
define_corners typ
foreach lib [corner_libs typ] {
  read_liberty -corner typ $lib
}
read_db $db
set ::clock_tree_built 1
read_constraints
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set clocks [all_clocks]
if {![llength $clocks]} {
  error "power_estimate: the constraints define no clock"
}
foreach clock $clocks {
  if {[get_property $clock is_propagated] != 1} {
    error "power_estimate: clock [get_name $clock] is not propagated"
  }
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
# Data inputs toggle 0.1 times a clk cycle at duty 0.5, and the rest of the
# logic follows by propagation. The mode and reset pins are held at their
# functional values, as the testbench holds them through its traffic.
set_power_activity -input -activity 0.1 -duty 0.5
set_power_activity -input_ports [get_ports {test_mode scan_en scan_in*}] -density 0 -duty 0
set_power_activity -input_ports [get_ports {rst_n cfg_rst_n}] -density 0 -duty 1

# OpenSTA seeds the outputs of tie cells as it seeds inputs, at the input
# default, so they are set constant here.
foreach {tie duty} [list $tie_high 1 $tie_low 0] {
  lassign $tie master port
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "lib_pin_name == $port"]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density 0 -duty $duty
  }
}

# Clock gate enables
# Each row names a clock gate by its wrapper's path in the RTL. The gate's
# cell is that path with .u_cell, and the clock tree adds _partN clones of
# it, which take their original's enable.
set gate_cells [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
if {$activity eq ""} {
  puts "power_estimate: no activity table, so [llength $gate_cells] clock gate enables keep OpenSTA's propagated defaults"
} else {
  set rows [dict create]
  set stream [open $activity]
  set header {}
  while {[gets $stream line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {![llength $header]} {
      set header $fields
      set gate_column    [lsearch -exact $header gate]
      set density_column [lsearch -exact $header density_per_ns]
      set duty_column    [lsearch -exact $header duty]
      if {$gate_column < 0 || $density_column < 0 || $duty_column < 0} {
        error "power_estimate: $activity lacks a gate, density_per_ns or duty column"
      }
      continue
    }
    dict set rows [lindex $fields $gate_column] [list [lindex $fields $density_column] [lindex $fields $duty_column]]
  }
  close $stream
  if {![dict size $rows]} {
    error "power_estimate: $activity holds no gate"
  }

  set used [dict create]
  set unmatched {}
  foreach cell $gate_cells {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {![regexp {^(.+)\.u_cell(_part\d+)?$} $name -> gate] || ![dict exists $rows $gate]} {
      lappend unmatched $name
      continue
    }
    lassign [dict get $rows $gate] density duty
    set_power_activity -pins [get_pins -of_objects $cell -filter "lib_pin_name == GATE"] -density $density -duty $duty
    dict incr used $gate
  }
  set unused {}
  foreach gate [dict keys $rows] {
    if {![dict exists $used $gate]} {
      lappend unused $gate
    }
  }
  if {[llength $unmatched]} {
    error "power_estimate: [llength $unmatched] clock gates have no row in $activity, first [lindex $unmatched 0]"
  }
  if {[llength $unused]} {
    error "power_estimate: [llength $unused] rows of $activity match no clock gate, first [lindex $unused 0]"
  }
  puts "power_estimate: [llength $gate_cells] clock gate cells take the enables of [dict size $rows] RTL gates"
}

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
puts "power_estimate: $db, typ corner, $parasitics"
report_power -digits 5

set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
set design_total [lindex $groups 3]

file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join {instance cell internal_w switching_w leakage_w total_w} \t]
set instance_total 0.0
set cells [lsort -index 0 [lmap cell [get_cells *] {list [get_full_name $cell] $cell}]]
foreach entry $cells {
  lassign $entry name cell
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set instance_total [expr {$instance_total + $total}]
  puts $stream [join [list $name [get_property $cell ref_name] $internal $switching $leakage $total] \t]
}
close $stream

# The rows must add up to the design's total.
if {abs($instance_total - $design_total) > 1e-3 * $design_total} {
  error [format "power_estimate: the instances add up to %.4f mW, the design to %.4f mW" \
           [expr {$instance_total * 1e3}] [expr {$design_total * 1e3}]]
}
puts [format "power_estimate: total %.3f mW, written to %s in %.0f s" \
        [expr {$design_total * 1e3}] $out [expr {([clock milliseconds] - $started) / 1000.0}]]
