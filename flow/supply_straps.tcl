# ============================================================================
# supply_straps.tcl
# Supply straps added after the grid
# ============================================================================

source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] sram_straps.tcl]
