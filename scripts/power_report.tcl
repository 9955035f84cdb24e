# ============================================================================
# power_report.tcl
# Power of one simulated workload at the typical corner
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts "parasitics: extracted, $::env(SPEF_FILE)"
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)

# Pins that the dump misses get a default rate, so the caller compares this
# count with the number annotated
puts "pins [llength [get_pins *]]"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 4 > $::env(REPORT_FILE)
report_power -digits 4

# ----------------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------------

# Written only when POWER_INSTANCES is set, beside the report and in the
# sign-off command's columns, so that the two can be compared cell by cell.
# It reads the figures above and changes none.
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ni {"" 0}} {
    set table [open "[regsub {\.rpt$} $::env(REPORT_FILE) {}].instances.tsv" w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [get_cells *] {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
    puts "instances [llength [get_cells *]]"
}
