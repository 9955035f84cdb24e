# ============================================================================
# core_size.tcl
# Core and die size from the synthesized area
# ============================================================================

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] pad_order.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Every flip-flop is swapped for its scan twin after the floorplan, so the
# core is sized for the scan area.
set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[string match "PAD*" $type] || [string match "COVER*" $type]} {
        continue
    }
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$master getName]
    if {[regexp {^sg13g2_df(rbpq?_[12])$} $name -> suffix]} {
        set twin [$db findMaster "sg13g2_sdf$suffix"]
        set scan_extra [expr {$scan_extra + [master_area $twin] - [master_area $master]}]
        incr flops
    }
}
set dbu   [$block getDbUnitsPerMicron]
set total [expr {$cell_area + $scan_extra + $macro_area}]

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_w     [expr {[$site getWidth] / double($dbu)}]
set row_h      [expr {[$site getHeight] / double($dbu)}]
set util       $::env(CORE_UTIL_TARGET)
set aspect     $::env(CORE_ASPECT)

set core_area  [expr {$total / $util}]
set core_h     [expr {sqrt($core_area / $aspect)}]
set core_w     [expr {$core_h * $aspect}]

# The longest macro row and the pad count of the long edges set a floor on
# the width. A narrower core from the utilization is widened and keeps the
# aspect ratio.
set row_need 0.0
foreach row {SOUTH NORTH} {
    set length [expr {$::env(MACRO_CHANNEL) + 2.0 * $::env(MACRO_GAP) + 2.0 * $::env(MACRO_HALO)}]
    foreach wrapper [concat $::env(MACROS_${row}_WEST) $::env(MACROS_${row}_EAST)] {
        set length [expr {$length + [[[find_sram $wrapper] getMaster] getWidth] / double($dbu)}]
    }
    set row_need [expr {max($row_need, $length)}]
}
set long_edge  [expr {max([llength $pad_order(south)], [llength $pad_order(north)])}]
set pad_w      [expr {[[$db findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set pad_need   [expr {$long_edge * ($pad_w + 1.0) - 2.0 * $::env(CORE_RING_GAP)}]
set binding    utilization
if {$core_w < $row_need} {
    set core_w  $row_need
    set binding "macro row"
}
if {$core_w < $pad_need} {
    set core_w  $pad_need
    set binding "pad count"
}
set core_h     [expr {$core_w / $aspect}]

set core_w     [expr {ceil($core_w / $site_w) * $site_w}]
set core_h     [expr {ceil($core_h / $row_h) * $row_h}]

# A fixed outline takes the place of the sized one, because the die area,
# the supply pads' IR sources and the spare grid are coordinates of it. The
# sized core is still reported beside it.
set sized_w    $core_w
set sized_h    $core_h
if {[info exists ::env(CORE_OUTLINE)] && [llength $::env(CORE_OUTLINE)] == 2} {
    lassign $::env(CORE_OUTLINE) core_w core_h
    set binding "fixed outline"
}

set margin     [expr {$::env(PAD_RING_DEPTH) + $::env(CORE_RING_GAP)}]
set die_w      [expr {ceil($core_w + 2.0 * $margin)}]
set die_h      [expr {ceil($core_h + 2.0 * $margin)}]
set core_x     [expr {round($margin / $site_w) * $site_w}]
set core_y     [expr {round($margin / $row_h) * $row_h}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
                          [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/core_size.rpt w]
puts $report [format "%-28s %12.0f um2" "standard cells" $cell_area]
puts $report [format "%-28s %12.0f um2 (%d flip-flops)" "scan swap" $scan_extra $flops]
puts $report [format "%-28s %12.0f um2" "macros" $macro_area]
puts $report [format "%-28s %12.0f um2" "total" $total]
puts $report [format "%-28s %12.3f" "utilization target" $util]
puts $report [format "%-28s %12.3f x %.3f um" "sized core" $sized_w $sized_h]
puts $report [format "%-28s %12.3f x %.3f um" "core" $core_w $core_h]
puts $report [format "%-28s %12.3f" "utilization" [expr {$total / ($core_w * $core_h)}]]
puts $report [format "%-28s %12s" "width set by" $binding]
puts $report [format "%-28s %12.0f x %.0f um" "die" $die_w $die_h]
close $report
puts "core_size: core $core_w x $core_h um, die $die_w x $die_h um, width set by $binding"
