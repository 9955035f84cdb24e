# ============================================================================
# clock_tree.tcl
# Clock feeds, trees and repair after them
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] util.tcl]
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set_dont_use $::env(DONT_USE_CELLS)

set feed_master [$db findMaster $::env(CLOCK_FEED_CELL)]
set leaf_master [$db findMaster $::env(CLOCK_LEAF_CELL)]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Output net of the clock mux behind a clock pad
proc mux_output {port} {
    return [[[clock_mux $port] findITerm X] getNet]
}

# Register that drives a net or an output pad, through buffers and inverters
proc pad_register {port} {
    return [register_behind [[[pad_of_port $port] findITerm c2p] getNet]]
}

proc register_behind {net} {
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Placing and wiring feed cells
# ----------------------------------------------------------------------------

# The cell is put at the wanted point and legalized with the rest later.
proc feed_cell {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# ----------------------------------------------------------------------------
# core_clk: H feed from the centre of the band to four taps
# ----------------------------------------------------------------------------

# The band lies between the macro rows on the long core edges. Its centre is
# taken from the macros themselves.
set band_low  [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_low [expr {max($band_low, [$box yMax])}]
    }
    if {[$box yMax] == [$core yMax]} {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set band_y  [expr {($band_low + $band_high) / 2}]
set core_x0 [$core xMin]
set core_w  [$core dx]

set core_root [mux_output core_clk]

# DAC leaf group: the divider pair and the gate of the DAC output registers
set dac_register  [pad_register dac_clk]
set divider       [register_behind [[$dac_register findITerm D] getNet]]
set dac_data_reg  [pad_register {dac_data[0]}]
set dac_gate      [[[$dac_data_reg findITerm CLK] getNet] getFirstOutput]
set dac_gate      [$dac_gate getInst]
set dac_group     [list [$dac_register findITerm CLK] [$divider findITerm CLK] [$dac_gate findITerm CLK]]
foreach iterm $dac_group {
    if {[$iterm getNet] ne $core_root} {
        utl::error FLW 981 "[[$iterm getInst] getName] is not on the core clock root"
    }
}

set root_net [feed_cell clock_core_root $feed_master [expr {$core_x0 + $core_w / 2}] $band_y $core_root]
set tap_nets {}
foreach quarter {1 3} {
    set branch_net [feed_cell clock_core_branch_$quarter $feed_master \
                        [expr {$core_x0 + $core_w * $quarter / 4}] $band_y $root_net]
    foreach eighth [list [expr {2 * $quarter - 1}] [expr {2 * $quarter + 1}]] {
        set tap_x($eighth) [expr {$core_x0 + $core_w * $eighth / 8}]
        lappend tap_nets [feed_cell clock_core_tap_$eighth $feed_master $tap_x($eighth) $band_y $branch_net]
    }
}

proc nearest_tap {x taps} {
    upvar tap_x tap_x
    set best ""
    foreach {eighth net} $taps {
        if {$best eq "" || abs($x - $tap_x($eighth)) < abs($x - $tap_x($best))} {
            set best $eighth
        }
    }
    return $best
}

set tap_of {}
foreach eighth {1 3 5 7} net $tap_nets {
    lappend tap_of $eighth $net
}

# The DAC group hangs on the branch of its half, level with the taps, so
# that it can be balanced against them like a fifth tap.
lassign [centre_of [$dac_gate findITerm CLK]] dac_x dac_y
set dac_branch [expr {$dac_x < $core_x0 + $core_w / 2 ? 1 : 3}]
set dac_leaf [feed_cell clock_dac_leaf $leaf_master $dac_x $dac_y \
                  [[[$block findInst clock_core_branch_$dac_branch] findITerm X] getNet]]
move_loads $dac_group $dac_leaf

foreach iterm [input_loads $core_root] {
    if {[$iterm getInst] eq [$block findInst clock_core_root]} {
        continue
    }
    lassign [centre_of $iterm] x y
    move_loads [list $iterm] [dict get $tap_of [nearest_tap $x $tap_of]]
}

# ----------------------------------------------------------------------------
# host_rx_clk: one branch at each end of the die
# ----------------------------------------------------------------------------

# The forwarded clock's mux is taken off the root while the trees are built,
# and hung on the transmit registers' leaf afterwards.
set host_root [mux_output host_rx_clk]
set tx_mux [[[[pad_of_port host_tx_clk] findITerm c2p] getNet] getFirstOutput]
set tx_mux [$tx_mux getInst]
[$tx_mux findITerm A0] disconnect

set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set sides {west {} east {}}
foreach iterm [input_loads $host_root] {
    lassign [centre_of $iterm] x y
    dict lappend sides [expr {$x < $die_centre ? "west" : "east"}] $iterm
}
set host_nets {}
foreach side {west east} {
    set loads [dict get $sides $side]
    if {[llength $loads] == 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [centre_of $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set net [feed_cell clock_host_$side $feed_master [expr {$sum_x / [llength $loads]}] \
                 [expr {$sum_y / [llength $loads]}] $host_root]
    move_loads $loads $net
    lappend host_nets $net
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Every gated clock gets a tree of its own, since nets behind gates are left
# as they stand unless named.
set adc_root [mux_output adc_clk]
set gated {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
        lappend gated [[$inst findITerm GCLK] getNet]
    }
}

set feed_insts {clock_core_root clock_core_branch_1 clock_core_branch_3 clock_core_tap_1
    clock_core_tap_3 clock_core_tap_5 clock_core_tap_7 clock_dac_leaf clock_host_west clock_host_east}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach name $feed_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus FIRM
    }
}

# The gated trees are built first, so that the trees above them see the
# latency behind each gate and clock it that much earlier.
clock_tree_synthesis -clk_nets [lmap net $gated {$net getName}] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
clock_tree_synthesis -clk_nets [lmap net [concat $host_nets [list $adc_root]] {$net getName}] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)

# The core taps also clock the spare flops, and without a stated limit the
# builder gave the east tap 14 branches against the kit's fanout limit of 8.
# The limit is set for the core trees alone, because on the host trees it
# added a level and pushed the host port registers 0.9 ns apart.
set_max_fanout 8 [current_design]
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $dac_leaf]] {$net getName}] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)

