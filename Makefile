# ============================================================================
# Makefile
# Implementation flow of biwa_cac
# ============================================================================

DESIGN        := biwa_cac
BUILD         := build/$(DESIGN)
MAC_LANES     ?= 4
THREADS       ?= 8
SEED          ?= 1

RTL_DIR       ?= rtl
RTL_FILES     ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_SDC      ?= constraints/func.sdc
LIMITS        ?= signoff/$(DESIGN).toml
FLOOR_CHECK   ?= scripts/check_floorplan.py

# Core periods of the 137 MHz and 150 MHz speed grades, in ns. func.sdc
# reads the period from the environment. The one layout of both grades is
# built for the faster one, each sign-off configuration gives its level's
# own period, and the views hold both.
PERIOD_137     := 7.299
PERIOD_150     := 6.666
CORE_PERIOD_NS ?= $(PERIOD_150)
export CORE_PERIOD_NS

SYNTH_DIR     := $(BUILD)/synth
FLOW_WORK     := $(BUILD)/flow
RESULTS       := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
PLACE_DIR     := $(BUILD)/place
EQ_DIR        := $(BUILD)/equivalence
CTS_DIR       := $(BUILD)/cts
GRT_DIR       := $(BUILD)/groute
ROUTE_DIR     := $(BUILD)/route
FINAL_DIR     := $(BUILD)/final
GDS_DIR       := $(BUILD)/gds
PICTURE       := $(BUILD)/picture/$(DESIGN).png

include tools/tools.mk
include scripts/checks.mk
include scripts/bench.mk

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

KIT           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS         := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
                 RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
FLOW_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS     := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
                 $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
# Every session of the project, synthesis, the flow, the checks, the views
# and the reports, reads one library set: the standard cells from the flow
# platform's Liberty, which sign-off reads too, and the kit's I/O and SRAM
# Liberty. The kit's later standard-cell release differs from the platform's
# by up to about 0.1 ns on hold paths at the fast corner.
flow_libs      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(word 1,$(flow_lib_$(1))).lib \
                 $(KIT)/sg13g2_io/lib/sg13g2_io_$(word 2,$(flow_lib_$(1))).lib \
                 $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_$(word 3,$(flow_lib_$(1))).lib)
flow_lib_slow := slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
flow_lib_typ  := typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
flow_lib_fast := fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
SLOW_LIBS     := $(call flow_libs,slow)
TYP_LIBS      := $(call flow_libs,typ)
FAST_LIBS     := $(call flow_libs,fast)

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage is redone when the hash of its inputs' content differs from the key
# that its last good run left. Each key includes the key of the stage before.
key_of      = $(firstword $(shell { echo '$(2)'; cat $(1); } | sha256sum))
stale       = $(if $(filter $(1),$(shell cat $(2) 2>/dev/null)),,FORCE)

FLOOR_FILES := $(PLATFORM_DIR)/config.mk $(addprefix flow/,config.mk util.tcl pad_order.tcl floorplan_start.tcl \
               core_size.tcl pads.tcl macros.tcl rows.tcl tracks.tcl route_layers.tcl \
               scan_swap.tcl pdn.tcl pad_straps.tcl floorplan_rules.tcl)
PLACE_FILES := $(addprefix flow/,global_place_end.tcl spare_cells.tcl scan_stitch.tcl place_repair.tcl \
               host_delay.mk host_delay.tcl place_report.tcl)
CTS_FILES   := $(addprefix flow/,cts.mk clock_tree.tcl test_offset.tcl modes.tcl stage_report.tcl def_to_odb.tcl) \
               constraints/shift.sdc constraints/capture.sdc
GRT_FILES   := $(addprefix flow/,route.mk route_prepare.tcl)
ROUTE_FILES := $(addprefix flow/,route_report.tcl rcx_scale.py route_hold.tcl test_offset.tcl views_spef.tcl \
               corner_parasitics.tcl modes.tcl util.tcl route_opens.tcl) tools/route_repair.tcl scripts/spef_opens.py
FINAL_FILES := $(addprefix flow/,final.tcl util.tcl sram_straps.tcl def_to_odb.tcl stage_report.tcl \
               views_spef.tcl corner_parasitics.tcl)
GDS_FILES   := $(addprefix flow/,gds_fill.py metal_fill.py gds_report.py)

# Settings given on make's command line count in the keys, except those that
# only choose a report, a sign-off level or a check's inputs
REPORT_VARS := RETIME_% GAP_% MASK_% SIGNOFF_% IR_% EM_% POWER_% HOLD_% TREES_% LIMITS=% USED_SPARES=% \
               CHECKS_DIR=%
