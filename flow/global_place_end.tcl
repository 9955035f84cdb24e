# ============================================================================
# global_place_end.tcl
# Spare cells and scan chain after global placement
# ============================================================================

# The spares come first, so that the stitch can leave them out.
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
