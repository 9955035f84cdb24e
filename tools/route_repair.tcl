# ============================================================================
# route_repair.tcl
# Timing repair on extracted wires after detailed route
# ============================================================================

# Setup and the limits are repaired again on extracted wires, which differ
# from the global route's estimate. The extraction takes the slow corner's
# rules, whose capacitance sign-off's setup reads. The repair extracts one
# model for every corner, so hold is left to the pass on each corner's own
# extraction that follows it. One round ends before the second, which
# stopped the router with an internal error (LPN-0009) on this layout.
source [file join [file dirname [info script]] .. flow modes.tcl]
repair_routed_timing -rounds 1 -skip_hold \
    -extract_args [list -ext_model_file $::env(REPAIR_RCX_RULES)] \
    -design_args [list -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)]

# The extraction drops the router's patches, so the route is completed again
# before the database is written.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -or_seed $::env(OR_SEED)
