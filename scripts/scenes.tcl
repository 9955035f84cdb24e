# ============================================================================
# scenes.tcl
# Final layout timed in several modes and corners
# ============================================================================

# The caller sets modes, corners, libs(CORNER) and spef(CORNER). Each mode
# reads its constraints from SDC_MODE, and each scene is MODE_CORNER.
foreach scene_corner $corners {
    foreach lib $libs($scene_corner) {
        read_liberty $lib
    }
}
read_db $::env(FINAL_ODB)

foreach scene_mode $modes {
    read_sdc -mode $scene_mode $::env(SDC_[string toupper $scene_mode])
    set_mode $scene_mode
    set_propagated_clock [all_clocks]
}
foreach scene_corner $corners {
    read_spef -name $scene_corner $spef($scene_corner)
}
set scenes {}
foreach scene_mode $modes {
    foreach scene_corner $corners {
        define_scene ${scene_mode}_$scene_corner -mode $scene_mode -liberty $libs($scene_corner) \
            -spef $scene_corner
        lappend scenes ${scene_mode}_$scene_corner
    }
}
