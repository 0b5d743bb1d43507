# ===========================================================================
# synth.tcl  Yosys synthesis of acic
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
yosys -import

set slow_libs    [corner_libs slow]
set cell_lib     [lindex $slow_libs 0]
set liberty_args [concat {*}[lmap lib $slow_libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------
foreach lib $slow_libs {
    read_liberty -lib $lib
}

set sources [lsort [glob -directory $rtl_dir *.sv]]
read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS \
    -j $threads {*}$sources
setattr -unset init
hierarchy -check -top $design

# Each ACS lane has its own copies of the path-metric read selects and of
# the branch-stage phase, and the branch unit's multiplies their own copies
# of its sample, to keep the fanout low. Equal registers would be merged.
# The reader gives registers with a reset as $aldff cells, which must be
# kept too.
setattr -set keep 1 w:lane_read_select w:lane_initial_select w:lane_branch_phase w:dot_sample w:branch_phase w:cycle %u %u %u %u %u %ci1 t:\$dff t:\$adff t:\$aldff t:\$dffe t:\$adffe %u %u %u %u %i

# ---------------------------------------------------------------------------
# Coarse synthesis, one module per top-level unit
# ---------------------------------------------------------------------------
# The units directly under the top keep their hierarchy until mapping is
# done, so that cells can be counted by unit. The reader names each module
# after its instance path (module$acic.instance).
set units {}
foreach line [split [tee -q -s result.string ls] "\n"] {
    if {[regexp {^\s+(\w+)\$(\w+)\.(\w+)$} $line -> type top instance] && $top eq $design} {
        dict set units $instance [string trim $line]
    }
}
dict for {instance module} $units {
    setattr -mod -set keep_hierarchy 1 $module
}

synth -top $design -flatten -booth -run :fine

# ---------------------------------------------------------------------------
# Fine synthesis and mapping
# ---------------------------------------------------------------------------
synth -top $design -booth -run fine:check
opt -purge

# Flops take the names of the registers they hold, so that equivalence
# checking can pair them with the RTL.
splitnets
yosys rename -wire {t:$_*DFF*}

dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# The area-oriented ABC script maps faster logic with this kit than the
# default delay script does.
set abc_file $build_dir/abc_$abc_script.script
set script [open $abc_file w]
if {$abc_script eq "area"} {
    puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
} else {
    puts $script "strash\n&get -n\n&st\n&dch\n&nf\n&put\ntopo\nstime -c\nupsize -c\ndnsize -c"
}
close $script
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $abc_driver\nset_load $abc_load_ff"
close $constraint
abc -script $abc_file -D [expr {round(7.30 * 1000)}] -constr $constraint_file \
    {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------
set cell_area {}
set handle [open $cell_lib]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} { set current $name }
    if {[regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area] && [info exists current]} {
        dict set cell_area $current $area
        unset current
    }
}
close $handle

set module_cells {}
foreach line [split [tee -q -s result.string stat] "\n"] {
    if {[regexp {^=== (.+) ===$} $line -> module]} continue
    if {[regexp {^\s+(\d+)\s{3}(\S+)$} $line -> count type]} {
        dict set module_cells $module $type $count
    }
}

proc unit_figures {module} {
    set figures {0 0 0 0.0 0.0}
    dict for {type count} [dict get $::module_cells $module] {
        lassign $figures cells flops macros area scan_area
        if {[string match RM_IHPSG13_* $type]} {
            incr macros $count
        } elseif {[dict exists $::cell_area $type]} {
            incr cells $count
            set size [dict get $::cell_area $type]
            set area [expr {$area + $count * $size}]
            if {[dict exists $::scan_twins $type]} {
                incr flops $count
                set size [dict get $::cell_area [dict get $::scan_twins $type]]
            }
            set scan_area [expr {$scan_area + $count * $size}]
        }
        set figures [list $cells $flops $macros $area $scan_area]
    }
    return $figures
}

set table [open $report_dir/synth_units.txt w]
puts $table [format "%-20s %-24s %8s %7s %7s %12s %12s" unit module cells flops macros area_um2 scan_area_um2]
set totals {0 0 0 0.0 0.0}
foreach unit [concat [lsort [dict keys $units]] [list $design]] {
    set module [expr {$unit eq $design ? $design : [dict get $units $unit]}]
    lassign [unit_figures $module] cells flops macros area scan_area
    puts $table [format "%-20s %-24s %8d %7d %7d %12.1f %12.1f" $unit [lindex [split $module $] 0] $cells $flops $macros $area $scan_area]
    set totals [lmap total $totals value [list $cells $flops $macros $area $scan_area] {expr {$total + $value}}]
}
puts $table [format "%-20s %-24s %8d %7d %7d %12.1f %12.1f" total {} {*}$totals]
close $table
log [read [set handle [open $report_dir/synth_units.txt]]]
close $handle

# ---------------------------------------------------------------------------
# Flatten and write
# ---------------------------------------------------------------------------
dict for {instance module} $units {
    setattr -mod -unset keep_hierarchy $module
}
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
