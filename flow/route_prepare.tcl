# ============================================================================
# route_prepare.tcl
# Layers, port pins and SRAM diodes before global route
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The repairs of global routing see both modes, and take the routing
# stages' margins.
source [file join [file dirname [info script]] modes.tcl]
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_MARGIN)
set ::env(SLEW_MARGIN)       $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN)        $::env(ROUTE_CAP_MARGIN)

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so it keeps the largest
# reserve. These apply to routing alone, after the placement has used the
# floorplan's flat value.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------

# The ports' pins lie on the bond pads, which reach up to TopMetal2, while
# signal nets are held to the top routing layer. Each such pin is redrawn on
# that layer, where the bond pad's own metal joins it, before routing, so
# that the repairs see the port nets as they stay.
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set lowered   0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] <= [$top_layer getRoutingLevel]} {
                continue
            }
            odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            odb::dbBox_destroy $box
            incr lowered
        }
    }
}
puts "route_prepare: $lowered port pins moved down to $::env(MAX_ROUTING_LAYER)"

# ----------------------------------------------------------------------------
# Diodes at the SRAM boundary
# ----------------------------------------------------------------------------

# The SRAM views carry no antenna areas, so the checker cannot see a long
# wire into a macro input or from a macro output to a gate. A diode is put
# beside every macro input that logic drives and beside every gate that a
# macro drives, and legalized with the rest.
set diode_master [$db findMaster $::env(SRAM_DIODE_CELL)]
set diodes 0
set tied   0

# Tied inputs get no diode. The tie cell's output diffusion drains the wire
# already, and the repair after global route takes a diode on a tie net for
# a second load: it gives the pin a new tie cell and leaves the old one
# driving the diode alone.
proc is_tie {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            return 0
        }
    }
    return 1
}

proc add_diode {net x y} {
    upvar diode_master diode_master diodes diodes block block
    set inst [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}

foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
                incr tied
                continue
            }
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            continue
        }
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] getType] eq "BLOCK"} {
                continue
            }
            lassign [[$load getInst] getLocation] x y
            add_diode $net $x $y
        }
    }
}
puts "route_prepare: $diodes diodes at SRAM pins, $tied tied SRAM inputs without"

global_connect
detailed_placement
check_placement
