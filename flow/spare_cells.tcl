# ============================================================================
# spare_cells.tcl
# Spare-cell clusters and fixed revision ties
# ============================================================================

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

set ::site       [[lindex [$block getRows] 0] getSite]
set ::row_height [$::site getHeight]
set ::row_ys {}
foreach row [$block getRows] {
    lappend ::row_ys [lindex [$row getOrigin] 1]
}
set ::row_ys [lsort -integer -unique $::row_ys]

# Boxes that a new fixed cell may not overlap, filed by row: fixed cells,
# macros with their halo, and placement blockages
proc take {x1 y1 x2 y2} {
    set first [lindex $::row_ys 0]
    set low   [expr {max(0, ($y1 - $first) / $::row_height)}]
    set high  [expr {min([llength $::row_ys] - 1, ($y2 - 1 - $first) / $::row_height)}]
    for {set index $low} {$index <= $high} {incr index} {
        set y [lindex $::row_ys $index]
        if {$y < $y2 && $y1 < $y + $::row_height} {
            dict lappend ::taken $y [list $x1 $x2]
        }
    }
}

set ::taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        continue
    }
    set box  [$inst getBBox]
    set halo 0
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
    }
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc is_free {y x1 x2} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach span [dict get $::taken $y] {
        lassign $span bx1 bx2
        if {$x1 < $bx2 && $bx1 < $x2} {
            return 0
        }
    }
    return 1
}

# Row segment at y that holds the span from x to x + width, or NULL
proc row_for {y x width} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] != $y} {
            continue
        }
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    return NULL
}

# Free span of the given width on a row, nearest to x, snapped to the sites,
# as x, y and the row's orientation
proc find_span {row_index x width} {
    set step [$::site getWidth]
    set y    [lindex $::row_ys $row_index]
    for {set offset 0} {$offset < 1000} {incr offset} {
        foreach sign {1 -1} {
            set start [expr {$x + $sign * $offset * $step}]
            set row   [row_for $y $start $width]
            if {$row eq "NULL"} {
                continue
            }
            set origin [lindex [$row getOrigin] 0]
            set start  [expr {$origin + (($start - $origin) / $step) * $step}]
            if {[row_for $y $start $width] ne "NULL" && [is_free $y $start [expr {$start + $width}]]} {
                return [list $start $y [$row getOrient]]
            }
        }
    }
    return {}
}