SYNTH_KEY   := $(call key_of,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_TOOL_FILES),\
               $(DESIGN) $(MAC_LANES) $(SEED) $(CORE_PERIOD_NS) $(RTL_FILES) \
               $(filter-out $(REPORT_VARS),$(MAKEOVERRIDES)) $(TOOL_VERSIONS))
FLOOR_KEY   := $(call key_of,$(FLOOR_FILES),$(SYNTH_KEY))
PLACE_KEY   := $(call key_of,$(PLACE_FILES),$(FLOOR_KEY))
CTS_KEY     := $(call key_of,$(CTS_FILES),$(PLACE_KEY))
GRT_KEY     := $(call key_of,$(GRT_FILES),$(CTS_KEY))
ROUTE_KEY   := $(call key_of,$(ROUTE_FILES),$(GRT_KEY))
FINAL_KEY   := $(call key_of,$(FINAL_FILES),$(ROUTE_KEY))
FINAL_AFTER := $(ROUTE_DIR)/key
GDS_KEY     := $(call key_of,$(GDS_FILES),$(FINAL_KEY))
EQ_KEY      := $(call key_of,$(EQUIV_TOOL_FILES) flow/equivalence_netlist.tcl,$(PLACE_KEY))
PIC_KEY     := $(call key_of,flow/picture.tcl,$(PLACE_KEY))

.PHONY: synth floorplan place cts groute route finish gds picture layout-picture equivalence early function check-reset ci signoff signoff-level clean FORCE
FORCE:

synth:       $(SYNTH_DIR)/key
floorplan:   $(RESULTS)/floorplan.key
place:       $(PLACE_DIR)/key
cts:         $(CTS_DIR)/key
groute:      $(GRT_DIR)/key
route:       $(ROUTE_DIR)/key
finish:      $(FINAL_DIR)/key
gds:         $(GDS_DIR)/key
equivalence: $(EQ_DIR)/key
picture:     $(dir $(PICTURE))key

# ----------------------------------------------------------------------------
# Prerequisites
# ----------------------------------------------------------------------------

# The Python packages that the checks import are pinned in requirements.txt
# and installed into an environment of the project's own under build/, which
# is made again when that file changes. check-tools then fails in seconds on
# a missing tool, kit, flow or module, before any stage runs.
PYTHON_ENV    := build/python
PYTHON        := $(PYTHON_ENV)/bin/python
PYTHON_KEY    := $(call key_of,requirements.txt,python)
OPEN_TOOLS    := openroad klayout signoff verilator python3 sha256sum awk

.PHONY: prerequisites check-tools
prerequisites: check-tools

$(PYTHON_ENV)/key: $(call stale,$(PYTHON_KEY),$(PYTHON_ENV)/key)
	rm -rf $(PYTHON_ENV)
	python3 -m venv $(PYTHON_ENV)
	$(PYTHON) -m pip install --quiet --disable-pip-version-check -r requirements.txt
	echo $(PYTHON_KEY) > $@

check-tools: $(PYTHON_ENV)/key
	@status=0; \
	for tool in $(FLOW_TOOLS) $(OPEN_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; status=1; }; \
	done; \
	test -d "$(PDK_ROOT)/ihp-sg13g2/libs.ref" || { echo "missing kit: \$$PDK_ROOT/ihp-sg13g2"; status=1; }; \
	test -f "$(FLOW_HOME)/Makefile" || { echo "missing flow scripts: \$$FLOW_HOME"; status=1; }; \
	python3 -c 'import sys; sys.exit(sys.version_info < (3, 11))' \
	    || { echo "python3 is older than 3.11"; status=1; }; \
	for module in $$(sed 's/[=<> ].*//' requirements.txt); do \
	    $(PYTHON) -c "import $$module" 2> /dev/null || { echo "missing module: $$module"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "tools, kit, flow and Python modules present"; exit $$status

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/key: $(call stale,$(SYNTH_KEY),$(SYNTH_DIR)/key)
	@test -f $(FLOW_SDC) || { echo "no constraints: $(FLOW_SDC)"; exit 1; }
	rm -f $@
	$(run_synth)
	echo $(SYNTH_KEY) > $@

# ----------------------------------------------------------------------------
# Floorplan, macros, power grid
# ----------------------------------------------------------------------------

$(RESULTS)/floorplan.key: $(call stale,$(FLOOR_KEY),$(RESULTS)/floorplan.key) | $(SYNTH_DIR)/key
	rm -f $@
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/floorplan_rules.tcl) \
	    RUN_LOG_NAME_STEM=2_5_floorplan_rules
	echo $(FLOOR_KEY) > $@

