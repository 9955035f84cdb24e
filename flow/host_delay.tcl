# ============================================================================
# host_delay.tcl
# Matched output delay of the host transmit data
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] util.tcl]
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set drive_master [$db findMaster $::env(HOST_TX_DRIVE_CELL)]
set delay_master [$db findMaster $::env(HOST_TX_DELAY_CELL)]
set stages       $::env(HOST_TX_DELAY_STAGES)
if {$drive_master eq "NULL" || $delay_master eq "NULL"} {
    utl::error FLW 940 "host transmit delay cells $::env(HOST_TX_DRIVE_CELL) or $::env(HOST_TX_DELAY_CELL) not found"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]}]
}

proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc add_cell {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each bit gets a driver beside its output register and a chain of equal
# delay cells beside its pad's core pin, so that the long wire between them
# is driven hard and every cell sits at the same place relative to its end.
# The placement repair's buffers and inverter pairs on the old path are
# removed first. Synthesis keeps the register's polarity, so the path holds
# an even number of inverters and the chain takes the register's output.
set chain_cells {}
set chain_nets  {}
set pitch [$delay_master getWidth]
for {set bit 0} {$bit < 8} {incr bit} {
    set pad [pad_of_port "host_tx_data\[$bit\]"]
    set pad_pin [$pad findITerm c2p]
    set net [$pad_pin getNet]
    set passed {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 941 "host_tx_data\[$bit\] has no driver behind its pad"
        }
        set inst [$driver getInst]
        if {![single_input $inst]} {
            break
        }
        lappend passed $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set net [$iterm getNet]
            }
        }
    }
    set register $inst
    if {![string match "*tx_data*" [$register getName]]} {
        utl::error FLW 942 "host_tx_data\[$bit\] is driven by [$register getName], not its output register"
    }
    set register_net $net
    lappend chain_nets $register_net

    $pad_pin disconnect
    set removed 0
    foreach inst $passed {
        set output [[$inst getFirstOutput] getNet]
        if {[has_loads $output]} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }

    lassign [$register getLocation] register_x register_y
    set drive_net [new_net host_tx_drive_${bit}_net]
    lappend chain_cells [add_cell $drive_master host_tx_drive_$bit \
                             [expr {$register_x + [[$register getMaster] getWidth]}] $register_y \
                             $register_net $drive_net]
    lappend chain_nets $drive_net

    # The chain lies in one row level with the pad pin, a few sites inside
    # the core edge. The router's repair after detailed routing stopped with
    # an index error in its buffer sites while the chains ended at the edge.
    set pin_box [$pad_pin getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 4 * $dbu))}]
    set x [expr {[$core xMax] - ($stages + 3) * $pitch}]
    set input $drive_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set output [new_net [expr {$stage < $stages ? "host_tx_delay_${bit}_${stage}_net" : "host_tx_data_${bit}_out"}]]
        lappend chain_nets $output
        lappend chain_cells [add_cell $delay_master host_tx_delay_${bit}_$stage \
                                 [expr {$x + ($stage - 1) * $pitch}] $y $input $output]
        set input $output
    }
    $pad_pin connect $input
    puts "host_delay: host_tx_data\[$bit\] from [$register getName], $removed of [llength $passed] cells on the old path removed"
}

# ----------------------------------------------------------------------------
# Legalize and keep
# ----------------------------------------------------------------------------

# Repairs and resizing leave the chains as they are, and later legalizing
# keeps them where they stand. The register's output net is kept too,
# because the clock tree stage's placement estimate puts the forwarded clock
# about 0.8 ns late at the fast corner, where its hold repair would
# otherwise pad that net (two cells a bit on a trial build). The register
# itself is left free, since the clock tree moves its clock pin.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

foreach inst $chain_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $chain_nets {
    set_dont_touch [get_nets [$net getName]]
}

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
