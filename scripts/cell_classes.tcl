# ===========================================================================
# cell_classes.tcl  Instance counts and areas by cell class
# ===========================================================================
# DB=build/acic/3_place.odb openroad -no_splash -exit scripts/cell_classes.tcl

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
    puts stderr "cell_classes: set DB to an existing database"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Names given by the tools
# ---------------------------------------------------------------------------
# Every inserted cell is known by its name, which is a tool's prefix and
# counter. A cell whose name fits no rule fails the run, so that a new
# insertion step gets a class before its cells are counted.

# Repair cells, by prefix, and the step that names them
set repair_steps [dict create \
    place      "global_placement -timing_driven" \
    gain       "repair_design gain buffering" \
    fanout     "repair_design max fanout" \
    wire       "repair_design driver slew, cap" \
    load_slew  "repair_design load slew" \
    max_cap    "repair_design max cap" \
    max_length "repair_design max wire length" \
    rebuffer   "repair_timing rebuffering" \
    split      "repair_timing load splitting" \
    clone      "repair_timing gate cloning" \
    input      "buffer_ports inputs" \
    output     "buffer_ports outputs" \
    mouth      "channel mouth buffers" \
    extracted  "ECO buffers on extracted misses"]

# Clock tree: the tree builder, and the trunks, splits, gate delays and
# SRAM clock buffers of cts.tcl
set clock_names {
    {^clkbuf_}
    {^clkload\d+$}
    {^delaybuf_\d+_?$}
    {^(cfg_)?clk_trunk_buffer_\d+$}
    {^(cfg_)?clk_trunk_\w+_feeder$}
    {^(cfg_)?clk_balance_buffer_\d+$}
    {^clock_split_buffer_\d+$}
    {^clock_gate_delay_\d+$}
    {\.u_macro_clock_buffer_\d+$}
    {^(cfg_)?clk_(gate_)?tap_buffer_\d+$}
    {^clock_delay_buffer_\d+$}
    {^clock_skew_buffer_\d+$}
    {\.u_cell_part\d+$}
}

# Hold repair names its cells hold<N>, the ECO its own eco_hold<N>.
set hold_name   {^(eco_)?hold_?\d+$}
set delay_cell  {^sg13g2_dlygate}

# Synthesized cells carry Yosys names (_<N>_, or a register name with $),
# except the kit cells instantiated by hand in the RTL wrappers.
set logic_names {
    {(^|\.)_\d+_$}
    {\$}
    {(^|\.)u_cell$}
}
set scan_name   {^scan_out_buffer_\d+$}

# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A tie cell has a single signal pin, its output.
proc is_tie {master} {
    set inputs  0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        } else {
            incr inputs
        }
    }
    return [expr {$outputs == 1 && $inputs == 0}]
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Returns the class and, for repair cells, the prefix.
proc classify {inst} {
    global repair_steps clock_names hold_name delay_cell logic_names scan_name
    set master [$inst getMaster]
    set type   [$master getType]
    set name   [$inst getName]
    set leaf   [lindex [split $name .] end]

    if {[$master isBlock]} { return sram }
    if {$type eq "CORE_SPACER"} { return filler }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} { return tap }
    if {$type eq "CORE_ANTENNACELL"} { return antenna }
    if {[is_tie $master]} { return tie }
    if {[regexp $hold_name $leaf] || [regexp $delay_cell [$master getName]]} { return hold }
    if {[matches_any $clock_names $name]} { return clock }

    if {[regexp {^channel_mouth_[A-C]_\d+$} $name]} { return [list repair mouth] }
    if {[regexp {^extracted_buffer_\d+$} $name]} { return [list repair extracted] }

    # The resizer names its buffers the same on a clock net, where only
    # clock net repair puts them.
    if {[regexp {^([a-z_]+?)_?\d+$} $leaf -> prefix] && [dict exists $repair_steps $prefix]} {
        if {[drives_clock $inst]} {
            return clock
        }
        return [list repair $prefix]
    }
    if {[regexp $scan_name $name]} { return scan }
    if {[matches_any $logic_names $name]} { return logic }
    return {}
}

set classes {sram logic tie repair clock hold antenna filler tap scan}
foreach class $classes {
    set count($class) 0
    set area($class)  0.0
}
set unclassified {}
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [classify $inst] class prefix
    if {$class eq ""} {
        lappend unclassified "[$inst getName] ([$master getName])"
        continue
    }
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
    if {$prefix ne ""} {
        incr prefix_count($prefix)
        set prefix_area($prefix) [expr {[info exists prefix_area($prefix)] ? $prefix_area($prefix) + $cell_area : $cell_area}]
    }
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
# Shares are of the standard-cell area without fillers and decaps, the same
# base as the hold-buffer limit.
set labels [dict create \
    sram    "SRAM macros" \
    logic   "logic (synthesized)" \
    tie     "tie cells" \
    repair  "repair buffers" \
    clock   "clock tree" \
    hold    "hold buffers, delay cells" \
    antenna "antenna diodes" \
    filler  "fillers, decaps" \
    tap     "taps, endcaps" \
    scan    "scan output buffers"]

set cell_base 0.0
foreach class $classes {
    if {$class ni {sram filler}} {
        set cell_base [expr {$cell_base + $area($class)}]
    }
}
proc share {value} {
    if {$::cell_base == 0} {
        return "-"
    }
    return [format %.2f [expr {100.0 * $value / $::cell_base}]]
}

set row "%-44s %8s %13s %8s"
puts "Cell classes of [file normalize $::env(DB)]"
puts [format $row class cells "area um2" "% cells"]
set total_count 0
set total_area  0.0
foreach class $classes {
    set percent -
    if {$class ni {sram filler}} {
        set percent [share $area($class)]
    }
    puts [format $row [dict get $labels $class] $count($class) [format %.1f $area($class)] $percent]
    if {$class eq "repair"} {
        dict for {prefix step} $repair_steps {
            if {[info exists prefix_count($prefix)]} {
                puts [format $row "  [format %-11s $prefix]$step" $prefix_count($prefix) \
                    [format %.1f $prefix_area($prefix)] [share $prefix_area($prefix)]]
            }
        }
    }
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts [format $row total $total_count [format %.1f $total_area] ""]
puts [format $row "standard cells without fillers" "" [format %.1f $cell_base] 100.00]

# ---------------------------------------------------------------------------
# Unclassified cells
# ---------------------------------------------------------------------------
if {[llength $unclassified] > 0} {
    puts "cell_classes: FAIL, [llength $unclassified] instances fit no class, such as:"
    foreach entry [lrange $unclassified 0 9] {
        puts "  $entry"
    }
    exit 1
}