# ----------------------------------------------------------------------------
# Placement and placed timing
# ----------------------------------------------------------------------------

# Timing is reported before and after the repair that follows placement, so
# that paths which need an RTL change show apart from those the repair mends.
$(PLACE_DIR)/key: $(call stale,$(PLACE_KEY),$(PLACE_DIR)/key) | $(RESULTS)/floorplan.key
	rm -f $@
	mkdir -p $(PLACE_DIR)
	$(FLOW_MAKE) do-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) PLACE_ODB=3_5_place_dp.odb \
	    PLACE_DIR=$(abspath $(PLACE_DIR))/before_repair RUN_LOG_NAME_STEM=3_5_place_report
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/place_repair.tcl) RUN_LOG_NAME_STEM=3_6_place_repair
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/host_delay.tcl) RUN_LOG_NAME_STEM=3_6_host_delay
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) PLACE_ODB=3_place.odb \
	    PLACE_DIR=$(abspath $(PLACE_DIR)) RUN_LOG_NAME_STEM=3_7_place_report
	cp $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base/spare_cells.rpt $(PLACE_DIR)/
	echo $(PLACE_KEY) > $@

# ----------------------------------------------------------------------------
# Clock trees and timing repair with propagated clocks
# ----------------------------------------------------------------------------

# Layouts leave the router as DEF, and OpenROAD writes its own database from
# each with every LEF, because it cannot read the router's database.
LAYOUT_LEFS := $(FLOW_TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
               $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)

# def_to_odb DIR
define def_to_odb
	env LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(1)/$(DESIGN).def ODB_FILE=$(1)/$(DESIGN).odb \
	    openroad -no_init -exit flow/def_to_odb.tcl > $(1)/def_to_odb.log 2>&1 \
	    || { tail -20 $(1)/def_to_odb.log; exit 1; }
endef

$(CTS_DIR)/key: $(call stale,$(CTS_KEY),$(CTS_DIR)/key) | $(PLACE_DIR)/key
	rm -f $@
	mkdir -p $(CTS_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/clock_tree.tcl) RUN_LOG_NAME_STEM=4_1_cts
	cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) STAGE_ODB=4_cts.odb \
	    STAGE_SDC=4_cts.sdc STAGE_PARASITICS=placement STAGE_DIR=$(abspath $(CTS_DIR)) \
	    RUN_LOG_NAME_STEM=4_2_cts_report
	$(call def_to_odb,$(CTS_DIR))
	echo $(CTS_KEY) > $@

# ----------------------------------------------------------------------------
# Global route, with repair and antenna diodes
# ----------------------------------------------------------------------------

$(GRT_DIR)/key: $(call stale,$(GRT_KEY),$(GRT_DIR)/key) | $(CTS_DIR)/key
	rm -f $@
	mkdir -p $(GRT_DIR)
	$(FLOW_MAKE) do-5_1_grt
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) STAGE_ODB=5_1_grt.odb \
	    STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=global_routing STAGE_DIR=$(abspath $(GRT_DIR)) \
	    RUN_LOG_NAME_STEM=5_1_grt_report
	cp $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base/congestion.rpt $(GRT_DIR)/ 2>/dev/null || true
	echo $(GRT_KEY) > $@

# ----------------------------------------------------------------------------
# Detailed route and fill cells
# ----------------------------------------------------------------------------

# The repair after detailed routing extracts with the nominal rules'
# capacitance scaled to the slow corner, where setup is judged.
REPAIR_RULES  := $(ROUTE_DIR)/rcx_slow.rules

$(ROUTE_DIR)/key: $(call stale,$(ROUTE_KEY),$(ROUTE_DIR)/key) | $(GRT_DIR)/key
	rm -f $@
	mkdir -p $(ROUTE_DIR)
	flow/rcx_scale.py $(VIEW_RCX_RULES) $(REPAIR_RULES) --factor $(cap_scale_slow)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    REPAIR_RCX_RULES=$(abspath $(REPAIR_RULES)) HOLD_RCX_RULES=$(VIEW_RCX_RULES) \
	    HOLD_LEFS="$(LAYOUT_LEFS)" CAP_SCALE_SLOW=$(cap_scale_slow) CAP_SCALE_FAST=$(cap_scale_fast)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/route_report.tcl) ROUTE_DIR=$(abspath $(ROUTE_DIR)) \
	    RUN_LOG_NAME_STEM=5_4_route_report
	cp $(FLOW_REPORTS)/test_offset_cts.rpt $(FLOW_REPORTS)/test_offset_route.rpt \
	    $(FLOW_REPORTS)/route_hold.rpt $(ROUTE_DIR)/
	echo $(ROUTE_KEY) > $@

