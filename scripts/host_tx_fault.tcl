# ============================================================================
# host_tx_fault.tcl
# Copy of a layout with one delay cell taken out
# ============================================================================

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

set inst [$block findInst $::env(FAULT_CELL)]
if {$inst eq "NULL"} {
    error "no cell $::env(FAULT_CELL) in $::env(FINAL_ODB)"
}
set input  [[$inst findITerm A] getNet]
set output [[$inst findITerm X] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
    }
}
odb::dbInst_destroy $inst
odb::dbNet_destroy $output
write_db $::env(FAULT_ODB)
puts "host_tx_fault: $::env(FAULT_CELL) taken out"
