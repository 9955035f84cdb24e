# ============================================================================
# util.tcl
# Queries shared by the floorplan scripts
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
