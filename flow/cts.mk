# ============================================================================
# cts.mk
# Clock tree settings for biwa_cac
# ============================================================================

# ----------------------------------------------------------------------------
# Feeds and trees
# ----------------------------------------------------------------------------

export CLOCK_FEED_CELL         =  sg13g2_buf_16
export CLOCK_LEAF_CELL         =  sg13g2_buf_8
export CLOCK_BALANCE_CELL      =  sg13g2_buf_4
export CLOCK_BALANCE_STAGES    =  12
export CTS_CLUSTER_SIZE        =  8
export CTS_MAX_SKEW            =  0.3

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# The clock tree script takes the place of the stock tree step and its
# repair. Hold into the SRAMs needs 0.1 ns in hand at the fast corner. The
# names are the stage's own, so that the earlier stages keep their defaults.
export SHIFT_SDC               =  $(abspath $(FLOW_DIR)../constraints/shift.sdc)
export CAPTURE_SDC             =  $(abspath $(FLOW_DIR)../constraints/capture.sdc)
export CTS_SETUP_MARGIN        =  0.0
export CTS_HOLD_MARGIN         =  0.1
