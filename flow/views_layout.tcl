# ============================================================================
# views_layout.tcl
# Chip abstract and netlists for hand-off
# ============================================================================

read_db $::env(FINAL_ODB)

set views  $::env(VIEWS_DIR)
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The LVS netlist keeps every cell and its supply pins. The simulation and
# timing netlist leaves out fill, corner, bond pad and antenna diode cells.
write_verilog -include_pwr_gnd $views/netlist/${design}_lvs.v
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70 sg13g2_antennanp} \
    $views/netlist/$design.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The signal pins lie on Metal5 in the database and the supplies on
# TopMetal2, but every bond pad carries all metals up to TopMetal2, where the
# passivation is opened. Each pin is therefore written as its bond pad's
# opening on TopMetal2, and every layer is blocked elsewhere.
set opening_layer TopMetal2
set die           [$block getDieArea]
set die_set       [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set opening_set   [odb::newSetFromRect 0 0 0 0]
set openings      0

# Bond pads
set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        set box [$inst getBBox]
        lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

set lef [open $views/lef/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# Pins
set bterms [dict create]
foreach bterm [$block getBTerms] {
    dict set bterms [$bterm getName] $bterm
}
foreach name [lsort [dict keys $bterms]] {
    set bterm [dict get $bterms $name]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pads} {
                puts "views: FAIL, a pin of $name lies on no bond pad"
                exit 1
            }
            puts $lef "    PORT"
            puts $lef "      LAYER $opening_layer ;"
            puts $lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
            puts $lef "    END"
            set opening_set [odb::orSet $opening_set \
                [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            incr openings
        }
    }
    puts $lef "  END $name"
}

# Obstructions
puts $lef "  OBS"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    puts $lef "    LAYER [$layer getName] ;"
    set blocked $die_set
    if {[$layer getName] eq $opening_layer} {
        set blocked [odb::subtractSet $die_set $opening_set]
    }
    foreach rect [odb::getRectangles $blocked] {
        puts $lef "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;"
    }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

if {$openings != [llength $pads]} {
    puts "views: FAIL, $openings pin shapes for [llength $pads] bond pads"
    exit 1
}
puts "views: [llength [$block getBTerms]] pins, $openings bond pad openings"
