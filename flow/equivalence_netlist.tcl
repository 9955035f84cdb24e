# ============================================================================
# equivalence_netlist.tcl
# Placed netlist for the proof, with scan held off
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]

# The RTL ties scan_out low and the chain end drives it after stitching, so
# the copy for the proof ties the pad input low again. The port stays, so
# that the synthesis stages still guide the proof.
set pad   [pad_of_port scan_out]
set iterm [$pad findITerm c2p]
$iterm disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_out_proof_tie]
set net [odb::dbNet_create $block scan_out_proof_low]
[$tie findITerm L_LO] connect $net
$iterm connect $net

# The pads are black boxes in the proof, so the constant on scan_en stops at
# its pad. The scan enables of the flip-flops are tied low in the copy
# instead, and the clock gates keep the pad's net as in the RTL. The spare
# flops have theirs on a tie cell of their own already.
set scan_tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_proof_tie]
set scan_low [odb::dbNet_create $block scan_enable_proof_low]
[$scan_tie findITerm L_LO] connect $scan_low
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
        set iterm [$inst findITerm SCE]
        $iterm disconnect
        $iterm connect $scan_low
    }
}

write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(EQ_NETLIST)
