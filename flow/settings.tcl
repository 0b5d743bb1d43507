# ===========================================================================
# settings.tcl  Kit paths, corners and stage settings of acic
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and folders
# ---------------------------------------------------------------------------
set design       acic
set flow_dir     [file normalize [file dirname [info script]]]
set project_dir  [file dirname $flow_dir]
set build_dir    [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_dir/build/$design"}]]
set rtl_dir      [file normalize [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$project_dir/rtl"}]]
set report_dir   $build_dir/reports
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# The release whose flow runs. Release 1.0's flow is frozen: its stages
# read no setting that a later release changes. From release 2.0 on, the
# base-flow fixes of run records R19 and R20 and the clock tree planned
# for power (specification, section 9) apply.
set flow_release [expr {[info exists ::env(FLOW_RELEASE)] ? $::env(FLOW_RELEASE) : "1.0"}]
if {$flow_release ni {1.0 2.0}} {
    error "settings: FLOW_RELEASE $flow_release is neither 1.0 nor 2.0"
}
file mkdir $build_dir $report_dir

set func_sdc     $project_dir/constraints/acic_func.sdc
set shift_sdc    $project_dir/constraints/acic_shift.sdc

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir     $kit_dir/sg13g2_stdcell
set sram_dir     $kit_dir/sg13g2_sram

set tech_lef     $cell_dir/lef/sg13g2_tech.lef
set cell_lef     $cell_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_lefs    [lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}]

# Corners: the slow one sets timing, the fast one hold. The SRAMs have no
# -40 C view, so their -55 C view stands in at the fast corner.
set corners      {slow fast}
set corner_cells [dict create \
    slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    typ  $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set corner_srams [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]

proc corner_libs {corner} {
    set libs [list [dict get $::corner_cells $corner]]
    foreach master $::sram_masters {
        lappend libs $::sram_dir/lib/${master}_[dict get $::corner_srams $corner].lib
    }
    return $libs
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
set site         CoreSite
set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}
set buffer_cell  {sg13g2_buf_1 A X}

# The explicit clock gates stay in the netlist; no tool may add more of
# them. The probe-like sighold and the drive-2 reset flop are kept out as
# in the kit's own flow settings.
set dont_use     {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Every flop and its scan twin
set scan_twins   [dict create \
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set abc_script   [expr {[info exists ::env(ABC_SCRIPT)] ? $::env(ABC_SCRIPT) : "area"}]
set abc_driver   sg13g2_buf_4

set abc_load_ff  6.0

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set utilization  0.53
set aspect       1.5
set margin_x     11.52
set margin_y     11.34

# Outline fixed at RTL freeze, in um
set frozen_die_width  2007.36
set frozen_die_height 1338.12

set sram_stack   {u_burst0 u_burst1 u_burst2 u_burst3 u_burst4 u_burst5}
set sram_coef    u_coef
set sram_surv    u_surv
set channel_min  60.0
set channel_max  110.0
set base_min     150.0
set base_max     220.0
set macro_halo   10.0
set channel_density 50.0
set corner_pins  100.0

# Back-to-back burst SRAMs face each other with their top edges, where the
# kit layout draws NWell up to the boundary and Metal2 within 25 nm of it.
# Abutted, the Metal2 breaks M2.b. Set apart, the NWells need 0.62 um on
# one net (NW.b) and 1.8 um on different nets (NW.b1). The floorplan
# rounds this up to whole rows.
set sram_gap     1.8

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width       0.44
set strap_m5_width   2.2
set strap_m5_pitch   75.6
set strap_m5_offset  20.79
set strap_tm1_width  2.2
set strap_tm1_pitch  75.6
set sram_m5_width    2.2
set sram_m5_pitch    22.68

# ---------------------------------------------------------------------------
# Placement and routing layers
# ---------------------------------------------------------------------------
set signal_layers    {Metal2 Metal5}
set clock_layers     {Metal3 Metal5}
set power_layers     {Metal1 Metal5 TopMetal1}
set place_density    [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.65}]
set layer_adjustment [dict create Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15]

# ---------------------------------------------------------------------------
# Repair margins
# ---------------------------------------------------------------------------
# Release 1.0's ECO left 35 ps of hold at sign-off. From release 2.0 on the
# goals ask for 34 ps of setup and 40 ps of hold at sign-off, so every
# repair aims above them.
set hold_margin     [expr {$flow_release eq "1.0" ? 0.03 : 0.05}]
set eco_setup_margin [expr {$flow_release eq "1.0" ? 0.02 : 0.06}]
set eco_hold_margin  [expr {$flow_release eq "1.0" ? 0.02 : 0.05}]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chain index and its clock port; no chain crosses a domain
set scan_chain_clocks [dict create 0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 cfg_clk]
set scan_chain_file   $build_dir/scan_chains.txt

# ---------------------------------------------------------------------------
# OpenROAD sessions
# ---------------------------------------------------------------------------
# Wire parasitics per layer, from the kit's calibration for OpenROAD at
# nominal RC. Sign-off extracts the slow corner with the kit's rules at
# 1.12 times their capacitance and the fast corner at 0.88 times, with
# resistance unscaled, so the estimates scale capacitance alike. Vias take
# the technology LEF's resistance per cut, which sign-off also uses, not
# the calibration's tenth of it.
set layer_rc [dict create \
    Metal1 {8.54576e-03 1e-10} \
    Metal2 {2.53519e-03 1.69121e-04} \
    Metal3 {1.54329e-03 1.82832e-04} \
    Metal4 {6.31424e-04 1.66454e-04} \
    Metal5 {6.84051e-04 8.57431e-05}]
set via_resistance [dict create Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3]
set signal_wire_rc {2.07259e-03 1.73072e-04}
set clock_wire_rc  {2.48603e-03 1.44812e-04}
set corner_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set_thread_count $::threads
}

# Reads the functional SDC with the test inputs free, and stops on any
# warning from it, such as a name that matches nothing.
proc read_constraints {} {
    set ::acic_merged_modes 1
    utl::teeStringBegin
    read_sdc $::func_sdc
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-\d+\][^\n]*} $messages warning]} {
        error "constraints: $warning"
    }

    # Scan enable setup is judged in the shift mode at 40 ns. The flow
    # leaves scan_en free only so that hold repair sees the shift paths.
    set_false_path -setup -from [get_ports scan_en]
    foreach name [sta::scenes] {
        set scale [dict get $::corner_cap_scale $name]
        dict for {layer rc} $::layer_rc {
            set_layer_rc -corner $name -layer $layer \
                -resistance [lindex $rc 0] -capacitance [expr {[lindex $rc 1] * $scale}]
        }
        dict for {via resistance} $::via_resistance {
            set_layer_rc -corner $name -via $via -resistance $resistance
        }
        set_wire_rc -corner $name -signal \
            -resistance [lindex $::signal_wire_rc 0] -capacitance [expr {[lindex $::signal_wire_rc 1] * $scale}]
        set_wire_rc -corner $name -clock \
            -resistance [lindex $::clock_wire_rc 0] -capacitance [expr {[lindex $::clock_wire_rc 1] * $scale}]
    }
}

# Stops on unclocked registers, unconstrained endpoints, missing port
# delays, combinational loops and multiply clocked registers.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        error "check_setup: [lindex [split $messages \n] 0]"
    }
}
