# ============================================================================
# stage_report.tcl
# Timing, clocks and layout export of one stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] util.tcl]
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set out    $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out

# The final stage writes its DEF itself, ahead of extraction, which drops
# the router's patches.
if {$::env(STAGE_PARASITICS) ne "extraction"} {
    write_def $out/$design.def
}

source [file join [file dirname [info script]] modes.tcl]
switch $::env(STAGE_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction     { source [file join [file dirname [info script]] corner_parasitics.tcl] }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $out/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $out/hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 10 > $out/hold_slow.rpt
report_checks -corner fast -path_delay max -group_path_count 10 > $out/setup_fast.rpt
report_checks -corner shift_fast -path_delay min -group_path_count 10 > $out/hold_shift_fast.rpt
report_checks -corner shift_slow -path_delay min -group_path_count 10 > $out/hold_shift_slow.rpt
report_checks -corner capture_fast -path_delay min -group_path_count 10 > $out/hold_capture_fast.rpt
report_checks -corner capture_slow -path_delay min -group_path_count 10 > $out/hold_capture_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc total_negative {scene delay} {
    set total 0.0
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [format %.3f $total]
}

set summary [open $out/summary.rpt w]
puts $summary [format "%-36s %10s %10s" "" "wns (ns)" "tns (ns)"]
foreach {scene delay label} {slow max setup fast max setup fast min hold slow min hold
                             shift_slow max "shift setup" shift_fast min "shift hold"
                             shift_slow min "shift hold" capture_slow max "capture setup"
                             capture_fast min "capture hold" capture_slow min "capture hold"} {
    puts $summary [format "%-36s %10s %10s" "$label, $scene" [worst $scene $delay] \
                       [total_negative $scene $delay]]
}
puts $summary ""
foreach clock [all_clocks] {
    set registers [all_registers -clock [get_name $clock]]
    if {[llength $registers] == 0} {
        continue
    }
    puts $summary [format "%-36s %10s" "setup to [get_name $clock] registers" \
                       [worst slow max -to $registers]]
    puts $summary [format "%-36s %10s" "hold to [get_name $clock] registers" \
                       [worst fast min -to $registers]]
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
}
if {[llength $macro_pins] > 0} {
    puts $summary [format "%-36s %10s" "hold to SRAM inputs, fast" [worst fast min -to $macro_pins]]
}
foreach {label ports} [list "host_tx_data" [get_ports host_tx_data*] \
                           "dac outputs" [get_ports {dac_data* dac_frame}]] {
    puts $summary [format "%-36s %10s" "setup to $label, slow" [worst slow max -to $ports]]
    puts $summary [format "%-36s %10s" "hold to $label, fast" [worst fast min -to $ports]]
}
close $summary

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

report_clock_skew -corner slow > $out/clock_skew.rpt
report_clock_skew -corner fast >> $out/clock_skew.rpt
report_clock_latency -corner slow > $out/clock_latency.rpt
report_clock_latency -corner fast >> $out/clock_latency.rpt

# Spread of the late arrivals at the slow corner, with and without the SRAM
# clock pins, which the tree builder clocks earlier than the registers.
set spread [open $out/clock_spread.rpt w]
puts $spread [format "%-14s %-10s %8s %8s %8s %8s" clock sinks count early late spread]
foreach clock [all_clocks] {
    set pins [all_registers -clock [get_name $clock] -clock_pins]
    if {[llength $pins] == 0} {
        continue
    }
    foreach kind {all registers} {
        set early 1e9
        set late -1e9
        set count 0
        foreach pin $pins {
            if {$kind eq "registers" && [string match "RM_*" [get_property [get_property $pin instance] ref_name]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            set early [expr {min($early, $arrival)}]
            set late  [expr {max($late, $arrival)}]
            incr count
        }
        puts $spread [format "%-14s %-10s %8d %8.3f %8.3f %8.3f" [get_name $clock] $kind $count \
                          $early $late [expr {$late - $early}]]
    }
}
close $spread

# ----------------------------------------------------------------------------
# Export
# ----------------------------------------------------------------------------

report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