# ----------------------------------------------------------------------------
# Final database, netlists, parasitics and timing
# ----------------------------------------------------------------------------

# The final timing reads the parasitics that sign-off extracts: OpenRCX on
# the final database, with the kit's nominal rules and every capacitance
# scaled by its corner's factor.
FINAL_SPEF_DIR := $(FINAL_DIR)/timing
CORNER_SCALES   = slow $(cap_scale_slow) typ $(cap_scale_typ) fast $(cap_scale_fast)
final_spef      = $(FINAL_SPEF_DIR)/$(DESIGN)_$(1).spef

$(FINAL_DIR)/key: $(call stale,$(FINAL_KEY),$(FINAL_DIR)/key) | $(FINAL_AFTER)
	rm -f $@
	mkdir -p $(FINAL_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/final.tcl) FINAL_DIR=$(abspath $(FINAL_DIR)) \
	    RUN_LOG_NAME_STEM=6_1_final
	$(call def_to_odb,$(FINAL_DIR))
	rm -rf $(FINAL_SPEF_DIR) && mkdir -p $(FINAL_SPEF_DIR)
	env DESIGN_NAME=$(DESIGN) FINAL_ODB=$(FINAL_DIR)/$(DESIGN).odb RCX_RULES=$(VIEW_RCX_RULES) \
	    SPEF_DIR=$(FINAL_SPEF_DIR) CORNER_SCALES="$(CORNER_SCALES)" \
	    openroad -no_init -threads 4 -exit flow/views_spef.tcl > $(FINAL_SPEF_DIR)/spef.log 2>&1 \
	    || { tail -20 $(FINAL_SPEF_DIR)/spef.log; exit 1; }
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) STAGE_ODB=6_final.odb \
	    STAGE_SDC=5_route.sdc STAGE_PARASITICS=extraction STAGE_DIR=$(abspath $(FINAL_DIR))/timing \
	    SPEF_DIR=$(abspath $(FINAL_SPEF_DIR)) RUN_LOG_NAME_STEM=6_2_final_report
	echo $(FINAL_KEY) > $@

# Timing of a stage at another core period, to compare a layout made for one
# speed grade with one made for the other at the same stage, e.g.
#   make retime RETIME_STAGE=final RETIME_PERIOD=6.666
# modes.tcl reads func.sdc again under its own mode, at that period.
RETIME_STAGE  ?= cts
RETIME_PERIOD ?= 6.666
RETIME_DIR    := $(BUILD)/retime/$(RETIME_STAGE)_$(RETIME_PERIOD)
retime_cts    := 4_cts.odb 4_cts.sdc placement
retime_final  := 6_final.odb 5_route.sdc extraction
retime_args    = $(retime_$(RETIME_STAGE))

.PHONY: retime
retime: $(if $(filter cts,$(RETIME_STAGE)),$(CTS_DIR)/key,$(FINAL_DIR)/key)
	@test -n "$(retime_args)" || { echo "RETIME_STAGE is cts or final"; exit 1; }
	rm -rf $(RETIME_DIR)
	env CORE_PERIOD_NS=$(RETIME_PERIOD) $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) \
	    STAGE_ODB=$(word 1,$(retime_args)) STAGE_SDC=$(word 2,$(retime_args)) \
	    STAGE_PARASITICS=$(word 3,$(retime_args)) STAGE_DIR=$(abspath $(RETIME_DIR)) \
	    SPEF_DIR=$(abspath $(FINAL_SPEF_DIR)) \
	    RUN_LOG_NAME_STEM=7_retime_$(RETIME_STAGE) > /dev/null
	cat $(RETIME_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# GDS: cell layouts, seal ring, metal fill and picture
# ----------------------------------------------------------------------------

# The technology file finds its LEFs relative to the DEF's folder, so the
# DEF is streamed from the flow's results folder. The kit's seal ring and
# metal fill scripts run in KLayout with the kit's technology loaded. The
# seal ring cell takes its width along y, so the die's height is given as
# its width. The kit's Activ and GatPoly fill is slow on large dies, and its
# metal fill leaves the core short of the local density, so both are the
# project's own. The kit's script fills only the top metals.
KLAYOUT_KIT   := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
                 QT_QPA_PLATFORM=offscreen klayout -n sg13g2 -zz
KIT_SCRIPTS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN).gds
LAYOUT_PNG    := $(FINAL_DIR)/$(DESIGN).png

