# ============================================================================
# final.tcl
# Final database, layout and netlists
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set out    $::env(FINAL_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out

# Cells added by the tree, repair and fill get their supplies
global_connect

# The straps across the SRAMs lie on TopMetal1, above every routing layer, so
# they are laid on the routed database, which keeps the placement, clock tree
# and routes that the floorplan's grid gave
if {$::env(SRAM_STRAPS)} {
    source [file join [file dirname [info script]] sram_straps.tcl]
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $out/$design.def

# The logical netlist leaves out cells without logic. The physical one keeps
# every cell, diodes and fill included, for the layout comparison.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} \
    $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v
