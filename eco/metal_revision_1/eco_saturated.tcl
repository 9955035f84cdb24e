# ============================================================================
# eco_saturated.tcl
# Metal-only change: STATUS integrator saturation flag
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 5_route.sdc

set block  [ord::get_db_block]
set out    $::env(ECO_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out

# ----------------------------------------------------------------------------
# Objects by name
# ----------------------------------------------------------------------------

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "no instance $name"
    }
    return $inst
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 972 "no net $name"
    }
    return $net
}

proc pin_net {inst_name pin} {
    set net [[[inst_of $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 973 "$inst_name/$pin is not connected"
    }
    return $net
}

# Every net whose pins change loses its wires and is routed again. The
# length of each removed wire is kept for the record.
set ::touched {}
set ::before  [dict create]

proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
        dict set ::before [$net getName] [wire_length $net]
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# The spares and their tie nets are dont_touch. The mark is lifted for the
# change and set again afterwards.
set ::held {}

proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

# Moves one pin to a net, from the tie net or design net that held it
proc join_pin {inst_name pin net} {
    set inst  [inst_of $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 974 "no pin $inst_name/$pin"
    }
    release $inst
    release $net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    return [$wire getLength]
}

# ----------------------------------------------------------------------------
# Change table
# ----------------------------------------------------------------------------

# The set gates and the flag sit in cluster 26, beside the integrator's v_q,
# and the read-back and clear gates in cluster 17, beside data_q[2]. Only the
# flag's output and the registered clear decode cross between them.
set set_cluster  spare_26
set read_cluster spare_17
set flag         ${set_cluster}_flop0

# Design nets that the change reads. In the base netlist the clamp select of
# v_q is the AND of two nets, one low on each rail's overflow, and
# stage_valid[13] reaches the set gates through its inverted buffer.
set no_positive_overflow [net_of _07613_]
set no_negative_overflow [net_of _07637_]
set stage13_n            [net_of net2005]
set flush_slot           [net_of {u_core.u_datapath.u_pi.slot2\[7\]}]
set register_write       [net_of _21553_]
set status_address       [net_of _05058_]
set data_bit2            [net_of {u_core.u_config_regs.data_q\[2\]}]
set status_reset         [pin_net {u_core.u_config_regs.status_discard_q$_DFFE_PN0P_} RESET_B]
set scan_enable          [net_of net6064]

# The flag joins the chain between two flops of the parameter table's
# address register, on one core clock leaf
set chain_from {u_core.u_datapath.u_param.addr\[5\]$_DFF_PN0_}
set chain_to   {u_core.u_datapath.u_param.addr\[3\]$_DFF_PN0_}
if {[pin_net $chain_to SCD] ne [pin_net $chain_from Q]} {
    utl::error FLW 975 "$chain_from and $chain_to are not neighbours on the scan chain"
}
set chain_net [pin_net $chain_from Q]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Set condition and sticky flag
# ----------------------------------------------------------------------------

set overflow  [new_net eco_overflow]
set idle      [new_net eco_idle]
set live      [new_net eco_live]
set set_pulse [new_net eco_set]
set keep      [new_net eco_keep]
set next      [new_net eco_next]
set saturated [new_net eco_saturated]
set saturated_n [new_net eco_saturated_n]
set clear     [new_net eco_clear]

join_pin ${set_cluster}_nand0 A $no_positive_overflow
join_pin ${set_cluster}_nand0 B $no_negative_overflow
join_pin ${set_cluster}_nand0 Y $overflow

join_pin ${set_cluster}_or0 A $flush_slot
join_pin ${set_cluster}_or0 B $stage13_n
join_pin ${set_cluster}_or0 X $idle

join_pin ${set_cluster}_inv0 A $idle
join_pin ${set_cluster}_inv0 Y $live

join_pin ${set_cluster}_and0 A $overflow
join_pin ${set_cluster}_and0 B $live
join_pin ${set_cluster}_and0 X $set_pulse

# keep = flag and not clear; next = set or keep
join_pin ${set_cluster}_nor0 A $saturated_n
join_pin ${set_cluster}_nor0 B $clear
join_pin ${set_cluster}_nor0 Y $keep

join_pin ${set_cluster}_mux0 S $set_pulse
join_pin ${set_cluster}_mux0 A0 $keep
join_pin ${set_cluster}_mux0 A1 $set_pulse
join_pin ${set_cluster}_mux0 X $next

join_pin $flag D $next
join_pin $flag RESET_B $status_reset
join_pin $flag SCE $scan_enable
join_pin $flag SCD $chain_net
join_pin $flag Q $saturated
join_pin $flag Q_N $saturated_n
join_pin $chain_to SCD $saturated

# ----------------------------------------------------------------------------
# Clear by a write of 1 to bit 2, and read-back
# ----------------------------------------------------------------------------

set write_n     [new_net eco_write2_n]
set other_addr  [new_net eco_other_address]
set status_bit2 [new_net eco_status_bit2]

join_pin ${read_cluster}_nand0 A $register_write
join_pin ${read_cluster}_nand0 B $data_bit2
join_pin ${read_cluster}_nand0 Y $write_n

join_pin ${read_cluster}_inv0 A $status_address
join_pin ${read_cluster}_inv0 Y $other_addr

join_pin ${read_cluster}_nor0 A $write_n
join_pin ${read_cluster}_nor0 B $other_addr
join_pin ${read_cluster}_nor0 Y $clear

# Bit 2 of the register value is zero at every address but STATUS, so the
# address decode selects the flag into the read-back gate's input
set readback_gate _26834_
set value_bit2    [pin_net $readback_gate A2]
join_pin ${read_cluster}_mux0 S $status_address
join_pin ${read_cluster}_mux0 A0 $value_bit2
join_pin ${read_cluster}_mux0 A1 $saturated
join_pin ${read_cluster}_mux0 X $status_bit2
join_pin $readback_gate A2 $status_bit2

# ----------------------------------------------------------------------------
# Metal revision 1
# ----------------------------------------------------------------------------

set revision_low  {u_core.u_config_regs.u_metal_revision.g_bit\[0\].u_low}
set revision_high {u_core.u_config_regs.u_metal_revision.g_bit\[0\].u_high}
set revision_net  [pin_net $revision_low L_LO]
set open_net      [[[inst_of $revision_high] findITerm L_HI] getNet]

# The tie-low cell takes over the open net of the tie-high cell, so that
# both cells stay connected as in the base
if {$open_net eq "NULL"} {
    set open_net [new_net eco_revision0_open]
}
release [inst_of $revision_high]
release $open_net
[[inst_of $revision_high] findITerm L_HI] disconnect
join_pin $revision_high L_HI $revision_net
join_pin $revision_low L_LO $open_net

foreach object $::held {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5
foreach net $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $::touched] nets rerouted"
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -or_seed 1 -verbose 1

set antenna_nets [check_antennas -report_file $out/antenna.rpt]
if {$antenna_nets > 0} {
    utl::error FLW 976 "$antenna_nets nets break the antenna rule after the change"
}

# ----------------------------------------------------------------------------
# Record and results
# ----------------------------------------------------------------------------

set record [open $out/rerouted.rpt w]
puts $record [format "%-40s %12s %12s" "# net" "before_um" "after_um"]
set dbu [$block getDbUnitsPerMicron]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::touched] {
    set name [$net getName]
    set old  [dict get $::before $name]
    puts $record [format "%-40s %12.1f %12.1f" $name [expr {$old / double($dbu)}] \
        [expr {[wire_length $net] / double($dbu)}]]
}
close $record

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $out/$design.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v
