# ============================================================================
# gap_paths.tcl
# Setup paths of the final layout near a core period
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 5_route.sdc
source [file join [file dirname [info script]] .. flow modes.tcl]
read_spef $::env(SPEF_FILE)
set_mode func

# One line per endpoint at the slow corner, worst first
set out [open $::env(GAP_FILE) w]
puts $out [join {slack startpoint endpoint launch capture} \t]
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $::env(SLACK_MAX) -sort_by_slack] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $out [join [list [format %.4f [get_property $path slack]] \
                         [get_full_name [get_property $path startpoint]] \
                         [get_full_name [get_property $path endpoint]] \
                         [expr {$launch eq "" ? "-" : [get_name $launch]}] \
                         [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
}
close $out
