# ============================================================================
# pad_straps.tcl
# Core ring joined to the core supply pads
# ============================================================================

# The stock ring connection finds no pad pin at the core edge of this kit's
# supply pads, so each pad is joined here. A VDD pad has its own TopMetal2
# pin, which a TopMetal2 strap carries to the outer VDD ring. VSS reaches a
# pad only on the TopMetal1 rail along its core edge, so at each VSS pad a
# TopMetal1 strap runs from that rail under the VDD ring to the inner VSS
# ring, and a via array joins it there.

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set space [expr {round(2.0 * $dbu)}]

# Each strap is two 18 um fingers 4 um apart, since top metal wider than
# 30 um would need slits
set finger [expr {round(18.0 * $dbu)}]
set gap    [expr {round(4.0 * $dbu)}]
set strap  [expr {2 * $finger + $gap}]

proc pin_box {inst pin layer} {
    set found {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            [$inst getTransform] apply $rect
            lappend found $rect
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

set joined 0
foreach master_name {sg13g2_IOPadVdd sg13g2_IOPadVss} net_name {VDD VSS} other_name {VSS VDD} \
        layer {TopMetal2 TopMetal1} pin {vdd vss} {
    set net   [$block findNet $net_name]
    set other [$block findNet $other_name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set pad   [$inst getBBox]
        set south [expr {[$pad yMax] <= [$core yMin]}]
        if {!$south && [$pad yMin] < [$core yMax]} {
            utl::error FLW 970 "supply pad [$inst getName] is not on the north or south edge"
        }

        # Pin shape nearest the core
        set pin_rect {}
        foreach rect [pin_box $inst $pin $layer] {
            if {[$rect dx] < [$pad dx] / 2} {
                continue
            }
            if {$pin_rect eq "" || ($south ? [$rect yMax] > [$pin_rect yMax] : [$rect yMin] < [$pin_rect yMin])} {
                set pin_rect $rect
            }
        }
        if {$pin_rect eq ""} {
            utl::error FLW 971 "no $pin pin on $layer in [$inst getName]"
        }

        # Ring side of the same net between pad and core
        set ring {}
        foreach wire [boxes_on $net TopMetal2] {
            if {[$wire getDX] < [$core dx] / 2} {
                continue
            }
            if {($south && [$wire yMin] >= [$pad yMax] && [$wire yMax] <= [$core yMin]) || \
                (!$south && [$wire yMax] <= [$pad yMin] && [$wire yMin] >= [$core yMax])} {
                set ring $wire
            }
        }
        if {$ring eq ""} {
            utl::error FLW 972 "no $net_name ring beside [$inst getName]"
        }
        set y1 [expr {$south ? [$pin_rect yMin] : [$ring yMin]}]
        set y2 [expr {$south ? [$ring yMax] : [$pin_rect yMax]}]

        # Strap placed clear of the other net on the same layer
        set blocked {}
        foreach wire [boxes_on $other $layer] {
            if {[$wire yMax] > $y1 - $space && [$wire yMin] < $y2 + $space} {
                lappend blocked [list [expr {[$wire xMin] - $space}] [expr {[$wire xMax] + $space}]]
            }
        }
        set x1 ""
        for {set x [$pin_rect xMin]} {$x + $strap <= [$pin_rect xMax]} {incr x $dbu} {
            set clear 1
            foreach span $blocked {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x + $strap} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set x1 $x
                break
            }
        }
        if {$x1 eq ""} {
            utl::error FLW 973 "no room for a strap at [$inst getName]"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach left [list $x1 [expr {$x1 + $finger + $gap}]] {
            odb::dbSBox_create $swire [$tech findLayer $layer] $left $y1 [expr {$left + $finger}] $y2 STRIPE
            if {$layer ne "TopMetal2"} {
                set overlap [odb::Rect]
                $overlap init $left [$ring yMin] [expr {$left + $finger}] [$ring yMax]
                set via [join_via "pad_join_[$inst getName]_$left" $overlap]
                odb::dbSBox_create $swire $via [expr {$left + $finger / 2}] \
                    [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
            }
        }
        incr joined
    }
}
puts "pad_straps: $joined supply pads joined to the core ring"
