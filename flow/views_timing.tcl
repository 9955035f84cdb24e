# ============================================================================
# views_timing.tcl
# Liberty model of the chip at one corner and mode
# ============================================================================

set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set mode   $::env(MODE)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(LAYOUT_SPEF)

# The constraints leave out the board's driving cell, which the model would
# otherwise count into every arc from the clock ports. The integrator's own
# constraints bring the driver back.
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_${mode}_${corner} -cell_name $design \
    $::env(VIEWS_DIR)/lib/${design}_${mode}_${corner}.lib
