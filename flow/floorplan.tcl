# ===========================================================================
# floorplan.tcl  Outline, macros, rows and pins of acic
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
source $flow_dir/channels.tcl

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------
read_kit
read_verilog $build_dir/synth.v
link_design $design
read_constraints
check_constraints

# Synthesized timing, without wires
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/synth_timing.txt
report_checks -path_delay max -corner slow -digits 3 >> $report_dir/synth_timing.txt

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# Flops become scan flops before the outline is sized, so that the
# utilization counts them at their scan size.
scan_swap_flops

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width  [expr {double([$site_master getWidth]) / $micron}]
set row_height  [expr {double([$site_master getHeight]) / $micron}]

# The outline is frozen since RTL freeze at the die that the first
# placed design derived below: 53% of its synthesized cells (at scan size)
# and SRAMs over the core.
set die_width  $frozen_die_width
set die_height $frozen_die_height

# A 3:2 die whose core, inside the margin, holds the cells and SRAMs at the
# starting utilization; the core snaps to whole rows and sites.
if {$die_width eq "" || $die_height eq ""} {
    set core_needed [expr {($cell_area + $macro_area) / $utilization}]
    set linear [expr {3.0 * $margin_y + 2.0 * $margin_x}]
    set height [expr {($linear + sqrt($linear * $linear - 6.0 * (4.0 * $margin_x * $margin_y - $core_needed))) / 3.0}]
    set core_height [expr {ceil(($height - 2.0 * $margin_y) / $row_height) * $row_height}]
    set core_width  [expr {ceil(($aspect * ($core_height + 2.0 * $margin_y) - 2.0 * $margin_x) / $site_width) * $site_width}]
    set die_width   [expr {$core_width + 2.0 * $margin_x}]
    set die_height  [expr {$core_height + 2.0 * $margin_y}]
} else {
    set core_height [expr {floor(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
    set core_width  [expr {floor(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
}
set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set utilization_start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block utilization_start $utilization_start
odb::dbDoubleProperty_create $block start_area_um2 [expr {$cell_area + $macro_area}]
utl::report [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area $utilization_start]

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$pin
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)$name\\.u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no SRAM instance $name"
}

proc place_at {inst x y orient} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus FIRM
}

# Burst stack: from the north edge, u_burst0 with its pins down into
# channel A, then back-to-back pairs facing channels A, B and C, and
# u_burst5 above the base. The core height left beside the stack is shared
# between the three channels and the base in the ratio of their largest
# sizes, and any rest stays above the stack.
set stack [lmap name $sram_stack {find_macro $name}]
set macro_height [expr {double([[[lindex $stack 0] getMaster] getHeight]) / $micron}]
set macro_width  [expr {double([[[lindex $stack 0] getMaster] getWidth]) / $micron}]
set spare [expr {$core_height - [llength $stack] * $macro_height}]
set channel [expr {min($channel_max, $spare * $channel_max / (3.0 * $channel_max + $base_max))}]
set base    [expr {min($base_max, $spare * $base_max / (3.0 * $channel_max + $base_max))}]
set channel [expr {floor($channel / $row_height) * $row_height}]
set base    [expr {floor($base / $row_height) * $row_height}]
if {$channel < $channel_min || $base < $base_min} {
    error [format "floorplan: a core of %.1f um leaves channels of %.1f um and a base of %.1f um" $core_height $channel $base]
}

# The two back-to-back pairs stand apart by whole rows, taken from the rest
# above the stack, so that the channels and the base keep their sizes.
set pair_gap   [expr {ceil($sram_gap / $row_height - 1e-6) * $row_height}]
set north_rest [expr {$spare - 3.0 * $channel - $base - 2.0 * $pair_gap}]
if {$north_rest < 0} {
    error [format "floorplan: no room above the stack for two %.2f um gaps between SRAM pairs" $pair_gap]
}
utl::report [format "Burst stack: channels %.2f um, base %.2f um, pairs %.2f um apart, %.2f um above the stack" \
    $channel $base $pair_gap $north_rest]

set y [expr {$core_top - $north_rest}]
foreach inst $stack orient {R0 MX R0 MX R0 MX} space [list 0 $channel $pair_gap $channel $pair_gap $channel] {
    set y [expr {$y - $space - $macro_height}]
    place_at $inst $core_left $y $orient
}
set stack_right [expr {$core_left + $macro_width}]

# Coefficient SRAM on the north edge beside the stack, survivor SRAM on
# the south edge below the centre of the logic area.
set coef [find_macro $sram_coef]
set coef_width [expr {double([[$coef getMaster] getWidth]) / $micron}]
set coef_left  [expr {ceil(($stack_right + $channel) / $site_width) * $site_width}]
place_at $coef $coef_left [expr {$core_top - $macro_height}] R0

set surv [find_macro $sram_surv]
set surv_width [expr {double([[$surv getMaster] getWidth]) / $micron}]
set surv_left  [expr {round((($stack_right + $core_right) / 2.0 - $surv_width / 2.0) / $site_width) * $site_width}]
place_at $surv $surv_left $core_bottom MX

# Rows stop a halo short of every macro. The space above the stack is too
# thin for useful rows and is blocked whole.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
if {$north_rest > 0} {
    odb::dbBlockage_create $block [expr {round($core_left * $micron)}] [expr {round(($core_top - $north_rest) * $micron)}] \
        [expr {round(($stack_right + $macro_halo) * $micron)}] [expr {round($core_top * $micron)}]
}

# Each channel is a fence for the registers and buffers of its macro pair.
# Its edges snap inward to whole sites and rows: a fence that splits a site
# or a row let R12's legalization leave cells across its edge, members and
# others alike.
set channel_boxes {}
set fence_right [expr {$core_left + floor(($stack_right - $core_left) / $site_width + 1e-6) * $site_width}]
foreach name {A B C} {upper lower} {0 1 2 3 4 5} {
    set top    [expr {[[[lindex $stack $upper] getBBox] yMin] / double($micron) - $macro_halo}]
    set bottom [expr {[[[lindex $stack $lower] getBBox] yMax] / double($micron) + $macro_halo}]
    set top    [expr {$core_bottom + floor(($top - $core_bottom) / $row_height + 1e-6) * $row_height}]
    set bottom [expr {$core_bottom + ceil(($bottom - $core_bottom) / $row_height - 1e-6) * $row_height}]
    lappend channel_boxes [list $name $core_left $bottom $fence_right $top]
}
channel_create $channel_boxes
foreach name {A B C} {
    utl::report "Channel $name: [llength [[$block findGroup channel_$name] getInsts]] cells in its fence"
}

# The first site east of each fence is blocked, so that no cell can stand
# across the fence's edge. Antenna repair legalizes its diodes with the
# fences lifted, and in R12 two of them were left across fence A's edge.
foreach box $channel_boxes {
    lassign $box name x_min y_min x_max y_max
    odb::dbBlockage_create $block [expr {round($x_max * $micron)}] [expr {round($y_min * $micron)}] \
        [expr {round(($x_max + $site_width) * $micron)}] [expr {round($y_max * $micron)}]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set corner_group  [ports {clk cfg_clk rst_n cfg_rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set west_group    [ports {s_axis_*}]
set east_group    [ports {m_axis_*}]
set south_group   [ports {s_axil_*}]

set stack_bottom  [expr {$core_bottom + $base}]
set middle        [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names $corner_group -region bottom:[expr {$core_left}]-[expr {$corner_pins - 10.0}]
set_io_pin_constraint -pin_names $west_group   -region left:[expr {$core_bottom + 20.0}]-[expr {$stack_bottom - 20.0}]
set_io_pin_constraint -pin_names $east_group   -region right:[expr {$middle - 120.0}]-[expr {$middle + 120.0}]
set_io_pin_constraint -pin_names $south_group  -region bottom:[expr {$corner_pins + 20.0}]-[expr {$surv_left - 20.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "floorplan: [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

write_db $build_dir/1_floorplan.odb
