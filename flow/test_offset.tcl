# ============================================================================
# test_offset.tcl
# Delay on the clock muxes' scan_clk inputs
# ============================================================================

# In test mode scan_clk reaches every tree through its clock mux, so the
# trees meet only there. Each tree that comes early is delayed on its mux's
# scan_clk input, which no functional path sees, until its mean arrival is
# within half a stage of the latest tree's. Hold between the trees in shift
# and capture is then met by the clocks instead of by cells on data paths.
# The caller sets offset_stage and offset_parasitics, the command that
# brings the parasitics up to date after a buffer is put in.

proc offset_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate|lgcp|slgcp)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$inst isBlock] || [regexp {^sg13g2_(s?df|dl)} $master]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc offset_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set offset_block [ord::get_db_block]
set offset_dbu   [$offset_block getDbUnitsPerMicron]
set offset_ports {core_clk adc_clk host_rx_clk}
set offset_buffers {}

set_mode shift
eval $offset_parasitics
set target 0.0
foreach port $offset_ports {
    set mux [clock_mux $port]
    set offset_pins($port) [offset_sinks [[$mux findITerm X] getNet]]
    set target [expr {max($target, [offset_latency $offset_pins($port)])}]
}

set report [open $::env(REPORTS_DIR)/test_offset_$offset_stage.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s" tree sinks before after buffers]
foreach port $offset_ports {
    set mux     [clock_mux $port]
    set before  [offset_latency $offset_pins($port)]
    set latency $before
    set stage   0.1
    set added   0
    set load    [get_pins [$mux getName]/A1]
    lassign [$mux getLocation] x y
    while {$target - $latency > $stage / 2 && $added < $::env(CLOCK_BALANCE_STAGES)} {
        set name   clock_test_offset_${offset_stage}_[lindex [split $port _] 0]_$added
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins $load \
                        -location [list [expr {$x / double($offset_dbu)}] [expr {$y / double($offset_dbu)}]] \
                        -buffer_name $name -net_name ${name}_net]
        lappend offset_buffers $buffer
        set load [get_pins [get_full_name $buffer]/A]
        eval $offset_parasitics
        set now [offset_latency $offset_pins($port)]
        set stage [expr {max($now - $latency, 0.02)}]
        set latency $now
        incr added
    }
    puts $report [format "%-12s %8d %8.3f %8.3f %8d" $port [llength $offset_pins($port)] $before $latency $added]
}
close $report
foreach buffer $offset_buffers {
    set_dont_touch $buffer
}
set_mode func
