# ============================================================================
# route_opens.tcl
# Routing again the nets that extraction reads as open
# ============================================================================

# The router can end one branch of a net on a via of another branch without
# a junction between them. The layout is connected, but the extraction
# builds no resistor path across that point and leaves part of the net
# without parasitics. Such nets lose their wires and are routed again.
set ::opens_script [file join [file dirname [file normalize [info script]]] .. scripts spef_opens.py]

proc open_nets {dir} {
    file mkdir $dir
    write_def $dir/$::env(DESIGN_NAME).def
    exec env LEF_FILES=$::env(HOLD_LEFS) DEF_FILE=$dir/$::env(DESIGN_NAME).def \
        RCX_RULES=$::env(HOLD_RCX_RULES) SPEF_DIR=$dir CORNER_SCALES=[list nominal 1.0] \
        openroad -no_init -threads $::env(NUM_CORES) -exit \
        [file join [file dirname $::opens_script] .. flow views_spef.tcl] > $dir/spef.log 2>@1
    return [exec -ignorestderr python3 $::opens_script $dir/$::env(DESIGN_NAME)_nominal.spef]
}

proc reroute_open_nets {dir} {
    set nets [open_nets $dir]
    puts "route_opens: [llength $nets] open nets: $nets"
    if {[llength $nets] == 0} {
        return
    }
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "route_opens: no net $name in the database"
        }
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_opens_drc.rpt -or_seed $::env(OR_SEED)
    set left [open_nets $dir]
    if {[llength $left] > 0} {
        error "route_opens: still open after routing again: $left"
    }
    puts "route_opens: no open net left"
}
