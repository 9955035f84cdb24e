# ============================================================================
# route_hold.tcl
# Hold repair on each corner's extraction after routing
# ============================================================================

# Setup and limits are repaired first, on the slow corner's capacitance
source [file join [file dirname [info script]] .. tools route_repair.tcl]

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------

# Each corner's extraction below must see every net whole
source [file join [file dirname [info script]] route_opens.tcl]
set opens_dir $::env(RESULTS_DIR)/route_opens
reroute_open_nets $opens_dir

# ----------------------------------------------------------------------------
# Extraction at each corner
# ----------------------------------------------------------------------------

# The router extracts one model for every corner, which is optimistic for
# hold at the fast corner. The routed layout is extracted again by OpenRCX,
# as sign-off extracts it, and each scene reads its own corner's file.
set hold_dir $::env(RESULTS_DIR)/route_hold
file delete -force $hold_dir
file mkdir $hold_dir
write_def $hold_dir/$::env(DESIGN_NAME).def

set corner_scales {}
foreach corner $::env(CORNERS) {
    lappend corner_scales $corner $::env(CAP_SCALE_[string toupper $corner])
}
exec env LEF_FILES=$::env(HOLD_LEFS) DEF_FILE=$hold_dir/$::env(DESIGN_NAME).def \
    RCX_RULES=$::env(HOLD_RCX_RULES) SPEF_DIR=$hold_dir CORNER_SCALES=$corner_scales \
    openroad -no_init -threads $::env(NUM_CORES) -exit \
    [file join [file dirname [info script]] views_spef.tcl] > $hold_dir/spef.log 2>@1

set ::env(SPEF_DIR) $hold_dir
source [file join [file dirname [info script]] corner_parasitics.tcl]

# ----------------------------------------------------------------------------
# Test-mode offset
# ----------------------------------------------------------------------------

# The new buffers sit at their muxes, so their short nets go without
# parasitics until the route below
source [file join [file dirname [info script]] util.tcl]
set offset_stage      route
set offset_parasitics {}
source [file join [file dirname [info script]] test_offset.tcl]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Only ends under the margin get cells. The margin is the flow's remaining
# difference from sign-off at the fast corner, SRAM views included, which
# the specification derives.
set scenes {}
foreach mode {{} shift_ capture_} {
    foreach corner $::env(CORNERS) {
        lappend scenes $mode$corner
    }
}
set hold_report [open $::env(REPORTS_DIR)/route_hold.rpt w]
puts $hold_report [format "%-16s %8s %8s" scene before after]
foreach scene $scenes {
    set hold_before($scene) [worst $scene min]
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_PASS_MARGIN) -hold_missed_only
foreach scene $scenes {
    puts $hold_report [format "%-16s %8s %8s" $scene $hold_before($scene) [worst $scene min]]
}
close $hold_report

detailed_placement
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -or_seed $::env(OR_SEED)
reroute_open_nets $opens_dir
