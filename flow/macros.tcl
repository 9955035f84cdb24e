# ============================================================================
# macros.tcl
# SRAM rows along the long core edges
# ============================================================================

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0    [expr {[$core xMin] / double($dbu)}]
set y0    [expr {[$core yMin] / double($dbu)}]
set x1    [expr {[$core xMax] / double($dbu)}]
set y1    [expr {[$core yMax] / double($dbu)}]

set channel $::env(MACRO_CHANNEL)
set gap     $::env(MACRO_GAP)
set halo    $::env(MACRO_HALO)

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pad_centre_x {port} {
    set box [[pad_of_port $port] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Channel centres, under the pads whose signals pass through them
# ----------------------------------------------------------------------------

# Each row is split by a channel under its clock pad. Where that would push a
# half row past the core edge, the channel moves inwards just enough.
proc channel_centre {row port} {
    upvar x0 x0 x1 x1 channel channel gap gap halo halo
    set west 0.0
    foreach wrapper $::env(MACROS_${row}_WEST) {
        set west [expr {$west + [width_of [find_sram $wrapper]] + $gap}]
    }
    set east 0.0
    foreach wrapper $::env(MACROS_${row}_EAST) {
        set east [expr {$east + [width_of [find_sram $wrapper]] + $gap}]
    }
    set lowest  [expr {$x0 + $halo + $west - $gap + $channel / 2.0}]
    set highest [expr {$x1 - $halo - $east + $gap - $channel / 2.0}]
    if {$lowest > $highest} {
        utl::error FLW 920 "the $row macro row does not fit the core"
    }
    set centre [pad_centre_x $port]
    return [expr {min(max($centre, $lowest), $highest)}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# South row: mirrored so that the pins face up into the band. North row: as
# drawn, pins down.
set placed {}
foreach row {SOUTH NORTH} port {adc_clk core_clk} orient {MX R0} {
    set centre [channel_centre $row $port]
    set x [expr {$centre - $channel / 2.0}]
    foreach wrapper [lreverse $::env(MACROS_${row}_WEST)] {
        set inst [find_sram $wrapper]
        set x [expr {$x - [width_of $inst]}]
        set y [expr {$row eq "SOUTH" ? $y0 : $y1 - [height_of $inst]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        lappend placed $inst
        set x [expr {$x - $gap}]
    }
    set x [expr {$centre + $channel / 2.0}]
    foreach wrapper $::env(MACROS_${row}_EAST) {
        set inst [find_sram $wrapper]
        set y [expr {$row eq "SOUTH" ? $y0 : $y1 - [height_of $inst]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        lappend placed $inst
        set x [expr {$x + [width_of $inst] + $gap}]
    }
    set channel_x($row) $centre
}

# The setpoint buffer stands at the west end of the centre band, against the
# core edge.
foreach wrapper $::env(MACROS_BAND_WEST) {
    set inst [find_sram $wrapper]
    set y [expr {($y0 + $y1 - [height_of $inst]) / 2.0}]
    place_macro -macro_name [$inst getName] -location [list $x0 $y] -orientation R0
    lappend placed $inst
}

# ----------------------------------------------------------------------------
# Halos and channels
# ----------------------------------------------------------------------------

# Hard halos keep cells off the macro edges, and soft blockages over the
# centre channels keep the placer from filling them, since the pad signals
# route through there.
foreach inst $placed {
    set box [$inst getBBox]
    set h [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
        [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
    $inst setPlacementStatus FIRM
}

foreach row {SOUTH NORTH} {
    set height [height_of [find_sram [lindex $::env(MACROS_${row}_WEST) 0]]]
    set cx $channel_x($row)
    set bottom [expr {$row eq "SOUTH" ? $y0 : $y1 - $height - $halo}]
    set top    [expr {$row eq "SOUTH" ? $y0 + $height + $halo : $y1}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($cx - $channel / 2.0) * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round(($cx + $channel / 2.0) * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# West end of the band, out of the first spare column's reach
set west_edge [expr {[lindex $::env(SPARE_ORIGIN) 0] - $::env(SPARE_WEST_REACH)}]
odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($west_edge * $dbu)}] [expr {round($y1 * $dbu)}]
