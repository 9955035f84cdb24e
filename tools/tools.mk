# ============================================================================
# tools.mk
# Tool commands for synthesis, layout and equivalence
# ============================================================================

GATESYN          ?= gatesyn
LAYPNR           ?= $(shell command -v laypnr)
EQCHECK          ?= eqcheck

TOOLS_DIR        := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_TOOLS       := gatesyn laypnr eqcheck poppy
SYNTH_TOOL_FILES := $(TOOLS_DIR)synth.tcl $(TOOLS_DIR)tools.mk
EQUIV_TOOL_FILES := $(TOOLS_DIR)eqcheck.yaml.in
TOOL_VERSIONS    := $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

empty            :=
space            := $(empty) $(empty)
comma            := ,

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# An SDC command that matches nothing is only a warning (SDC-002) in
# synthesis, so the log is searched for it and the step fails.
define run_synth
	mkdir -p $(SYNTH_DIR)
	env TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) MAC_LANES=$(MAC_LANES) THREADS=$(THREADS) \
	    SEED=$(SEED) SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
	    RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) \
	    $(GATESYN) $(TOOLS_DIR)synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log
	@! grep -F "SDC-002] $(FLOW_SDC):" $(SYNTH_DIR)/synth.log \
	    || { echo "constraints above match nothing or cannot be applied"; exit 1; }
endef

# Cell count of the synthesized netlist, from the synthesis results
SYNTH_CELLS      ?= $(shell awk '$$1 == "cells" { print $$2; exit }' $(SYNTH_DIR)/results.rpt 2>/dev/null)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow runs on laypnr, which takes OpenROAD's commands and
# variables. Its do- targets run a step whatever the file dates say, so the
# stage keys alone decide what is redone.
FLOW_MAKE = env FLOW_NETLIST=$(abspath $(SYNTH_DIR)/$(DESIGN).v) FLOW_SDC=$(abspath $(FLOW_SDC)) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(LAYPNR)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference keeps every pad and macro box, as the netlist does. eqcheck
# refuses paths through a symbolic link and inputs in its working folder, so
# it runs in the real folder with its inputs one level down.
define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/stages
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    -G MAC_LANES=$(MAC_LANES) --all-boxes \
	    -o $(EQ_DIR)/ref/$(DESIGN).v --findings $(EQ_DIR)/ref/findings.txt $(RTL_FILES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) \
	    EQ_NETLIST=$(abspath $(EQ_DIR))/net/$(DESIGN).v RUN_LOG_NAME_STEM=equivalence_netlist > /dev/null
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' \
	    -e 's|@THREADS@|$(THREADS)|' $(TOOLS_DIR)eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The simulator runs in four states and compiles and runs in one step. Its
# exit status is 1 on $error or a failed assertion.
SIMULATOR        ?= poppy
SIM_FILES_KIT     = +define+FUNCTIONAL \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(m).v)

# sim_command TOP FILES: the command line of one run, to which a script
# appends the run's plusargs
sim_command      = $(SIMULATOR) sim --threads 1 --top $(1) $(SIM_FILES_KIT) $(2)

# run_sim TOP LOG FILES PLUSARGS
define run_sim
	$(call sim_command,$(1),$(3)) $(4) > $(2) 2>&1
endef

# Gate-level runs of the project's own checks: four states, no timing checks
GATE_SIM         ?= poppy sim -nospecify --threads 2
GATE_SIM_DUMP    ?= -vcd
