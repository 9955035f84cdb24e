# ============================================================================
# corner_parasitics.tcl
# Extracted parasitics of each timing corner
# ============================================================================

# Each scene reads its own corner's extraction of the final layout, whose
# capacitance is scaled as the sign-off timing scales it. The router's own
# extraction would count the metal of cell pins and the pad nets, which
# sign-off leaves out.
foreach corner $::env(CORNERS) {
    set spef [file join $::env(SPEF_DIR) $::env(DESIGN_NAME)_$corner.spef]
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
    read_spef -corner capture_$corner $spef
}
