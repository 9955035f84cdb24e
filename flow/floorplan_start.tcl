# ============================================================================
# floorplan_start.tcl
# Core size and kept cells before the floorplan
# ============================================================================

source [file join [file dirname [info script]] core_size.tcl]

# The floorplan drops dead logic and then deletes and re-creates every tie
# cell near its loads. Each metal revision bit needs its own pair of tie
# cells, the unused one with an open output, so both stay untouched.
set revision_ties [get_cells -quiet *u_metal_revision*]
if {[llength $revision_ties] != 8} {
    utl::error FLW 950 "[llength $revision_ties] metal revision tie cells instead of 8"
}
set_dont_touch $revision_ties
