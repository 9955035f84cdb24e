# ============================================================================
# path_report.tcl
# Worst paths, loop and shift slack of the final layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 5_route.sdc
source [file join [file dirname [info script]] .. flow modes.tcl]
source [file join [file dirname [info script]] .. flow util.tcl]
source [file join [file dirname [info script]] .. flow corner_parasitics.tcl]
set_mode func

set out $::env(PATHS_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $out/setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $out/hold_fast.rpt

# ----------------------------------------------------------------------------
# Read-modify-write loops
# ----------------------------------------------------------------------------

# Each loop ends at its own registers and at the write pins of its SRAM
set loops {
    accumulators {u_core.u_datapath.u_lane*.*/D u_core.u_datapath.u_lane*.g_sram.acc_*.u_macro/*_DIN*}
    integrator   {u_core.u_datapath.u_pi.*/D u_core.u_datapath.u_pi.integ.u_macro/A_DIN*}
    decoupler    {u_core.u_datapath.u_dec.*/D}
}
set report [open $out/rmw.rpt w]
puts $report [format "%-14s %10s  %s" loop "setup (ns)" endpoint]
foreach {loop patterns} $loops {
    set pins [get_pins -quiet $patterns]
    if {[llength $pins] == 0} {
        utl::error FLW 990 "no endpoint matches the $loop loop"
    }
    set path [lindex [find_timing_paths -scenes slow -path_delay max -to $pins -sort_by_slack] 0]
    puts $report [format "%-14s %10.3f  %s" $loop [get_property $path slack] \
                      [get_full_name [get_property $path endpoint]]]
}
close $report

# ----------------------------------------------------------------------------
# Host clock branches
# ----------------------------------------------------------------------------

# Register clock arrival on the receive and transmit sides, and the worst
# paths that each side's timing enters
set host_registers [all_registers -clock host_rx_clk]
set receive  [get_cells -quiet u_core.u_host_rx.*]
set transmit [get_cells -quiet u_core.u_host_tx.*]
set report [open $out/host_clock.rpt w]
foreach {label pins} [list receive [get_pins -quiet u_core.u_host_rx.*/CLK] \
                           transmit [get_pins -quiet u_core.u_host_tx.*/CLK]] {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    if {[llength $arrivals] == 0} {
        utl::error FLW 991 "no $label register of the host link"
    }
    puts $report [format "%-40s %8.3f %8.3f" "$label register clock, slow (min, max)" \
                      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts $report [format "%-40s %8s %8s" "" setup hold]
puts $report [format "%-40s %8s %8s" "host_rx_data to registers" \
                  [worst slow max -from [get_ports {host_rx_data[*]}]] [worst fast min -from [get_ports {host_rx_data[*]}]]]
puts $report [format "%-40s %8s %8s" "host registers to host registers" \
                  [worst slow max -from $host_registers -to $host_registers] \
                  [worst fast min -from $host_registers -to $host_registers]]
puts $report [format "%-40s %8s %8s" "receive side to transmit side" \
                  [worst slow max -from $receive -to $transmit] [worst fast min -from $receive -to $transmit]]
puts $report [format "%-40s %8s %8s" "registers to host_tx_data" \
                  [worst slow max -to [get_ports {host_tx_data[*]}]] [worst fast min -to [get_ports {host_tx_data[*]}]]]
close $report

# ----------------------------------------------------------------------------
# Shift mode beyond the input latch
# ----------------------------------------------------------------------------

# The input latch borrows from its open phase whatever scan_in needs, so its
# own setup slack is zero by construction. The margin of the mode lies in the
# paths out of the latch and in every path that does not end at it.
set_mode shift
set latch [get_cells scan_lockup_input]
set others "none"
foreach path [find_timing_paths -scenes shift_slow -path_delay max -group_path_count 20 \
                  -endpoint_path_count 1 -sort_by_slack] {
    if {[get_full_name [get_property $path endpoint]] ne "scan_lockup_input/D"} {
        set others [format %.3f [get_property $path slack]]
        break
    }
}
set report [open $out/shift.rpt w]
puts $report [format "%-44s %8s" "shift, slow" setup]
puts $report [format "%-44s %8s" "scan_in to the input latch" [worst shift_slow max -to $latch]]
puts $report [format "%-44s %8s" "input latch to the first flip-flop" [worst shift_slow max -from $latch]]
puts $report [format "%-44s %8s" "worst path not ending at the input latch" $others]
close $report