# Forwarded host clock from a twin of the transmit registers' leaf buffer,
# fed from the same net and placed at the mux. The leaf itself is full at
# the fanout limit, and the twin gives the mux the registers' latency.
set tx_register [pad_register {host_tx_data[0]}]
set tx_leaf     [[[$tx_register findITerm CLK] getNet] getFirstOutput]
if {$tx_leaf eq "NULL"} {
    utl::error FLW 970 "the transmit registers' clock has no driver"
}
set tx_leaf     [$tx_leaf getInst]
set tx_twin     [odb::dbInst_create $block [$tx_leaf getMaster] clock_host_tx_forward]
lassign [$tx_mux getLocation] x y
$tx_twin setLocation $x $y
$tx_twin setPlacementStatus PLACED
[$tx_twin findITerm A] connect [[$tx_leaf findITerm A] getNet]
set tx_forward  [odb::dbNet_create $block clock_host_tx_forward_net]
$tx_forward setSigType CLOCK
[$tx_twin findITerm X] connect $tx_forward
[$tx_mux findITerm A0] connect $tx_forward

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# Each tap's tree is as deep as its own sinks need, so the outer taps, with
# few sinks, come out early. Buffers are put in front of every tap that is
# early against the latest one, until they agree within half a stage. The
# DAC leaf is balanced with the taps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc feed_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^clock_(core_tap_.|dac_leaf|host_west|host_east)$} [$inst getName]]} {
            return [$inst getName]
        }
        if {[[$inst getMaster] getType] eq "BLOCK" || [string match "sg13g2_mux2*" [[$inst getMaster] getName]]} {
            return ""
        }
        set input [expr {[string match "*lgcp*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
}

# The host branches are not evened out. At this stage the timer sees the east
# branch's long unbuffered feed and puts its registers about 1 ns late, while
# after routing they come early, so padding the west branch to match put the
# receive registers 0.57 ns from the mean of the host port registers, over
# the 0.5 ns that sign-off allows.
set sinks_of {}
foreach pin [all_registers -clock_pins] {
    set feed [feed_of [$block findITerm [get_full_name $pin]]]
    if {$feed ne "" && ![string match "clock_host_*" $feed]} {
        dict lappend sinks_of $feed $pin
    }
}

proc group_latency {pins} {
    set late 0.0
    foreach pin $pins {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    return $late
}

set target 0.0
dict for {feed pins} $sinks_of {
    set target [expr {max($target, [group_latency $pins])}]
}

set balance [open $::env(REPORTS_DIR)/tap_balance.rpt w]
puts $balance [format "%-18s %8s %8s %8s" feed before after buffers]
dict for {feed pins} $sinks_of {
    set before [group_latency $pins]
    set latency $before
    set stage 0.1
    set added 0
    set load [get_pins $feed/A]
    lassign [[$block findInst $feed] getLocation] x y
    set aim $target
    while {$aim - $latency > $stage / 2 && $added < $::env(CLOCK_BALANCE_STAGES)} {
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins $load \
                        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                        -buffer_name ${feed}_delay -net_name ${feed}_delay_net]
        set load [get_pins [get_full_name $buffer]/A]
        lappend feed_insts [get_full_name $buffer]
        estimate_parasitics -placement
        set now [group_latency $pins]
        set stage [expr {max($now - $latency, 0.02)}]
        set latency $now
        incr added
    }
    puts $balance [format "%-18s %8.3f %8.3f %8d" $feed $before $latency $added]
}
close $balance

# A feed cell over the kit's fanout limit gets a twin on the same input net,
# which takes half of its loads, so both halves keep the feed's latency. The
# builder can leave a wide first level under a feed whose sinks are spread.
foreach feed {clock_core_tap_1 clock_core_tap_3 clock_core_tap_5 clock_core_tap_7 clock_dac_leaf \
              clock_host_west clock_host_east} {
    set inst [$block findInst $feed]
    if {$inst eq "NULL"} {
        continue
    }
    set loads [input_loads [[$inst findITerm X] getNet]]
    if {[llength $loads] <= 8} {
        continue
    }
    lassign [$inst getLocation] x y
    set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set twin_net [feed_cell ${feed}_twin [$inst getMaster] $x $y [[$inst findITerm A] getNet]]
    move_loads $moved $twin_net
    lappend feed_insts ${feed}_twin
    puts "clock_tree: $feed split, [llength $moved] of [llength $loads] loads moved to ${feed}_twin"
}

detailed_placement

# ----------------------------------------------------------------------------
# Repair with propagated clocks
# ----------------------------------------------------------------------------

# Port delays follow the tree once it is built, so the constraints are read
# again with clock_tree_built set, together with those of the test modes.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]

# ----------------------------------------------------------------------------
# Test-mode offset
# ----------------------------------------------------------------------------

# The placement estimate puts the host tree about 0.3 ns later than its
# routed extraction does, so the pass after routing sets the rest
set offset_stage       cts
set offset_parasitics  {estimate_parasitics -placement}
source [file join [file dirname [info script]] test_offset.tcl]
detailed_placement

foreach name $feed_insts {
    if {[$block findInst $name] ne "NULL"} {
        set_dont_touch [get_cells $name]
    }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
