# ============================================================================
# capture_trees.tcl
# Test mode slack between clock trees, and their arrivals
# ============================================================================

set corner $::env(CORNER)
set modes  {capture shift}

set corners [list $corner]
set libs($corner) $::env(LIBS)
set spef($corner) $::env(SPEF_FILE)
source [file join [file dirname [info script]] scenes.tcl]
set_mode capture

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Each domain leaves its clock mux, so a sink's tree is the mux that its
# clock pin reaches through buffers, clock gates and other muxes. The host
# mux feeds the receive and transmit sides alike, and the transmit side's
# registers are told by their module. The forwarded host clock's own mux is
# held low in test mode and clocks no register.
proc tree_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[regexp {u_(core|adc|host)_clock_mux} [$inst getName] -> tree]} {
            if {$tree eq "host"} {
                set sink [[$iterm getInst] getName]
                return [expr {[string match "u_core.u_host_tx.*" $sink] ? "host_tx" : "host_rx"}]
            }
            return $tree
        }
        set master [[$inst getMaster] getName]
        switch -glob $master {
            *lgcp*  { set input CLK }
            *mux2*  { set input A1 }
            default { set input A }
        }
        set net [[$inst findITerm $input] getNet]
    }
    utl::error FLW 924 "[get_full_name $pin] reaches no clock mux"
}

set trees {core adc host_rx host_tx}
foreach tree $trees {
    set clock_pins($tree) {}
    set data_pins($tree)  {}
}

# An SRAM port's pins take the tree of that port's clock
set port_tree [dict create]
foreach pin [all_registers -clock_pins] {
    set tree [tree_of $pin]
    lappend clock_pins($tree) $pin
    set cell [get_full_name [get_cells -of_objects $pin]]
    dict set port_tree $cell [string index [get_property $pin lib_pin_name] 0] $tree
}
foreach pin [all_registers -data_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set ports [dict get $port_tree $cell]
    set port [string index [get_property $pin lib_pin_name] 0]
    set tree [expr {[dict exists $ports $port] ? [dict get $ports $port] : [lindex [dict values $ports] 0]}]
    lappend data_pins($tree) $pin
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $::env(TREES_FILE) w]

# Late arrival at each sink's clock pin, derates included, in the capture
# scene. The property is the latest over the session's scenes, which share
# the corner and the clock network.
foreach tree $trees {
    set arrivals [lmap pin $clock_pins($tree) {get_property $pin arrival_max_rise}]
    if {[llength $arrivals] == 0} {
        utl::error FLW 925 "no clock pin on the $tree tree"
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    puts $out [join [list arrival $corner $tree [llength $arrivals] \
                         [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
                         [format %.3f [expr {$sum / [llength $arrivals]}]] \
                         [format %.3f [tcl::mathfunc::max {*}$arrivals]]] \t]
}

foreach mode $modes {
    foreach {check delay} {setup max hold min} {
        foreach launch $trees {
            if {[llength $clock_pins($launch)] == 0} {
                continue
            }
            foreach capture $trees {
                set path [find_timing_paths -path_delay $delay -scenes ${mode}_$corner \
                              -from $clock_pins($launch) -to $data_pins($capture) -group_path_count 1]
                if {[llength $path] == 0} {
                    puts $out [join [list $check $corner $mode $launch $capture - - -] \t]
                    continue
                }
                puts $out [join [list $check $corner $mode $launch $capture \
                                     [format %.3f [get_property $path slack]] \
                                     [get_full_name [get_property $path startpoint]] \
                                     [get_full_name [get_property $path endpoint]]] \t]
            }
        }
    }
}
# scan_en is bounded to one shift cycle in capture and held in shift
foreach mode $modes {
    set path [find_timing_paths -path_delay max -scenes ${mode}_$corner -from [get_ports scan_en] \
                  -group_path_count 1]
    if {[llength $path] == 0} {
        puts $out [join [list bound $corner $mode scan_en - -] \t]
        continue
    }
    puts $out [join [list bound $corner $mode scan_en [format %.3f [get_property $path slack]] \
                         [get_full_name [get_property $path endpoint]]] \t]
}
close $out
puts "capture_trees: $corner done"
