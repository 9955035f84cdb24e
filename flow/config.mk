# ============================================================================
# config.mk
# Flow settings for biwa_cac in IHP SG13G2
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME             =  biwa_cac
export DESIGN_NICKNAME         =  biwa_cac
export PLATFORM                =  ihp-sg13g2

export SYNTH_NETLIST_FILES     =  $(FLOW_NETLIST)
export SDC_FILE                =  $(FLOW_SDC)

FLOW_DIR                       := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SRAM_DIR                       =  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS                          =  RM_IHPSG13_2P_256x32_c2_bm_bist \
                                  RM_IHPSG13_2P_256x16_c2_bm_bist \
                                  RM_IHPSG13_1P_256x48_c2_bm_bist \
                                  RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS         =  $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS          =  $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS    =  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS    =  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS     =  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Setup is judged at the slow corner and hold at the fast one.
export CORNERS                 =  slow fast

# Pads come from the RTL alone, because repair would otherwise take input
# pads for buffers.
export DONT_USE_CELLS          += sg13g2_IOPad* sg13g2_ebufn_* sg13g2_einvn_*

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES               =  8
export OR_SEED                 =  17
export SKIP_REPORT_METRICS     =  1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTIL_TARGET        =  0.52
export CORE_ASPECT             =  4.0

# Outline of base revision E, kept for release 2.0 within the die area goal
export CORE_OUTLINE            =  3166.08 793.8
export PAD_RING_DEPTH          =  320
export CORE_RING_GAP           =  55

export PRE_FLOORPLAN_TCL       =  $(FLOW_DIR)floorplan_start.tcl
export FOOTPRINT_TCL           =  $(FLOW_DIR)pads.tcl
export POST_FLOORPLAN_TCL      =  $(FLOW_DIR)scan_swap.tcl
export MAKE_TRACKS             =  $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL           =  $(FLOW_DIR)route_layers.tcl
export DONT_BUFFER_PORTS       =  1

export MACRO_PLACEMENT_TCL     =  $(FLOW_DIR)macros.tcl
export MACROS_SOUTH_WEST       =  acc_i0 acc_q0
export MACROS_SOUTH_EAST       =  acc_i1 acc_q1
export MACROS_NORTH_WEST       =  param integ
export MACROS_NORTH_EAST       =  coef readback
export MACROS_BAND_WEST        =  setpoint
export MACRO_CHANNEL           =  60
export MACRO_GAP               =  15
export MACRO_HALO              =  10
export TAPCELL_TCL             =  $(FLOW_DIR)rows.tcl
export PDN_TCL                 =  $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL            =  $(FLOW_DIR)pad_straps.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           =  0.60
export GPL_TIMING_DRIVEN       =  0
export GPL_ROUTABILITY_DRIVEN  =  1
export POST_GLOBAL_PLACE_TCL   =  $(FLOW_DIR)global_place_end.tcl

# The host transmit delay chains are added after the placement repair, in a
# file of their own that the placement stage is keyed on.
include $(FLOW_DIR)host_delay.mk

# Spare-cell clusters on a grid over the logic band, fixed after global
# placement. SPARE_CELLS = 0 builds the same design without them.
export SPARE_CELLS            ?= 1
export SPARE_RECIPE            = flop:sg13g2_sdfrbp_1:2 nand:sg13g2_nand2_1:1 nor:sg13g2_nor2_1:1 \
                                 and:sg13g2_and2_1:1 or:sg13g2_or2_1:1 xor:sg13g2_xor2_1:1 \
                                 mux:sg13g2_mux2_1:1 inv:sg13g2_inv_1:2 buf:sg13g2_buf_1:1 \
                                 delay:sg13g2_dlygate4sd3_1:1 diode:sg13g2_antennanp:1 tie:sg13g2_tielo:4
export SPARE_ORIGIN            = 700 610
export SPARE_PITCH             = 240 170
export SPARE_GRID              = 11 3

# Beside the setpoint buffer the band reaches 325 um west of the first spare
# column, farther than a cluster serves. The floorplan keeps cells out of the
# strip from the core edge to this distance short of that column.
export SPARE_WEST_REACH        = 120

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER       =  Metal2
export MAX_ROUTING_LAYER       =  Metal5

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# TopMetal1 straps across the SRAMs, laid on the routed database. A build
# with SRAM_STRAPS = 0 shows the IR drop that they remove.
export SRAM_STRAPS            ?= 1

# Settings of the clock tree and routing stages live in files of their own,
# keyed to those stages, so that a change there leaves the placement standing.
include $(FLOW_DIR)cts.mk $(FLOW_DIR)route.mk
