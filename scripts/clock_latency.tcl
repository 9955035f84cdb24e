# ============================================================================
# clock_latency.tcl
# Core clock tree, insertion delay and skew at one corner
# ============================================================================

set corner        $::env(CORNER)
set max_insertion 3.5
set max_skew      0.6

# A net of the tree drives a cluster of a few dozen sinks at most. One that
# drives more means the clock is still ideal, whatever the arrivals say.
set max_cluster   64

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

# Derates would count variation into the skew, so they are taken off. Each
# sink's insertion delay is its late arrival, and skew is their spread.
set_propagated_clock [all_clocks]
unset_timing_derate

if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted"
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Sinks of core_clk
# ----------------------------------------------------------------------------

set faults {}
set sinks [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins]
set others [all_registers -clock core_clk -clock_pins]
if {[llength $others] != [llength $sinks]} {
    lappend faults "[expr {[llength $others] - [llength $sinks]}] core_clk sinks are latches\
        or falling-edge registers, which this check does not measure"
}

# A two-port SRAM counts as a core_clk register through one port, and the
# query then returns its other port's clock pin too, which the host clock
# drives. Only pins that core_clk reaches are kept.
set groups [dict create registers {} srams {}]
foreach pin $sinks {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
        continue
    }
    set group [expr {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]] \
                     ? "srams" : "registers"}]
    dict lappend groups $group $pin
}
dict set groups all [concat [dict get $groups registers] [dict get $groups srams]]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set loads [dict create]
foreach pin $sinks {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
set widest ""
set widest_loads 0
dict for {net count} $loads {
    if {$count > $widest_loads} {
        set widest $net
        set widest_loads $count
    }
}
if {$widest_loads > $max_cluster} {
    lappend faults "no clock tree is built: net $widest drives $widest_loads core_clk sinks"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Latency counts from the pad pin of the core_clk input cell, so the pad
# cell is inside it and the board driver is not
set pad_pins {}
foreach pin [get_pins -quiet -of_objects [get_nets -quiet core_clk] -filter "name == pad"] {
    if {[string match "sg13g2_IOPad*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pad_pins $pin
    }
}
if {[llength $pad_pins] != 1} {
    puts "clock_latency: FAIL, core_clk reaches [llength $pad_pins] pad cells"
    exit 1
}
set start [get_property [lindex $pad_pins 0] arrival_max_rise]

puts "corner $corner, parasitics $parasitics"
puts [format "%-10s %6s %9s %9s %9s %8s" group sinks "min ns" "max ns" "skew ns" verdict]
dict for {group pins} $groups {
    if {[llength $pins] == 0} {
        lappend faults "no core_clk sinks among the $group"
        continue
    }
    set early 1e9
    set late -1e9
    foreach pin $pins {
        set latency [expr {[get_property $pin arrival_max_rise] - $start}]
        set early   [expr {min($early, $latency)}]
        set late    [expr {max($late, $latency)}]
    }
    set skew [expr {$late - $early}]
    set verdict pass
    if {$late > $max_insertion} {
        set verdict fail
        lappend faults [format "%s: insertion delay %.3f ns over %.1f ns" $group $late $max_insertion]
    }
    if {$skew > $max_skew} {
        set verdict fail
        lappend faults [format "%s: skew %.3f ns over %.1f ns" $group $skew $max_skew]
    }
    puts [format "%-10s %6d %9.3f %9.3f %9.3f %8s" $group [llength $pins] $early $late $skew $verdict]
}
puts [format "widest clock net drives %d sinks (%s)" $widest_loads $widest]

# ----------------------------------------------------------------------------
# Cells and wire of the core tree
# ----------------------------------------------------------------------------

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {}} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return $length
}

# Every net of the layout that core_clk reaches and that drives a clock pin or
# another cell of the tree, from the core clock mux down to the leaves
set kinds [dict create buffers 0 inverters 0 gates 0 other 0]
set tree_nets 0
set wire_dbu 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$pin eq "" || [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
        continue
    }
    incr tree_nets
    incr wire_dbu [wire_length $net]
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
        sg13g2_buf*     { dict incr kinds buffers }
        sg13g2_inv*     { dict incr kinds inverters }
        sg13g2_*lgcp*   { dict incr kinds gates }
        default         { dict incr kinds other }
    }
}
set wire_mm [expr {double($wire_dbu) / [[ord::get_db_block] getDbUnitsPerMicron] / 1000.0}]
puts [format "core tree: %d nets, %d buffers, %d inverters, %d clock gates, %d other drivers, %.1f mm of wire" \
    $tree_nets [dict get $kinds buffers] [dict get $kinds inverters] [dict get $kinds gates] \
    [dict get $kinds other] $wire_mm]
if {$tree_nets == 0} {
    lappend faults "no net of the core tree is marked as a clock net"
}

foreach fault $faults {
    puts "clock_latency: $corner: $fault"
}
if {[llength $faults] > 0} {
    puts "clock_latency: FAIL at $corner"
    exit 1
}
puts "clock_latency: PASS at $corner"
