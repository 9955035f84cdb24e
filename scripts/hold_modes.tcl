# ============================================================================
# hold_modes.tcl
# Hold slack and delay of each hold cell chain
# ============================================================================

set modes   $::env(HOLD_MODES)
set corners $::env(HOLD_CORNERS)

# ----------------------------------------------------------------------------
# Design, modes and scenes
# ----------------------------------------------------------------------------

foreach corner $corners {
    set libs($corner) $::env(LIBS_[string toupper $corner])
    set spef($corner) $::env(SPEF_[string toupper $corner])
}
source [file join [file dirname [info script]] scenes.tcl]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# One line a chain: number, head cell, member cells, end pins that are
# timing checks, and end pins (logic, pads) that paths pass through
proc pin_of {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 914 "no pin $name in the database"
    }
    return $pin
}

set chains {}
set stream [open $::env(HOLD_CHAINS)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] number head members checks passes
    lappend chains [list $number $head $members $checks $passes]
}
close $stream
if {[llength $chains] == 0} {
    utl::error FLW 915 "no chain in $::env(HOLD_CHAINS)"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# A member's stage delay on a path runs from the pin before its input, the
# driver's output, to its own output, so it holds the wire into it. A path is
# written out at once, because the next search frees it.
proc path_line {path} {
    set points [get_property $path points]
    set delays {}
    for {set index 2} {$index < [llength $points]} {incr index} {
        set name [get_full_name [get_property [lindex $points $index] pin]]
        set cell [file dirname $name]
        if {[dict exists $::members $cell] && [file tail $name] eq "X"} {
            set before [get_property [lindex $points [expr {$index - 2}]] arrival]
            set after  [get_property [lindex $points $index] arrival]
            lappend delays "$cell=[format %.4f [expr {$after - $before}]]"
        }
    }
    return [list [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]] \
                [join $delays " "]]
}

set members [dict create]
set check_pins {}
foreach chain $chains {
    lassign $chain number head cells checks passes
    foreach cell [concat $head $cells] {
        dict set members $cell 1
    }
    foreach name $checks {
        lappend check_pins [pin_of $name]
    }
}

set out [open $::env(HOLD_TIMING) w]
foreach scene $scenes {
    set count 0

    # Every path to a check pin passes its chain, so these are found at once
    set found [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scene -to $check_pins \
                      -group_path_count [llength $check_pins] -endpoint_path_count 1] {
        set line [path_line $path]
        dict set found [lindex $line 0] $line
    }

    foreach chain $chains {
        lassign $chain number head cells checks passes
        set lines {}
        foreach name $checks {
            set name [get_full_name [pin_of $name]]
            if {[dict exists $found $name]} {
                lappend lines [dict get $found $name]
            }
        }
        foreach name $passes {
            foreach path [find_timing_paths -path_delay min -scenes $scene -through [pin_of $name] \
                              -group_path_count 16 -endpoint_path_count 1] {
                lappend lines [path_line $path]
            }
        }
        if {[llength $lines] == 0} {
            puts $out [join [list $scene $number - - -] \t]
        }
        foreach line $lines {
            puts $out [join [concat $scene $number $line] \t]
        }
        incr count [llength $lines]
    }
    puts "hold_modes: $scene, $count paths through [llength $chains] chains"
}
close $out
