# ============================================================================
# eco_paths.tcl
# Slack of the paths that a metal-only change touches
# ============================================================================

# One corner and one mode a session, timed like sign-off: the corner's
# libraries, the sign-off extraction, propagated clocks and on-chip
# variation. Each path is given as a label and report_checks arguments, and
# a path that is not found is written as such, never as a slack.

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
cd $::env(ROOT)
source $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(SPEF_FILE)

set out [open $::env(OUT_FILE) w]
foreach {label arguments} $::env(PATHS) {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $out [join [list $label $::env(MODE) $::env(CORNER) $delay none - -] "\t"]
            continue
        }
        set path [lindex $paths 0]
        puts $out [join [list $label $::env(MODE) $::env(CORNER) $delay \
            [format %.3f [sta::time_sta_ui [$path slack]]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]] "\t"]
    }
}
close $out
