# ============================================================================
# views_spef.tcl
# Parasitics of the final layout at each corner
# ============================================================================

# A routed layout is read as DEF where the router's database can't be read
if {[info exists ::env(DEF_FILE)]} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
} else {
    read_db $::env(FINAL_ODB)
}

# Nominal extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The rules are nominal only, so the maximum and minimum RC corners are the
# nominal ground and coupling capacitance scaled, with resistance as
# extracted, as the sign-off command takes them. adjust_rc scales from the
# extraction, not from its last call, so the corners can follow in any order.
foreach {corner scale} $::env(CORNER_SCALES) {
    adjust_rc -res_factor 1.0 -gndc_factor $scale -cc_factor $scale
    write_spef $::env(SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
    puts "views_spef: $corner, capacitance times $scale"
}
