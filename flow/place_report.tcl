# ============================================================================
# place_report.tcl
# Placed timing at the slow corner and layout export
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] util.tcl]
load_design $::env(PLACE_ODB) 3_place.sdc

set out    $::env(PLACE_DIR)
file mkdir $out
set design $::env(DESIGN_NAME)
set block  [ord::get_db_block]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

# check_setup lists ports that carry a generated clock and pins bounded only
# by set_max_delay as unconstrained. Those are passed over, and any other
# unconstrained endpoint or unclocked register stops the flow.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set coverage [sta::redirect_string_end]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set faults {}
set section ""
foreach line [split $coverage "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[string match "*unconstrained endpoints*" $section]} {
        if {[lsearch -exact $clock_ports $name] >= 0} {
            continue
        }
        set pins [get_pins -quiet $name]
        set target [expr {[llength $pins] ? $pins : [get_ports -quiet $name]}]
        if {[llength [find_timing_paths -path_delay max -to $target]] > 0} {
            continue
        }
    }
    lappend faults "$section $name"
}
set report [open $out/check_setup.rpt w]
puts $report $coverage
puts $report "faults after exceptions: [llength $faults]"
foreach fault $faults {
    puts $report "  $fault"
}
close $report

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------

report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $out/setup_slow.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -format end > $out/setup_slow_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 30 > $out/hold_fast.rpt

set summary [open $out/summary.rpt w]
foreach {corner delay label} {slow max setup fast min hold} {
    set worst [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $worst] > 0} {
        puts $summary [format "%-36s %10.3f ns" "$label wns, $corner" [get_property [lindex $worst 0] slack]]
    }
}
sta::redirect_string_begin
report_tns -digits 3
set tns [sta::redirect_string_end]
puts $summary [format "%-36s %10s ns" "setup tns, all corners" [lindex [string trim $tns] end]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers [all_registers -clock $name]
    if {[llength $registers] == 0} {
        continue
    }
    set worst [find_timing_paths -corner slow -path_delay max -group_path_count 1 -sort_by_slack \
                   -to $registers]
    if {[llength $worst] > 0} {
        puts $summary [format "%-36s %10.3f ns" "setup wns to $name registers" [get_property [lindex $worst 0] slack]]
    }
}
foreach {label ports} [list "host_tx outputs" [get_ports host_tx_data*] \
                           "dac outputs" [get_ports {dac_data* dac_frame}]] {
    set worst [find_timing_paths -corner slow -path_delay max -group_path_count 1 -sort_by_slack \
                   -to $ports]
    if {[llength $worst] > 0} {
        puts $summary [format "%-36s %10.3f ns" "setup wns to $label" [get_property [lindex $worst 0] slack]]
    }
}
close $summary

# ----------------------------------------------------------------------------
# Placement legality and export
# ----------------------------------------------------------------------------

check_placement -verbose

# Every placed cell and macro pin must reach the grid, which the floorplan
# cannot show before the cells are placed.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Scan chain walk
# ----------------------------------------------------------------------------

# The chain is followed from scan_in through buffers, scan flip-flops and
# lockup latches, and must reach scan_out over every scan flip-flop but the
# spares, which stay off the chain. A metal-only change lists the spares it
# uses in the file that USED_SPARES_FILE names, one a line with '#'
# comments; a spare flip-flop among them is a scan flip-flop of the chain.
set used_spares {}
if {[info exists ::env(USED_SPARES_FILE)] && $::env(USED_SPARES_FILE) ne ""} {
    if {[catch {open $::env(USED_SPARES_FILE) r} stream]} {
        utl::error FLW 961 "cannot read the used spares $::env(USED_SPARES_FILE): $stream"
    }
    foreach line [split [read $stream] "\n"] {
        set name [string trim [lindex [split $line "#"] 0]]
        if {$name eq ""} {
            continue
        }
        if {[llength [regexp -all -inline {\S+} $name]] != 1} {
            utl::error FLW 962 "$::env(USED_SPARES_FILE) holds more than one name on a line: $line"
        }
        if {[$block findInst $name] eq "NULL"} {
            lappend faults "used spare $name is not in the design"
        }
        dict set used_spares $name 1
    }
    close $stream
}
set net     [[[pad_of_port scan_in] findITerm p2c] getNet]
set end_pad [pad_of_port scan_out]
set walked  0
set latches 0
set reached 0
set scan_flops 0
set spare_flops 0
set used_flops 0
set stitched {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        continue
    }
    if {![string match "spare_*" [$inst getName]]} {
        incr scan_flops
    } elseif {[dict exists $used_spares [$inst getName]]} {
        incr scan_flops
        incr used_flops
    } else {
        incr spare_flops
    }
}

