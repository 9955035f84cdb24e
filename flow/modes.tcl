# ============================================================================
# modes.tcl
# Functional, shift and capture modes, each at every corner
# ============================================================================

# The functional constraints are read again under a mode of their own, which
# takes the place of the default mode, and each test mode gets a scene at
# each corner. Repairs then see the hold of the scan paths and of the paths
# between trees, which only the test modes time.
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
read_sdc -mode capture $::env(CAPTURE_SDC)
foreach mode {shift capture} {
    foreach corner $::env(CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
}
foreach mode {capture shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
