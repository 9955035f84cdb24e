# ============================================================================
# synth.tcl
# Synthesis of biwa_cac with gatesyn
# ============================================================================

set top        $::env(TOP)
set out_dir    $::env(SYNTH_DIR)
set mac_lanes  $::env(MAC_LANES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# The standard cells come first because the first library sets the units, and
# the macros come last.
read_liberty $::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SYNTH_LEFS)

# Pads come only from the RTL, because the mapper would otherwise take input
# pads for buffers. Scan flip-flops, latches and clock gates are left to the
# scan swap, the lockup latches and the clock_gate wrapper.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_slgcp_1
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter MAC_LANES=$mac_lanes $::env(RTL_FILES)

# Registers keep their RTL names and are neither merged nor dropped, so that
# the sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $::env(SDC_FILE)

# Every pad stays, whether or not the logic reads it.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*}]

# Both tie cells of every metal revision bit stay, the unused one with its
# output open, so that a metal change can move the bit to the other level.
set_dont_touch [get_cells -hierarchical *u_metal_revision*]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -seed $::env(SEED) -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_self_check             > $out_dir/self_check.rpt

write_netlist -flat $out_dir/$top.v
