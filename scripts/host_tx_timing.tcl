# ============================================================================
# host_tx_timing.tcl
# Host transmit pin timing at one corner
# ============================================================================

# One corner is loaded a session, because with several loaded the forwarded
# clock's latency mixes them.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells between the register and the pad
# ----------------------------------------------------------------------------

# The pad's core pin is followed back through single-input cells to the
# first cell with more inputs, which should be the output register.
proc path_cells {net} {
    set cells {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list $cells none]
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return [list $cells [$inst getName]]
        }
        set cells [linsert $cells 0 "[$inst getName]:[[$inst getMaster] getName]"]
        set net [[lindex $inputs 0] getNet]
    }
}

# ----------------------------------------------------------------------------
# Each bit
# ----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report "corner\t$::env(CORNER)"
for {set bit 0} {$bit < 8} {incr bit} {
    set port "host_tx_data\[$bit\]"
    set pad "none"
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match "PAD*" [[[$iterm getInst] getMaster] getType]]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq "none"} {
        puts $report "bit\t$bit\tnone\tnone\tnone\tnone\tnone\t"
        continue
    }
    lassign [path_cells [[$pad findITerm c2p] getNet]] cells register

    # Each search frees the paths of the one before, so they are read at once
    foreach {kind delay} {setup max hold min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
        if {$path eq ""} {
            set slack($kind)   none
            set arrival($kind) none
        } else {
            set slack($kind)   [format %.3f [get_property $path slack]]
            set arrival($kind) [format %.3f [get_property [lindex [get_property $path points] end] arrival]]
        }
    }
    puts $report [join [list bit $bit $slack(setup) $slack(hold) $arrival(setup) $arrival(hold) \
                            $register [join $cells ,]] \t]

    report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded -fields {slew cap} \
        >> $::env(REPORT).paths
    report_checks -to [get_ports $port] -path_delay min -format full_clock_expanded -fields {slew cap} \
        >> $::env(REPORT).paths
}
close $report
