# ============================================================================
# scan_stitch.tcl
# Scan chain by clock domain and placement
# ============================================================================

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of every scan flip-flop
# ----------------------------------------------------------------------------

# Each domain is traced from its clock pad through buffers, inverters, clock
# gates and the clock muxes' data inputs. Selects and gate enables are not
# followed, nor are pads and macros.
proc trace_domain {port} {
    set start [[[pad_of_port $port] findITerm p2c] getNet]
    set queue [list $start]
    set seen  [dict create [$start getName] 1]
    set flops {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            set type   [[$inst getMaster] getType]
            if {[string match "PAD*" $type] || $type eq "BLOCK"} {
                continue
            }
            if {[string match "sg13g2_sdf*" $master]} {
                if {$pin eq "CLK" && ![string match "spare_*" [$inst getName]]} {
                    lappend flops $inst
                }
                continue
            }
            if {[string match "sg13g2_df*" $master] || [string match "sg13g2_dl*" $master]} {
                continue
            }
            if {[string match "sg13g2_*lgcp_*" $master] && $pin ne "CLK"} {
                continue
            }
            if {[string match "sg13g2_mux*" $master] && [string match "S*" $pin]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
                    continue
                }
                set next [$out getNet]
                if {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    return $flops
}

set domains {host_rx_clk adc_clk core_clk}
set domain_of [dict create]
foreach port $domains {
    set members($port) {}
    foreach flop [trace_domain $port] {
        set name [$flop getName]
        if {[dict exists $domain_of $name]} {
            utl::error FLW 940 "$name is clocked from both [dict get $domain_of $name] and $port"
        }
        dict set domain_of $name $port
        lappend members($port) $flop
    }
}

# Spare flops stay off the chain, so that a metal change can add one.
set loose  {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match "spare_*" [$inst getName]]} {
        incr spares
    } elseif {![dict exists $domain_of [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose] > 0} {
    utl::error FLW 941 "[llength $loose] scan flip-flops reach no clock pad, such as [lindex $loose 0]"
}

# ----------------------------------------------------------------------------
# Order by place
# ----------------------------------------------------------------------------

# Columns 50 um wide are walked up and down in turn. The host segment runs
# west to east, the ADC segment back, and the core segment west to east again,
# ending near the scan_out pad.
set column_width [expr {50.0 * $dbu}]

proc serpentine {flops column_width eastward} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {int($x / $column_width)}]
        set key_y  [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key_y $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach entry $keyed {
        lappend order [lindex $entry 2]
    }
    return [expr {$eastward ? $order : [lreverse $order]}]
}

# A synchronizer's first stage may not end a segment, because its capture
# would then be timed against scan_out or the next domain.
proc first_stage {flop domain_of} {
    if {[regexp {stage1} [$flop getName]]} {
        return 1
    }
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [[$driver getInst] getName]
    set own [dict get $domain_of [$flop getName]]
    return [expr {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $own}]
}

set segments {}
set eastward 1
foreach port $domains {
    set order [serpentine $members($port) $column_width $eastward]
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage [lindex $order $last] $domain_of]} {
        incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
                      [list [lindex $order $last]]]
    lappend segments $port $order
    set eastward [expr {!$eastward}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]

set chain_net [[[pad_of_port scan_in] findITerm p2c] getNet]
set previous  NULL
set count     0
set lockups   0

# Input latch, open while the first flop's clock is high. scan_in may change
# from the rising edge on, and the first flop then takes the bit that the
# latch held from the falling edge before. Hold at the chain's input is met
# by half a shift cycle instead of a string of delay cells after the pad.
set input_master [$db findMaster sg13g2_dlhq_1]
set first_flop   [lindex [lindex $segments 1] 0]
set input_latch  [odb::dbInst_create $block $input_master scan_lockup_input]
lassign [$first_flop getLocation] x y
$input_latch setLocation $x $y
$input_latch setPlacementStatus PLACED
[$input_latch findITerm D]    connect $chain_net
[$input_latch findITerm GATE] connect [[$first_flop findITerm CLK] getNet]
set chain_net [output_net $input_latch Q]
incr lockups
foreach {port order} $segments {
    if {$previous ne "NULL"} {
        # Lockup latch, open while the previous domain's clock is low, so
        # that the next domain samples data held for half a cycle.
        set name  "scan_lockup_[expr {$lockups - 1}]"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie   setLocation $x $y
        $tie   setPlacementStatus PLACED
        [$latch findITerm D]      connect $chain_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [odb::dbNet_create $block "${name}_reset"]
        [$tie findITerm L_HI]     connect [[$latch findITerm RESET_B] getNet]
        set chain_net [output_net $latch Q]
        incr lockups
    }
    foreach flop $order {
        [$flop findITerm SCD] connect $chain_net
        set chain_net [output_net $flop Q]
        set previous $flop
        incr count
    }
}

# ----------------------------------------------------------------------------
# scan_out gate
# ----------------------------------------------------------------------------

# The RTL ties the scan_out pad input low, so a gate written there would fold
# into the tie. The tie is replaced here by an AND of the chain end and
# test_mode, which holds the pad low in operation.
set out_iterm [[pad_of_port scan_out] findITerm c2p]
set old_net   [$out_iterm getNet]
$out_iterm disconnect
if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}

set test_net [[[pad_of_port test_mode] findITerm p2c] getNet]
if {$test_net eq "NULL"} {
    utl::error FLW 942 "test_mode pad drives no net"
}
set gate  [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] pad_scan_out_gate]
set gated [odb::dbNet_create $block scan_out_gated]
[$gate findITerm A] connect $chain_net
[$gate findITerm B] connect $test_net
[$gate findITerm X] connect $gated
$out_iterm connect $gated

# Nearest row site to the pad pin. The macro row may lie under the pad, and
# its rows stop at the halo, so the legalizer only has to clear other cells.
set pin   [$out_iterm getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set width [[$gate getMaster] getWidth]
set best  {}
foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [$row getSpacing]
    set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($x - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x [$box yMin] [$row getOrient]]
    }
}
lassign $best distance x y orient
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED

# The gate is kept from repair, which resizes or removes cells put in by
# hand. Its net to the pad is left unmarked, because the netlist for the
# proof disconnects the pad there.
$gate setDoNotTouch 1

set report [open $::env(REPORTS_DIR)/scan_chain.rpt w]
puts $report [format "%-16s %8s  %s" domain flops "first / last"]
foreach {port order} $segments {
    puts $report [format "%-16s %8d  %s / %s" $port [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report [format "%-16s %8d" "lockup latches" $lockups]
puts $report [format "%-16s %8s" "input latch" [$input_latch getName]]
puts $report [format "%-16s %8d" "chain length" $count]
puts $report [format "%-16s %8s" "scan_out gate" [$gate getName]]
puts $report [format "%-16s %8d" "spare flip-flops" $spares]
close $report
puts "scan_stitch: one chain of $count flip-flops with $lockups lockup latches, the input latch included"
puts [format "scan_stitch: [$gate getName] at %.2f %.2f um, %.1f um from the scan_out pad pin" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
