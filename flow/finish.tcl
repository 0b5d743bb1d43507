# ===========================================================================
# finish.tcl  Final checks, layout, netlist and abstract views
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Routing placed the fill already, so this only closes gaps that a late
# antenna repair left. Decap cells stay out, because they break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------
set block    [ord::get_db_block]
set problems {}

if {[catch {check_placement -verbose} message]} {
  lappend problems "placement: $message"
}

set antenna_nets [check_antennas -report_file $report_dir/final_antennas.rpt]
if {$antenna_nets} {
  lappend problems "antennas: $antenna_nets nets"
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $report_dir/final_grid_$net_name.rpt} message]} {
    lappend problems "grid $net_name: $message"
  }
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  lappend problems "routing: $unrouted nets without wires"
}

set decaps 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr decaps
  }
}
if {$decaps} {
  lappend problems "fill: $decaps decap cells"
}

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------
write_db      $build_dir/6_final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
write_sdc     $build_dir/final.sdc

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The stream script takes its LEFs by absolute path, because a technology
# file's LEF paths would count from the DEF's folder and lose the vias.
set layer_map  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set layouts    [concat [list $cell_dir/gds/sg13g2_stdcell.gds] [lmap master $sram_masters {string cat $sram_dir/gds/$master.gds}]]
exec klayout -b -r $flow_dir/stream.py \
  -rd def_file=$build_dir/final.def \
  -rd out_file=$build_dir/final.gds \
  -rd top=$design \
  -rd layer_map=$layer_map \
  -rd lef_files=[join [concat [list $tech_lef $cell_lef] $sram_lefs]] \
  -rd gds_files=[join $layouts] \
  >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit's extraction rules for OpenROAD hold the nominal corner. The
# slow and fast files scale its capacitance by 1.12 and 0.88, as sign-off
# does.
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
set applied 1.0
foreach corner {typ slow fast} {
  set scale  [dict get $corner_cap_scale $corner]
  # adjust_rc scales the extracted values, not the last adjustment: release
  # 1.0's fast files hold 0.786 times the nominal capacitance (run record
  # R19), and from release 2.0 on each corner takes its own scale.
  set factor [expr {$flow_release eq "1.0" ? $scale / $applied : $scale}]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  set applied $scale
  write_spef $build_dir/${design}_$corner.spef
}

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------
# The views are written first, so that sign-off can read a failing design.
# FINISH_ALLOW_PROBLEMS=1 lets a first pass end here without an error.
set file [open $report_dir/final_problems.txt w]
foreach problem $problems {
  puts "ERROR final check, $problem"
  puts $file $problem
}
close $file
if {[llength $problems] && (![info exists ::env(FINISH_ALLOW_PROBLEMS)] || !$::env(FINISH_ALLOW_PROBLEMS))} {
  error "finish: [llength $problems] final checks failed"
}
