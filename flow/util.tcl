# ============================================================================
# util.tcl
# Queries shared by the flow scripts
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM macro behind a wrapper instance name
# ----------------------------------------------------------------------------

proc find_sram {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "wrapper $wrapper matches [llength $found] SRAM macros"
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Pad cell whose pad pin carries a top-level port
# ----------------------------------------------------------------------------

proc pad_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 902 "no top-level port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match "PAD*" [[$inst getMaster] getType]]} {
            return $inst
        }
    }
    utl::error FLW 903 "port $port reaches no pad cell"
}

# ----------------------------------------------------------------------------
# Clock mux whose first input comes from a clock pad
# ----------------------------------------------------------------------------

proc clock_mux {port} {
    set pad_net [[[pad_of_port $port] findITerm p2c] getNet]
    foreach iterm [$pad_net getITerms] {
        set inst [$iterm getInst]
        if {[string match "sg13g2_mux2*" [[$inst getMaster] getName]] && \
            [[$iterm getMTerm] getName] eq "A0"} {
            return $inst
        }
    }
    utl::error FLW 980 "no clock mux behind the $port pad"
}

# ----------------------------------------------------------------------------
# TopVia2 array
# ----------------------------------------------------------------------------

# Via array of TopVia2 that fills a box, by the kit's generate rule
proc join_via {name box} {
    set tech  [ord::get_db_tech]
    set cut   900
    set pitch 1960
    set enclosure 550
    set columns [expr {([$box dx] - 2 * $enclosure - $cut) / $pitch + 1}]
    set rows    [expr {([$box dy] - 2 * $enclosure - $cut) / $pitch + 1}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer    [$tech findLayer TopVia2]
    $params setTopLayer    [$tech findLayer TopMetal2]
    $params setXCutSize    $cut
    $params setYCutSize    $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure    $enclosure
    $params setYTopEnclosure    $enclosure
    $params setNumCutCols  $columns
    $params setNumCutRows  $rows
    set via [odb::dbVia_create [ord::get_db_block] $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $via setViaParams $params
    return $via
}

# ----------------------------------------------------------------------------
# Special wires of a net on one layer
# ----------------------------------------------------------------------------

proc boxes_on {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
                lappend found $wire
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Worst slack of a scene
# ----------------------------------------------------------------------------

proc worst {scene delay args} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 \
                   -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
