# ============================================================================
# views_check.tcl
# Port timing of the netlist or the chip's Liberty model
# ============================================================================

package require json

set design $::env(DESIGN)
set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode   $::env(MODE)
set view   $::env(VIEW)

# The corner's cell libraries also serve the board's driving cell when the
# model is timed
read_lef $::env(TECH_LEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlist with its parasitics, or the abstract with its model
# ----------------------------------------------------------------------------

if {$view eq "netlist"} {
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $views/netlist/$design.v
    link_design $design
} else {
    read_lef $views/lef/$design.lef
    read_liberty $views/lib/${design}_${mode}_${corner}.lib

    # The model and the abstract must have the same ports, buses by name,
    # and every bond pad must be an opening on some pin
    set master [[ord::get_db] findMaster $design]
    set lef_ports {}
    set openings 0
    foreach mterm [$master getMTerms] {
        incr openings [llength [$mterm getMPins]]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_ports [regsub {\[[0-9]+\]$} [$mterm getName] {}]
        }
    }
    set lef_ports [lsort -unique $lef_ports]
    set lib_ports [lsort -unique [lmap pin [get_lib_pins ${design}_${mode}_${corner}/$design/*] \
                                      {regsub {\[[0-9]+\]$} [get_name $pin] {}}]]
    if {$lef_ports ne $lib_ports} {
        puts "views_check: FAIL, ports of the LEF and the Liberty model differ"
        puts "  LEF:     $lef_ports"
        puts "  Liberty: $lib_ports"
        exit 1
    }
    if {$openings != $::env(BOND_PADS)} {
        puts "views_check: FAIL, the LEF has $openings pin shapes for $::env(BOND_PADS) bond pads"
        exit 1
    }

    # A board with the chip alone, each pin wired to a port of its own name
    set buses [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        set width 0
        if {[dict exists $buses $name]} {
            set width [dict get $buses $name width]
        }
        dict set buses $name direction [string tolower [$mterm getIoType]]
        dict set buses $name width [expr {max($width, $bit + 1)}]
    }
    set board_file $::env(SCRATCH_DIR)/board_${mode}_${corner}.v
    set board [open $board_file w]
    puts $board "module ${design}_board ([join [dict keys $buses] {, }]);"
    dict for {name port} $buses {
        set range [expr {[dict get $port width] > 0 ? "\[[expr {[dict get $port width] - 1}]:0\] " : ""}]
        puts $board "  [dict get $port direction] $range$name;"
    }
    puts $board "  $design chip ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
    puts $board "endmodule"
    close $board
    read_verilog $board_file
    link_design ${design}_board
}

read_sdc $views/sdc/$mode.sdc
set_propagated_clock [all_clocks]
if {$view eq "netlist"} {
    read_spef $views/spef/${design}_$corner.spef
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# Each figure counts from the clock edge at its clock pin: setup and hold
# times at the inputs, clock-to-output at the outputs. The kind of check and
# the capturing edge go with it, because a bound set by set_max_delay and a
# latch that borrows time are not compared like clocked ports.
proc worst_check {direction port delay} {
    set report $::env(SCRATCH_DIR)/path_${::view}_${::mode}_${::corner}.json
    report_checks -$direction $port -path_delay $delay -group_path_count 100 -format json > $report
    set file [open $report]
    set text [read $file]
    close $file
    set worst {}
    foreach check [dict get [json::json2dict $text] checks] {
        if {$worst eq {} || [dict get $check slack] < [dict get $worst slack]} {
            set worst $check
        }
    }
    return $worst
}

proc first_arrival {check key} {
    if {![dict exists $check $key] || [llength [dict get $check $key]] == 0} {
        return 0.0
    }
    return [dict get [lindex [dict get $check $key] 0] arrival]
}

set figures [open $::env(FIGURES) w]
foreach {ports direction delay kind} [list [all_inputs] from max setup [all_inputs] from min hold \
                                          [all_outputs] to max output_max [all_outputs] to min output_min] {
    foreach port [lsort [lmap port $ports {get_name $port}]] {
        set check [worst_check $direction [get_ports $port] $delay]
        if {$check eq {}} {
            continue
        }
        set arrival [dict get $check data_arrival_time]
        set figure  [expr {$arrival - [first_arrival $check source_clock_path]}]
        if {$direction eq "from"} {
            set figure [expr {($arrival - [first_arrival $check source_path]) \
                              - ([dict get $check required_time] - [first_arrival $check target_clock_path])}]
        }
        if {$kind eq "hold"} {
            set figure [expr {-$figure}]
        }
        set edge "-"
        if {[dict exists $check target_clock_edge]} {
            set edge [dict get $check target_clock_edge]
        }
        puts $figures [format "%-10s %-18s %-12s %-4s %9.3f %9.3f" $kind $port [dict get $check type] \
                           $edge [expr {$figure * 1e9}] [expr {[dict get $check slack] * 1e9}]]
    }
}
foreach {delay kind} {max worst_setup min worst_hold} {
    set slack [worst_slack -$delay]
    puts $figures [format "%-10s %-18s %-12s %-4s %9.3f %9.3f" $kind $design worst - $slack $slack]
}
close $figures

puts "views_check: $view, $mode, $corner read and timed"
