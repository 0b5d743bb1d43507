# ===========================================================================
# abstract.tcl  LEF abstract and netlists of the final block
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $build_dir/6_final.odb

set view_dir $build_dir/views
file mkdir $view_dir

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Every layer that holds a shape is obstructed over the whole die: Metal1 to
# Metal5 for cells, wires and the grid, and TopMetal1 for the straps, which
# are also the supply pins. TopMetal2 holds nothing and stays free for the
# chip.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# The writer gives the signal pins no antenna data, so their gate and
# diffusion areas are added from the routed nets, layer by layer.
exec openroad -no_splash -exit -python $project_dir/scripts/lef_antenna.py \
  $build_dir/6_final.odb $view_dir/$design.lef >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $view_dir/$design.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $view_dir/${design}_pg.v