$(GDS_DIR)/key: $(call stale,$(GDS_KEY),$(GDS_DIR)/key) | $(FINAL_DIR)/key
	rm -f $@
	mkdir -p $(GDS_DIR)
	cp $(FINAL_DIR)/$(DESIGN).def $(RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds > $(GDS_DIR)/merge.log 2>&1 || { tail -20 $(GDS_DIR)/merge.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(RESULTS)/6_final.gds \
	    -rd width=$$(awk '/^DIEAREA/ {print $$8 / 1000; exit}' $(FINAL_DIR)/$(DESIGN).def) \
	    -rd height=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(FINAL_DIR)/$(DESIGN).def) \
	    -rd output=$(GDS_DIR)/sealed.gds > $(GDS_DIR)/sealring.log 2>&1 \
	    || { tail -20 $(GDS_DIR)/sealring.log; exit 1; }
	env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_fill.py -rd input=$(GDS_DIR)/sealed.gds \
	    -rd output=$(GDS_DIR)/feol_fill.gds > $(GDS_DIR)/feol_fill.log 2>&1 \
	    || { tail -20 $(GDS_DIR)/feol_fill.log; exit 1; }
	env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/metal_fill.py -rd input=$(GDS_DIR)/feol_fill.gds \
	    -rd output=$(GDS_DIR)/metal_fill.gds > $(GDS_DIR)/metal_fill.log 2>&1 \
	    || { tail -20 $(GDS_DIR)/metal_fill.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(FINAL_GDS) \
	    $(GDS_DIR)/metal_fill.gds > $(GDS_DIR)/top_fill.log 2>&1 \
	    || { tail -20 $(GDS_DIR)/top_fill.log; exit 1; }
	$(KLAYOUT_KIT) -r flow/gds_report.py -rd input=$(FINAL_GDS) -rd picture=$(LAYOUT_PNG) \
	    -rd report=$(GDS_DIR)/density.rpt > $(GDS_DIR)/report.log 2>&1 \
	    || { tail -20 $(GDS_DIR)/report.log; exit 1; }
	cat $(GDS_DIR)/density.rpt
	echo $(GDS_KEY) > $@

# Small picture of the final GDS, with the pads, SRAMs, top-metal grid and
# spare clusters
LAYOUT_PICTURE := $(BUILD)/$(DESIGN)_layout.png

layout-picture: $(GDS_DIR)/key
	$(KLAYOUT_KIT) -r scripts/gds_picture.py -rd input=$(FINAL_GDS) -rd picture=$(LAYOUT_PICTURE) \
	    -rd width=1200 -rd height=480 -rd spares=$(PLACE_DIR)/spare_cells.rpt \
	    $(if $(USED_SPARES),-rd used=$(USED_SPARES))

$(dir $(PICTURE))key: $(call stale,$(PIC_KEY),$(dir $(PICTURE))key) | $(PLACE_DIR)/key
	rm -f $@
	mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACE_DIR)/$(DESIGN).def PICTURE=$(PICTURE) \
	    TECH_LEF=$(FLOW_TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(PLATFORM_DIR)/lef/bondpad_70x70.lef" \
	    openroad -no_init -exit flow/picture.tcl > $(dir $@)picture.log 2>&1 \
	    || { tail -20 $(dir $@)picture.log; exit 1; }
	echo $(PIC_KEY) > $@

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------------

$(EQ_DIR)/key: $(call stale,$(EQ_KEY),$(EQ_DIR)/key) | $(PLACE_DIR)/key
	rm -f $@
	$(run_equivalence)
	echo $(EQ_KEY) > $@

# ----------------------------------------------------------------------------
# Checks for CI
# ----------------------------------------------------------------------------

early: $(PLACE_DIR)/key
	signoff run $(LIMITS) --early $(PLACE_DIR)/$(DESIGN).def

# Testbench, coverage and mutants on the RTL, in a folder of their own
function:
	signoff run $(LIMITS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function -j 4

# Four-state simulation from unknown state through rst_n: no output may be
# unknown. The same run without a reset must fail.
RESET_DIR := $(BUILD)/reset_check

check-reset:
	mkdir -p $(RESET_DIR)
	$(call run_sim,reset_x_tb,$(RESET_DIR)/reset.log,$(RTL_FILES) tb/reset_x_tb.sv,)
	grep "RESET_X PASS" $(RESET_DIR)/reset.log
	! $(call run_sim,reset_x_tb,$(RESET_DIR)/no_reset.log,$(RTL_FILES) tb/reset_x_tb.sv,+no_reset)
	grep "RESET_X FAIL" $(RESET_DIR)/no_reset.log

ci: function function-150 check-bench-periods check-reset synth place equivalence early early-150
	$(FLOOR_CHECK) --settings flow/config.mk $(PLACE_DIR)/$(DESIGN).def

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty, netlists, SPEF and SDC of the signed-off layout, each
# read back by the open timer. The views read the final database and GDS and
# change neither. The functional mode has constraints and models for each
# speed grade (func at 137 MHz, func_150 at 150 MHz).
VIEWS_DIR     := $(BUILD)/views
VIEW_MODES    := func func_150 shift capture
view_sdc_func       := constraints/func.sdc $(PERIOD_137)
view_sdc_func_150   := constraints/func.sdc $(PERIOD_150)
view_sdc_shift      := constraints/shift.sdc -
view_sdc_capture    := constraints/capture.sdc -
VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
corner_libs    = $(libs_$(firstword $(subst _, ,$(1))))

# Parasitics of each corner
VIEW_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
rc_slow        := maximum RC
rc_typ         := nominal RC
rc_fast        := minimum RC
cap_scale_slow := 1.12
cap_scale_typ  := 1.00
cap_scale_fast := 0.88
corner_rc       = $(rc_$(firstword $(subst _, ,$(1))))
corner_scale    = $(cap_scale_$(firstword $(subst _, ,$(1))))
corner_spef     = $(call final_spef,$(firstword $(subst _, ,$(1))))

include tools/views.mk scripts/views.mk

VIEWS_FILES   := $(VIEWS_TOOL_FILES) $(VIEWS_CHECK_FILES) flow/views_layout.tcl flow/views_timing.tcl \
                 flow/spef_logical.py $(VIEW_RCX_RULES) \
                 constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
VIEWS_KEY     := $(call key_of,$(VIEWS_FILES),$(GDS_KEY))

.PHONY: views
views: $(VIEWS_DIR)/key

# The corners' parasitics are the final stage's, which OpenROAD extracts from
# the database that the sign-off command reads, with the same rules, so that
# they equal its own. The port nets join each I/O cell to its bond pad by
# abutment and carry no parasitics there. The timing netlist leaves out bond
# pads and antenna diodes, so their pins in the extraction become internal
# nodes that keep their wire.
$(VIEWS_DIR)/key: $(call stale,$(VIEWS_KEY),$(VIEWS_DIR)/key) | $(GDS_DIR)/key
	rm -rf $(VIEWS_DIR)
	mkdir -p $(addprefix $(VIEWS_DIR)/,gds lef lib netlist spef sdc scratch)
	cp $(FINAL_GDS) $(VIEWS_DIR)/gds/
	$(foreach mode,$(VIEW_MODES),sed 's/\$$::env(CORE_PERIOD_NS)/$(word 2,$(view_sdc_$(mode)))/' \
	    $(word 1,$(view_sdc_$(mode))) > $(VIEWS_DIR)/sdc/$(mode).sdc;)
	! grep -n '::env(CORE_PERIOD_NS)' $(VIEWS_DIR)/sdc/*.sdc
	$(foreach mode,$(VIEW_MODES),grep -v '^set_driving_cell' $(VIEWS_DIR)/sdc/$(mode).sdc \
	    > $(VIEWS_DIR)/scratch/$(mode)_model.sdc;)
	$(foreach corner,$(VIEW_CORNERS),flow/spef_logical.py $(call corner_spef,$(corner)) \
	    $(VIEWS_DIR)/spef/$(DESIGN)_$(corner).spef bondpad_70x70 sg13g2_antennanp \
	    --comment "$(DESIGN) at $(corner), $(call corner_rc,$(corner))" \
	    --comment "Nominal extraction of the final layout with every capacitance times \
	    $(call corner_scale,$(corner)) and resistance as extracted";)
	$(run_views)
	$(check_views)
	cd $(VIEWS_DIR) && sha256sum gds/* lef/* lib/* netlist/* spef/* sdc/* > SHA256SUMS
	echo $(VIEWS_KEY) > $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole flow to GDS, the project's own checks of the layout, and then
# every check of the sign-off command at both speed grades, whose figures are
# added to runs/signoff.csv. The two levels run side by side, each on its own
# share of the cores. Each command's verdict is printed before its IR map
# and the EM check of the grid at the fast corner.
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
SIGNOFF_CORES ?= 7
IR_TITLE      ?= make signoff

signoff: prerequisites
	$(MAKE) --no-print-directory gds views check-reset
	$(MAKE) --no-print-directory -j 2 signoff-level signoff-150

# sign_off LIMITS OUT SUFFIX
define sign_off
	signoff run $(1) --record --out $(2) -j $(SIGNOFF_CORES)
	$(PYTHON) scripts/ir_map.py $(2)/ir --def $(FINAL_DIR)/$(DESIGN).def --picture $(BUILD)/ir_map$(3).png \
	    --title "$(IR_TITLE), $(basename $(notdir $(1)))"
	scripts/ir_hotspots.py $(2) --def $(FINAL_DIR)/$(DESIGN).def > $(BUILD)/ir_hotspots$(3).txt; \
	    status=$$?; cat $(BUILD)/ir_hotspots$(3).txt; exit $$status
endef

signoff-level: gds views check-reset checks
	$(call sign_off,$(LIMITS),$(SIGNOFF_OUT),)
	$(MAKE) --no-print-directory check-em

# ----------------------------------------------------------------------------
# The 150 MHz speed grade
# ----------------------------------------------------------------------------

# The grade signs off the same synthesis, database and GDS as biwa_cac, with
# a design file whose core clock is this grade's, so that its bench and
# gate-level runs are at 6.666 ns. Its constraints are func.sdc and
# shift.sdc, whose core period its configuration gives.
LEVEL_150        := biwa_cac_150
LEVEL_150_PERIOD := $(PERIOD_150)
LEVEL_150_DESIGN := build/$(LEVEL_150)/design.json
LIMITS_150       := signoff/$(LEVEL_150).toml

.PHONY: level-150 function-150 early-150 signoff-150
level-150:
	mkdir -p $(dir $(LEVEL_150_DESIGN))
	scripts/level_design.py design.json $(LEVEL_150_DESIGN) --core-period-ns $(LEVEL_150_PERIOD)

function-150: level-150
	signoff run $(LIMITS_150) --only lock,design,bench --out $(BUILD)/signoff/function_150 -j 4

early-150: level-150 $(PLACE_DIR)/key
	signoff run $(LIMITS_150) --early $(PLACE_DIR)/$(DESIGN).def --out $(BUILD)/signoff/early_150

# Every check of the sign-off command on the same layout at 6.666 ns, with
# the power comparison and the EM check at this grade's period. The project's
# layout checks that do not depend on the period run once, for biwa_cac.
SIGNOFF_OUT_150 := build/signoff/$(LEVEL_150)
CHECKS_150      := build/checks_150

signoff-150: level-150 gds views check-reset
	$(MAKE) --no-print-directory check-power POWER_DESIGN=$(LEVEL_150_DESIGN) CHECKS_DIR=$(CHECKS_150)
	$(call sign_off,$(LIMITS_150),$(SIGNOFF_OUT_150),_150)
	$(MAKE) --no-print-directory check-em LIMITS=$(LIMITS_150) EM_OUT=$(BUILD)/signoff/em_fast_150 \
	    CHECKS_DIR=$(CHECKS_150)

# Setup paths of the final layout within GAP_SLACK of failing at this grade's
# period, with the sign-off extraction of the slow corner, grouped by cause
GAP_DIR       := $(BUILD)/gap_$(LEVEL_150)
GAP_SPEF      ?= $(call final_spef,slow)
GAP_SLACK     ?= 1.5

.PHONY: gap-paths
gap-paths: $(FINAL_DIR)/key
	rm -rf $(GAP_DIR) && mkdir -p $(GAP_DIR)
	env CORE_PERIOD_NS=$(LEVEL_150_PERIOD) $(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/gap_paths.tcl) \
	    SPEF_FILE=$(abspath $(GAP_SPEF)) GAP_FILE=$(abspath $(GAP_DIR))/paths.tsv SLACK_MAX=$(GAP_SLACK) \
	    RUN_LOG_NAME_STEM=7_gap_paths > /dev/null
	scripts/gap_groups.py $(GAP_DIR)/paths.tsv --period $(LEVEL_150_PERIOD) > $(GAP_DIR)/groups.rst; \
	    status=$$?; cat $(GAP_DIR)/groups.rst; exit $$status

# Cells that the layout repairs added, by kind and stage, with the main cause
# of each large kind
.PHONY: repair-buffers
repair-buffers: $(FINAL_DIR)/key
	scripts/repair_buffers.py --build $(BUILD) --design $(DESIGN) --csv $(BUILD)/repair_buffers.csv \
	    --causes > $(BUILD)/repair_buffers.txt; status=$$?; cat $(BUILD)/repair_buffers.txt; exit $$status

# Hold cells by the end pin they serve and by the modes that need them, from
# one timing session of func, shift and capture at the fast and slow corners
# on the sign-off extraction. The fault case cuts the capture mode's slow
# corner out of the last split's timing, which must be reported.
HOLD_DIR      ?= $(BUILD)/hold_modes

HOLD_SESSION   = FINAL_ODB=$(FINAL_DIR)/$(DESIGN).odb SDC_FUNC=constraints/func.sdc \
                 SDC_SHIFT=constraints/shift.sdc SDC_CAPTURE=constraints/capture.sdc \
                 LIBS_SLOW="$(call flow_libs,slow)" LIBS_FAST="$(call flow_libs,fast)" \
                 SPEF_SLOW=$(call final_spef,slow) SPEF_FAST=$(call final_spef,fast)
hold_split     = scripts/repair_buffers.py --build $(BUILD) --design $(DESIGN) --hold-modes --hold-work $(1)

.PHONY: hold-split hold-split-fault
hold-split: $(FINAL_DIR)/key
	mkdir -p $(HOLD_DIR)
	env $(HOLD_SESSION) $(call hold_split,$(HOLD_DIR)) --hold-csv $(HOLD_DIR)/cells.csv \
	    > $(HOLD_DIR)/split.txt; status=$$?; cat $(HOLD_DIR)/split.txt; exit $$status

hold-split-fault:
	rm -rf $(HOLD_DIR)_fault && mkdir -p $(HOLD_DIR)_fault
	grep -v '^capture_slow' $(HOLD_DIR)/timing.tsv > $(HOLD_DIR)_fault/timing.tsv
	! $(call hold_split,$(HOLD_DIR)_fault) --hold-timing $(HOLD_DIR)_fault/timing.tsv \
	    > $(HOLD_DIR)_fault/result.txt 2>&1
	tail -1 $(HOLD_DIR)_fault/result.txt
	grep -q "has no line for .* chain and scene pairs, the first chain 0 in capture_slow" \
	    $(HOLD_DIR)_fault/result.txt

# Setup and hold between the clock trees in the test modes, where scan_clk
# drives every tree through its clock mux, and each tree's arrival, with one
# OpenROAD session a corner
TREES_DIR     ?= $(BUILD)/capture_trees
trees_session  = env CORNER=$(1) LIBS="$(call flow_libs,$(1))" SPEF_FILE=$(call final_spef,$(1)) \
                 FINAL_ODB=$(FINAL_DIR)/$(DESIGN).odb SDC_SHIFT=constraints/shift.sdc \
                 SDC_CAPTURE=constraints/capture.sdc TREES_FILE=$(TREES_DIR)/$(1).tsv \
                 openroad -no_init -threads 4 -exit scripts/capture_trees.tcl > $(TREES_DIR)/$(1).log 2>&1 \
                 || { tail -5 $(TREES_DIR)/$(1).log; exit 1; }

.PHONY: capture-trees
capture-trees: $(FINAL_DIR)/key
	rm -rf $(TREES_DIR) && mkdir -p $(TREES_DIR)
	$(call trees_session,slow)
	$(call trees_session,typ)
	$(call trees_session,fast)
	scripts/capture_trees.py $(addprefix $(TREES_DIR)/,slow.tsv typ.tsv fast.tsv) > $(TREES_DIR)/trees.txt; \
	    status=$$?; cat $(TREES_DIR)/trees.txt; exit $$status

# ----------------------------------------------------------------------------
# IR drop without the SRAM straps
# ----------------------------------------------------------------------------

# The same layout built once more with the TopMetal1 straps across the SRAMs
# left out, in a folder of its own, and its IR map at the 150 MHz grade's
# power, to compare with the signed-off layout's. The sign-off command's
# power and IR checks are a report here, so a drop over the limit (exit 1)
# does not stop make, but a configuration it cannot read (exit 2) does.
NO_STRAPS     := build/no_straps
NO_STRAPS_OUT := build/signoff/no_straps

.PHONY: ir-no-straps
ir-no-straps: level-150
	$(MAKE) --no-print-directory BUILD=$(NO_STRAPS) SRAM_STRAPS=0 finish
	sed 's#build/$(DESIGN)/#$(NO_STRAPS)/#' $(LIMITS_150) > $(NO_STRAPS)/$(LEVEL_150).toml
	signoff run $(NO_STRAPS)/$(LEVEL_150).toml --only power,ir --out $(NO_STRAPS_OUT) -j 4; \
	    test $$? -le 1
	$(PYTHON) scripts/ir_map.py $(NO_STRAPS_OUT)/ir --def $(NO_STRAPS)/final/$(DESIGN).def \
	    --picture $(NO_STRAPS)/ir_map.png --title "$(IR_TITLE), SRAM straps left out"

# ----------------------------------------------------------------------------
# Mask list of a metal-only change against its base
# ----------------------------------------------------------------------------

include scripts/masks.mk

clean:
	rm -rf $(BUILD)