proc fix_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc nearest_row {y} {
    set best 0
    for {set index 0} {$index < [llength $::row_ys]} {incr index} {
        if {abs([lindex $::row_ys $index] - $y) < abs([lindex $::row_ys $best] - $y)} {
            set best $index
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Metal revision ties
# ----------------------------------------------------------------------------

# Each bit's pair is fixed side by side where global placement put the cell
# that drives the bit, so that a metal change joins the bit to the other cell
# with a short wire.
set revision_report {}
for {set bit 0} {$bit < 4} {incr bit} {
    set low  [$block findInst "u_core.u_config_regs.u_metal_revision.g_bit\\\[$bit\\\].u_low"]
    set high [$block findInst "u_core.u_config_regs.u_metal_revision.g_bit\\\[$bit\\\].u_high"]
    if {$low eq "NULL" || $high eq "NULL"} {
        utl::error FLW 951 "metal revision bit $bit has lost a tie cell"
    }
    lassign [$low getLocation] x y
    set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    set place [find_span [nearest_row $y] $x $width]
    if {$place eq {}} {
        utl::error FLW 952 "no free sites for metal revision bit $bit"
    }
    lassign $place x y orient
    fix_at $low $x $y $orient
    fix_at $high [expr {$x + [[$low getMaster] getWidth]}] $y $orient
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

set spare_total 0
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report "# name master x_um y_um orientation"
if {$::env(SPARE_CELLS)} {
    # The spare flops hang on the core clock behind its scan mux, so that
    # the clock tree gives them a balanced leaf and an ECO needs no clock wire.
    set clock_mux [$block findInst u_core.u_core_clock_mux.u_cell]
    if {$clock_mux eq "NULL"} {
        utl::error FLW 953 "no core clock mux"
    }
    set core_clock [[$clock_mux findITerm X] getNet]

    set recipe {}
    foreach item $::env(SPARE_RECIPE) {
        lassign [split $item :] role master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 954 "no cell $master_name for spare $role"
        }
        lappend recipe $role $master $count
    }
    lassign $::env(SPARE_ORIGIN) origin_x origin_y
    lassign $::env(SPARE_PITCH) pitch_x pitch_y
    lassign $::env(SPARE_GRID) columns rows

    set cluster 0
    for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
        for {set column 0} {$column < $columns} {incr column} {
            set prefix  [format "spare_%02d" $cluster]
            set centre_x [expr {round(($origin_x + $column * $pitch_x) * $dbu)}]
            set centre_y [expr {round(($origin_y + $grid_row * $pitch_y) * $dbu)}]

            # Cells of the cluster, flops on the lower row and the rest above
            set lower {}
            set upper {}
            set ties  {}
            foreach {role master count} $recipe {
                for {set index 0} {$index < $count} {incr index} {
                    set inst [odb::dbInst_create $block $master "${prefix}_$role$index"]
                    if {$role eq "tie"} {
                        lappend ties $inst
                    }
                    if {$role eq "flop"} {
                        lappend lower $inst
                    } else {
                        lappend upper $inst
                    }
                }
            }

            # The pair of rows nearest to the grid point whose free spans lie
            # closest to it, so that a cluster on a macro or its halo moves
            # to the nearest free place instead of along its row alone
            set widths {}
            foreach group [list $lower $upper] {
                set width 0
                foreach inst $group {
                    incr width [[$inst getMaster] getWidth]
                }
                lappend widths $width
            }
            set first [nearest_row [expr {$centre_y - $::row_height}]]
            set best {}
            for {set shift 0} {$shift <= 80} {incr shift} {
                foreach row_index [lsort -unique [list [expr {$first + $shift}] [expr {$first - $shift}]]] {
                    if {$row_index < 0 || $row_index + 1 >= [llength $::row_ys]} {
                        continue
                    }
                    set spans {}
                    set cost 0
                    foreach width $widths index [list $row_index [expr {$row_index + 1}]] {
                        set place [find_span $index [expr {$centre_x - $width / 2}] $width]
                        if {$place eq {}} {
                            set cost -1
                            break
                        }
                        lappend spans $place
                        set cost [expr {max($cost, hypot([lindex $place 0] + $width / 2 - $centre_x, \
                                                          [lindex $place 1] + $::row_height - $centre_y))}]
                    }
                    if {$cost >= 0 && ($best eq {} || $cost < [lindex $best 0])} {
                        set best [list $cost $spans]
                    }
                }
                if {$best ne {} && [lindex $best 0] < ($shift - 1) * $::row_height} {
                    break
                }
            }
            if {$best eq {}} {
                utl::error FLW 955 "no free sites for $prefix"
            }
            foreach group [list $lower $upper] place [lindex $best 1] {
                lassign $place x y orient
                foreach inst $group {
                    fix_at $inst $x $y $orient
                    incr x [[$inst getMaster] getWidth]
                }
            }

            # Inputs go to the cluster's tie cells, at most eight on each,
            # and outputs stay open.
            set inputs {}
            foreach inst [concat $lower $upper] {
                set master_name [[$inst getMaster] getName]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $core_clock
                    } elseif {$master_name ne "sg13g2_antennanp"} {
                        lappend inputs $iterm
                    }
                }
            }
            set tie_nets {}
            foreach tie $ties {
                set net [odb::dbNet_create $block "${prefix}_low[llength $tie_nets]"]
                [$tie findITerm L_LO] connect $net
                lappend tie_nets $net
            }
            if {[llength $inputs] > 8 * [llength $tie_nets]} {
                utl::error FLW 956 "$prefix has [llength $inputs] inputs for [llength $tie_nets] tie cells"
            }
            set index 0
            foreach iterm $inputs {
                $iterm connect [lindex $tie_nets [expr {$index % [llength $tie_nets]}]]
                incr index
            }
            foreach net $tie_nets {
                $net setDoNotTouch 1
            }

            # The flops stay open to the clock tree builder, which moves their
            # clock pins to its leaves.
            foreach inst [concat $lower $upper] {
                if {[lsearch -exact $lower $inst] < 0} {
                    $inst setDoNotTouch 1
                }
                lassign [$inst getLocation] x y
                puts $report [format "%-24s %-22s %10.3f %10.3f %s" [$inst getName] \
                    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                    [$inst getOrient]]
                incr spare_total
            }
            incr cluster
        }
    }
}
close $report

puts "spare_cells: $spare_total spare cells in [expr {$::env(SPARE_CELLS) ? $cluster : 0}] clusters, metal revision ties fixed"
