# ============================================================================
# sram_straps.tcl
# TopMetal1 straps across the SRAMs
# ============================================================================

# The SRAM rows fill the core from end to end along both long edges, and the
# core grid's TopMetal1 stripes stop at every SRAM, so the logic band between
# the rows was fed only from its ends and the centre channel along TopMetal2.
# Over every second supply pin column of each SRAM, a TopMetal1 strap runs
# from the net's nearest ring side or strap below the SRAM to the nearest one
# above it. Centred on a pin of its own net, it clears the other net's stacks
# between the pins, and it needs no via below TopMetal1, so no signal track
# is taken.

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set top1  [$tech findLayer TopMetal1]

set strap_width [expr {round(4.0 * $dbu)}]
set clearance   [expr {round(2.0 * $dbu)}]
set every       2

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# TopMetal1 boxes of a net, vias included by their outline and flagged when
# they reach TopMetal2
proc top1_boxes {net} {
    set found {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set joins_top2 0
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {[lsearch -exact $layers TopMetal1] < 0} {
                    continue
                }
                set joins_top2 [expr {[lindex $layers 1] eq "TopMetal2"}]
            } elseif {[[$wire getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $joins_top2]
        }
    }
    return $found
}

proc overlaps {box x1 y1 x2 y2 margin} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$bx1 < $x2 + $margin && $x1 - $margin < $bx2 && $by1 < $y2 + $margin && $y1 - $margin < $by2}]
}

# x centres of an SRAM's Metal4 pin columns of one net
proc pin_columns {inst pins} {
    set columns {}
    foreach pin_name $pins {
        set mterm [[$inst getMaster] findMTerm $pin_name]
        if {$mterm eq "NULL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                [$inst getTransform] apply $rect
                lappend columns [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [$rect dx]]
            }
        }
    }
    return [lsort -unique -integer -index 0 $columns]
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

set placed  0
set skipped 0
set joins   0
set wrappers [concat $::env(MACROS_SOUTH_WEST) $::env(MACROS_SOUTH_EAST) \
                     $::env(MACROS_NORTH_WEST) $::env(MACROS_NORTH_EAST) $::env(MACROS_BAND_WEST)]
foreach wrapper $wrappers {
    set inst [find_sram $wrapper]
    set sram [$inst getBBox]

    foreach net_name {VDD VSS} other_name {VSS VDD} pins {{VDD! VDDARRAY!} {VSS!}} {
        set net    [$block findNet $net_name]
        set others [top1_boxes [$block findNet $other_name]]
        set mine   [top1_boxes $net]
        set own    [lsearch -all -inline -index 4 $mine 1]
        set wires  [boxes_on $net TopMetal2]

        # Nearest ring side or strap of the net below and above the SRAM
        set below ""
        set above ""
        foreach wire $wires {
            if {[$wire getDX] < [$core dx] / 2} {
                continue
            }
            if {[$wire yMax] < [$sram yMin] && ($below eq "" || [$wire yMax] > [$below yMax])} {
                set below $wire
            }
            if {[$wire yMin] > [$sram yMax] && ($above eq "" || [$wire yMin] < [$above yMin])} {
                set above $wire
            }
        }
        if {$below eq "" || $above eq ""} {
            utl::error FLW 980 "no $net_name strap below or above [$inst getName]"
        }
        set y1 [$below yMin]
        set y2 [$above yMax]

        set index 0
        foreach column [pin_columns $inst $pins] {
            lassign $column x pin_width
            if {$pin_width < $strap_width || [incr index] % $every != 1} {
                continue
            }
            set x1 [expr {$x - $strap_width / 2}]
            set x2 [expr {$x1 + $strap_width}]
            set clear 1
            foreach box $others {
                if {[overlaps $box $x1 $y1 $x2 $y2 $clearance]} {
                    set clear 0
                    break
                }
            }
            # A shape of the same net must overlap the strap or keep
            # its distance
            foreach box $mine {
                if {!$clear} {
                    break
                }
                if {[overlaps $box $x1 $y1 $x2 $y2 $clearance] && ![overlaps $box $x1 $y1 $x2 $y2 0]} {
                    set clear 0
                }
            }
            if {!$clear} {
                incr skipped
                continue
            }

            set swire [odb::dbSWire_create $net ROUTED]
            odb::dbSBox_create $swire $top1 $x1 $y1 $x2 $y2 STRIPE
            incr placed

            # TopVia2 at each crossing of a strap of the same net that
            # has no via there yet
            foreach wire $wires {
                if {[$wire xMax] < $x2 || [$wire xMin] > $x1 || [$wire yMax] <= $y1 || [$wire yMin] >= $y2} {
                    continue
                }
                set cross [odb::Rect]
                $cross init $x1 [expr {max([$wire yMin], $y1)}] $x2 [expr {min([$wire yMax], $y2)}]
                set joined 0
                foreach box $own {
                    if {[overlaps $box [$cross xMin] [$cross yMin] [$cross xMax] [$cross yMax] 0]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    continue
                }
                set via [join_via "sram_join_[incr joins]" $cross]
                odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] \
                    [expr {([$cross yMin] + [$cross yMax]) / 2}] STRIPE
            }
        }
    }
}
puts "sram_straps: $placed straps across the SRAMs, $skipped pin columns left clear, $joins TopVia2 joins"
