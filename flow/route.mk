# ============================================================================
# route.mk
# Routing and fill settings for biwa_cac
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL          =  $(FLOW_DIR)route_prepare.tcl
export SRAM_DIODE_CELL               =  sg13g2_antennanp

# Hold keeps the SRAMs' margin in the repair after global route, and slew
# and load keep a margin in percent for the sign-off extraction, in the
# repairs after global and detailed routing alike.
export ROUTE_HOLD_MARGIN             =  $(CTS_HOLD_MARGIN)
export ROUTE_SLEW_MARGIN             =  15
export ROUTE_CAP_MARGIN              =  15
export MAX_REPAIR_ANTENNAS_ITER_GRT  =  5

# The pass on each corner's extraction after routing keeps the flow's
# remaining difference from sign-off at the fast corner and the SRAMs' hold
# at -40 C, whose fast views are at -55 C; the specification derives it.
export ROUTE_HOLD_PASS_MARGIN        =  0.06

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT  =  5
export POST_DETAIL_ROUTE_TCL         =  $(FLOW_DIR)route_hold.tcl

# Plain fill only, since the decap cells break Metal1 spacing (M1.b).
export FILL_CELLS                    =  sg13g2_fill_2 sg13g2_fill_1
