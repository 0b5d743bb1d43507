# ===========================================================================
# place.tcl  Placement and scan stitching of acic
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
source $flow_dir/channels.tcl
source $flow_dir/repair.tcl

read_kit
read_db $build_dir/2_pdn.odb
read_constraints

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The global placer diverges with the channel fences, so the channel cells
# are placed by query and held meanwhile. A routability-driven run still
# had 46% overflow when a timing-driven one had finished, and the
# timing-driven mode stops with a region (RSZ-2008 in its rebuffering), so
# global placement is driven by wire length and the loop region.
set channel_boxes [channel_hold]

# The path-metric loop runs from the register file through a lane and back
# in one cycle, so the register file and the lanes, with the gates that
# feed only them, are given one region at the centre of the logic area
# above the survivor SRAM, sized from their area. The region serves global
# placement only, because the detailed placer keeps the cells that repair
# and the clock tree add later, which belong to no group, out of it.
set loop_patterns {u_detector.u_regfile.* u_detector.g_lane* u_detector.u_trellis.result*}
set loop_density  0.62
set loop_aspect   1.2
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set loop_cells [dict create]
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    foreach pattern $loop_patterns {
        if {[string match $pattern [$inst getName]]} {
            dict set loop_cells $inst 1
            break
        }
    }
}
set loop_registers [dict size $loop_cells]
set changed 1
while {$changed} {
    set changed 0
    foreach inst [dict keys $loop_cells] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
            set gate [net_driver [$iterm getNet]]
            if {$gate eq "NULL" || [dict exists $loop_cells $gate]} continue
            set master [$gate getMaster]
            if {[$master isBlock] || [is_register $master] || [$gate getGroup] ne "NULL"} continue
            if {[regexp {^sg13g2_(tie|antenna|fill)} [$master getName]]} continue
            set inside 1
            foreach output [$gate getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $loop_cells [$load getInst]]} { set inside 0 }
                }
            }
            if {$inside} {
                dict set loop_cells $gate 1
                set changed 1
            }
        }
    }
}

# Registers whose every load lies in the loop, such as the branch unit's
# term stage that writes the correlation terms, join it as well.
set feeders 0
foreach inst [$block getInsts] {
    if {[dict exists $loop_cells $inst] || ![is_register [$inst getMaster]] || [$inst getGroup] ne "NULL"} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set inside 1
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $loop_cells [$load getInst]]} { set inside 0 }
    }
    if {$inside} {
        dict set loop_cells $inst 1
        incr feeders
    }
}

set loop_area 0.0
foreach inst [dict keys $loop_cells] {
    set master [$inst getMaster]
    set loop_area [expr {$loop_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set surv_box [[lindex [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)$sram_surv\\.u_macro\$" [$inst getName]]} {set inst} else continue}] 0] getBBox]
set core_box [$block getCoreArea]
set loop_height [expr {sqrt($loop_area / $loop_density / $loop_aspect)}]
set loop_width  [expr {$loop_height * $loop_aspect}]
set loop_x [expr {([$surv_box xMin] + [$surv_box xMax]) / 2.0 / $dbu}]
set loop_y [expr {([$surv_box yMax] / double($dbu) + $macro_halo + [$core_box yMax] / double($dbu)) / 2.0}]
set loop_region [odb::dbRegion_create $block acs_loop]
$loop_region setRegionType INCLUSIVE
odb::dbBox_create $loop_region \
    [expr {round(($loop_x - $loop_width / 2.0) * $dbu)}] [expr {round(($loop_y - $loop_height / 2.0) * $dbu)}] \
    [expr {round(($loop_x + $loop_width / 2.0) * $dbu)}] [expr {round(($loop_y + $loop_height / 2.0) * $dbu)}]
set loop_group [odb::dbGroup_create $loop_region acs_loop]
foreach inst [dict keys $loop_cells] {
    $loop_group addInst $inst
}
utl::report [format "Loop region: %d registers, %d gates and %d feeding registers, %.0f um2, %.1f x %.1f um at (%.1f, %.1f) um" \
    $loop_registers [expr {[dict size $loop_cells] - $loop_registers - $feeders}] $feeders $loop_area $loop_width $loop_height $loop_x $loop_y]

global_placement -density $place_density

foreach inst [$loop_group getInsts] {
    $loop_group removeInst $inst
}
odb::dbGroup_destroy $loop_group
odb::dbRegion_destroy $loop_region
channel_restore $channel_boxes

# The other SRAMs' read data is captured beside the pin, outside the halo,
# because the read path has only about 1.6 ns left for wire and setup.
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [channel_of_macro $inst] ne ""} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo - 4000 : [$box yMax] + $halo}]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [is_register [[$load getInst] getMaster]]} {
                [$load getInst] setLocation [expr {round($x)}] [expr {round($y)}]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Tie sharing
# ---------------------------------------------------------------------------
# The floorplan gives every constant pin its own tie cell. Loads of one
# kind within a bin of the same group share one, up to the kit's fanout
# limit of 8, placed at their centre.
set tie_bin  [expr {round(20.0 * $dbu)}]
set tie_sets [dict create]
set ties_before 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
    incr ties_before
    set net [[$inst findITerm [expr {$master eq [lindex $tie_high 0] ? [lindex $tie_high 1] : [lindex $tie_low 1]}]] getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set box [$cell getBBox]
        set key [list $master [$cell getGroup] \
            [expr {([$box xMin] + [$box xMax]) / 2 / $tie_bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $tie_bin}]]
        dict lappend tie_sets $key [list $inst $net $load]
    }
}
set ties_after 0
dict for {key loads} $tie_sets {
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set share [lrange $loads $first [expr {$first + 7}]]
        lassign [lindex $share 0] keep keep_net
        set x 0
        set y 0
        foreach entry $share {
            lassign $entry inst net load
            set box [[$load getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            if {$net ne $keep_net} {
                $load disconnect
                $load connect $keep_net
            }
        }
        $keep setLocation [expr {$x / [llength $share]}] [expr {$y / [llength $share]}]
        incr ties_after
    }
}
set ties_removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr ties_removed
}
utl::report "Ties: $ties_before before sharing, $ties_after after, $ties_removed removed"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
scan_stitch_chains
channel_split_nets
set_dont_touch [get_cells channel_mouth_*]
check_constraints
write_db $build_dir/3_1_place_global.odb

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------
# test_mode is held at 0 by case analysis, and the channel mouth buffers
# are dont_touch, and either would leave its nets unrepaired. The margins
# leave room for the detours and coupling that estimates miss.
buffer_ports
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
unset_dont_touch [get_cells channel_mouth_*]
repair_design -slew_margin 20 -cap_margin 20
set_dont_touch [get_cells channel_mouth_*]
set_case_analysis 0 [get_ports test_mode]

# Sizing and cloning at placement: the path-metric read selects and the
# branch-metric operand selects leave synthesis with high fanout.
repair_timing -setup -setup_margin 0.10 -repair_tns 100

# Chained rebuffer cells go, and their paths are sized again without new
# buffers.
if {[llength [remove_rebuffer_chains]] > 0} {
    repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffering
}

# The detailed placer takes a partial blockage for a full one, so the
# channel blockages, which served global placement, are removed first.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
channel_join
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $report_dir/place_timing.txt w]
foreach corner $corners {
    puts $report [format "%-6s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} >> $report_dir/place_timing.txt
report_checks -path_delay min -corner fast -digits 3 >> $report_dir/place_timing.txt
report_design_area > $report_dir/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

write_db $build_dir/3_place.odb