# Chain elements that a net reaches through buffers, inverters, the hold
# delay cells of a routed database and the gate in front of scan_out
proc chain_loads {net end_pad} {
    set end_net [[$end_pad findITerm c2p] getNet]
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue   [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {($inst eq $end_pad && $pin eq "c2p") || \
                ([string match "sg13g2_sdf*" $master] && $pin eq "SCD") || \
                ([regexp {^sg13g2_dl(lrq|hq)_} $master] && $pin eq "D")} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master] && $pin eq "A"} {
                set output [$inst findITerm [expr {[string match "*inv*" $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[string match "sg13g2_and2_*" $master] && $pin eq "A" && \
                      [[$inst findITerm X] getNet] eq $end_net} {
                lappend queue $end_net
            }
        }
    }
    return $found
}

while {1} {
    set found [chain_loads $net $end_pad]
    if {[llength $found] != 1} {
        lappend faults "scan chain [expr {[llength $found] ? "forks" : "stops"}] after $walked flip-flops"
        break
    }
    if {$walked > $scan_flops + $spare_flops} {
        lappend faults "scan chain loops"
        break
    }
    set inst [lindex $found 0]
    if {$inst eq $end_pad} {
        set reached 1
        break
    }
    if {[regexp {^sg13g2_dl(lrq|hq)_} [[$inst getMaster] getName]]} {
        incr latches
    } else {
        incr walked
        if {[dict exists $used_spares [$inst getName]]} {
            dict set used_spares [$inst getName] 0
        } elseif {[string match "spare_*" [$inst getName]]} {
            lappend stitched [$inst getName]
        }
    }
    set net [[$inst findITerm Q] getNet]
}
if {$reached && $walked != $scan_flops} {
    lappend faults "scan chain holds $walked of $scan_flops scan flip-flops"
}
if {[llength $stitched] > 0} {
    lappend faults "spare flip-flops on the scan chain but not among the used spares: [join $stitched {, }]"
}
set off_chain {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]] && \
        [dict exists $used_spares [$inst getName]] && [dict get $used_spares [$inst getName]]} {
        lappend off_chain [$inst getName]
    }
}
if {[llength $off_chain] > 0} {
    lappend faults "used spare flip-flops off the scan chain: [join $off_chain {, }]"
}
set report [open $out/scan_chain.rpt w]
puts $report [format "%-28s %8d" "scan flip-flops" $scan_flops]
puts $report [format "%-28s %8d" "on the chain" $walked]
puts $report [format "%-28s %8d" "lockup latches" $latches]
puts $report [format "%-28s %8s" "reaches scan_out" [expr {$reached ? "yes" : "no"}]]
puts $report [format "%-28s %8d" "spare flip-flops" $spare_flops]
if {[dict size $used_spares] > 0} {
    puts $report [format "%-28s %8d" "used spare flip-flops" $used_flops]
}
close $report

report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt

write_def $out/$design.def
write_verilog $out/$design.v

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "place_report: $fault"
    }
    utl::error FLW 960 "[llength $faults] faults in constraints or scan chain, see check_setup.rpt"
}
