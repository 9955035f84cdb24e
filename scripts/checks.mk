# ============================================================================
# checks.mk
# Scan, clock tree, power, spare cell and supply grid checks of the layout
# ============================================================================

# Included by the project Makefile, whose kit views and stage folders it
# uses. The gate simulator command (GATE_SIM), its dump option
# (GATE_SIM_DUMP) and the synthesized cell count (SYNTH_CELLS) come from the
# tool settings.

CHECKS_DIR      ?= build/checks
CHECK_NETLIST   ?= $(FINAL_DIR)/$(DESIGN).v
CHECK_DEF       ?= $(FINAL_DIR)/$(DESIGN).def
CHECK_SPEF      ?= $(call final_spef,typ)
CLOCK_DEF       ?= $(FINAL_DIR)/$(DESIGN).def
CLOCK_SPEF      ?= $(FINAL_SPEF_DIR)/$(DESIGN)_CORNER.spef
CLOCK_FAULT_DEF ?= $(PLACE_DIR)/$(DESIGN).def
SPARE_SETTINGS  ?= flow/config.mk
SPARE_REPORT    ?= $(PLACE_DIR)/spare_cells.rpt
SCAN_REPORT     ?= $(PLACE_DIR)/scan_chain.rpt
POWER_RUNS      ?= power_virus sustained
POWER_DESIGN    ?= design.json

CHECK_LEFS      = $(CELL_LEFS) $(PLATFORM_DIR)/lef/bondpad_70x70.lef
libs_slow       = $(SLOW_LIBS)
libs_typ        = $(TYP_LIBS)
libs_fast       = $(FAST_LIBS)

# The spare cells that a metal-only change uses, in a file of one name a line
# with '#' comments, as release 1.2 listed its change's. They are passed to
# the floorplan, scan and spare checks only when set, and a spare flip-flop
# among them then counts on the chain; unset, every spare must be unused.
USED_SPARES     ?=
used_spares     = $(if $(USED_SPARES),--used-spares $(USED_SPARES))

OPENROAD_VIEWS  = TECH_LEF=$(FLOW_TECH_LEF) CELL_LEFS="$(CHECK_LEFS)" SDC_FILE=$(FLOW_SDC) \
                  RC_FILE=$(PLATFORM_DIR)/setRC.tcl

.PHONY: check-scan check-clock check-power check-layout check-paths check-spares check-em checks
.PHONY: check-scan-fault check-clock-fault check-power-fault check-spares-fault check-spares-used-fault
.PHONY: check-layout-fault check-em-fault
.PHONY: check-em-input-fault check-faults power-breakdown power-breakdown-fault check-pads check-pads-fault

checks:       check-layout check-scan check-clock check-power check-paths check-spares check-pads
check-faults: check-layout-fault check-scan-fault check-clock-fault check-power-fault check-spares-fault \
              check-spares-used-fault check-em-fault check-em-input-fault check-pads-fault

# ----------------------------------------------------------------------------
# Floorplan, scan and layer targets, and utilization, of the routed layout
# ----------------------------------------------------------------------------

check-layout:
	$(FLOOR_CHECK) --routed --settings flow/config.mk $(CHECK_DEF) $(used_spares)

# The scan_out gate is taken out of a copy and the chain end joined straight
# to the pad, as before the gate. The chain must still pass and the gate fail.
SCAN_OUT_GATE   ?= pad_scan_out_gate
LAYOUT_FAULT    := $(CHECKS_DIR)/layout_fault

check-layout-fault:
	rm -rf $(LAYOUT_FAULT) && mkdir -p $(LAYOUT_FAULT)
	sed -e '/^ *- $(SCAN_OUT_GATE) /d' -e 's/( pad_scan_out c2p )//' \
	    -e 's/( $(SCAN_OUT_GATE) A )/( pad_scan_out c2p )/' -e 's/( $(SCAN_OUT_GATE) [BX] )//' \
	    $(CHECK_DEF) > $(LAYOUT_FAULT)/$(DESIGN).def
	! $(FLOOR_CHECK) --routed --settings flow/config.mk $(LAYOUT_FAULT)/$(DESIGN).def $(used_spares) \
	    > $(LAYOUT_FAULT)/result.txt 2>&1
	grep "scan_" $(LAYOUT_FAULT)/result.txt
	grep -q "^PASS scan_chain" $(LAYOUT_FAULT)/result.txt
	grep -q "^FAIL scan_out_gate: the scan_out pad input is driven by" $(LAYOUT_FAULT)/result.txt

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# After a metal-only change the chain report is written again from the
# changed database and given as SCAN_REPORT.
check-scan:
	env GATE_SIM="$(GATE_SIM)" scripts/scan_shift.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/scan \
	    --report $(SCAN_REPORT) $(used_spares)

# The scan input of the 2000th scan flip-flop is left open in a copy. Spare
# flip-flops, whose scan inputs are on tie nets, are not counted; a used one
# on the chain is.
check-scan-fault:
	mkdir -p $(CHECKS_DIR)/scan_fault
	awk '/\.SCD\(/ && !/\.SCD\(spare_[0-9]+_low/ && ++count == 2000 { sub(/\.SCD\([^)]*\)/, ".SCD(scan_open)") } \
	    { print }' \
	    $(CHECK_NETLIST) > $(CHECKS_DIR)/scan_fault/$(DESIGN).v
	! env GATE_SIM="$(GATE_SIM)" scripts/scan_shift.py $(CHECKS_DIR)/scan_fault/$(DESIGN).v \
	    --work $(CHECKS_DIR)/scan_fault $(used_spares) > $(CHECKS_DIR)/scan_fault/result.txt 2>&1
	cat $(CHECKS_DIR)/scan_fault/result.txt
	grep -q "^SCAN FAIL: [0-9]* of [0-9]* bits wrong" $(CHECKS_DIR)/scan_fault/scan_shift.log

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One OpenROAD session a corner, all three at once
clock_session   = env CORNER=$(2) LIBS="$(libs_$(2))" DEF_FILE=$(1) SPEF_FILE=$(subst CORNER,$(2),$(4)) \
                  $(OPENROAD_VIEWS) \
                  openroad -no_init -threads 1 -exit scripts/clock_latency.tcl > $(3)/$(2).log 2>&1

check-clock:
	rm -rf $(CHECKS_DIR)/clock && mkdir -p $(CHECKS_DIR)/clock
	@echo "clock trees of $(CLOCK_DEF) at slow, typ and fast"
	@$(foreach corner,slow typ fast,$(call clock_session,$(CLOCK_DEF),$(corner),$(CHECKS_DIR)/clock,$(CLOCK_SPEF)) &) wait
	@status=0; for corner in slow typ fast; do \
	    log=$(CHECKS_DIR)/clock/$$corner.log; \
	    sed -n '/^corner /,$$p' $$log; \
	    grep -q "^clock_latency: PASS" $$log || { status=1; grep -q "^corner " $$log || tail -5 $$log; }; \
	done; exit $$status

# The placed layout has no tree, which must be reported
check-clock-fault:
	mkdir -p $(CHECKS_DIR)/clock_fault
	@echo "clock tree of $(CLOCK_FAULT_DEF) at slow"
	@! $(call clock_session,$(CLOCK_FAULT_DEF),slow,$(CHECKS_DIR)/clock_fault)
	sed -n '/^corner /,$$p' $(CHECKS_DIR)/clock_fault/slow.log
	grep -q "no clock tree is built" $(CHECKS_DIR)/clock_fault/slow.log

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

power_compare   = env GATE_SIM="$(GATE_SIM)" GATE_SIM_DUMP="$(GATE_SIM_DUMP)" LIBS="$(TYP_LIBS)" \
                  $(OPENROAD_VIEWS) scripts/power_compare.py --netlist $(CHECK_NETLIST) \
                  --def $(CHECK_DEF) --spef "$(CHECK_SPEF)" --design $(POWER_DESIGN) --work $(2) $(1)

check-power:
	$(call power_compare,$(POWER_RUNS),$(CHECKS_DIR)/power)

# The two workloads are swapped
check-power-fault:
	mkdir -p $(CHECKS_DIR)/power_fault
	! $(call power_compare,sustained power_virus,$(CHECKS_DIR)/power_fault) \
	    > $(CHECKS_DIR)/power_fault/result.txt 2>&1
	cat $(CHECKS_DIR)/power_fault/result.txt
	grep -q "sustained does not exceed power_virus" $(CHECKS_DIR)/power_fault/result.txt

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# The sign-off command's power of both grades by unit, split into a part per
# core cycle and a part per sample, and compared with the power check of
# each grade. POWER_CHECKS lists the check folders in the order of
# POWER_SIGNOFF, and may be set empty to leave the comparison out. A check
# run with POWER_INSTANCES=1 leaves each instance's power beside its report,
# and the comparison then goes down to rows, cells and instances.
POWER_SIGNOFF   ?= $(SIGNOFF_OUT) $(SIGNOFF_OUT_150)
POWER_CHECKS    ?= $(CHECKS_DIR)/power $(CHECKS_150)/power
POWER_BREAKDOWN ?= $(BUILD)/power_breakdown
POWER_FAULT     ?= $(BUILD)/power_breakdown_fault
power_breakdown  = scripts/power_breakdown.py $(1) --netlist $(CHECK_NETLIST)
power_level      = $(firstword $(POWER_SIGNOFF))

power-breakdown:
	@mkdir -p $(dir $(POWER_BREAKDOWN))
	@status=0; $(call power_breakdown,$(POWER_SIGNOFF)) $(addprefix --check-power ,$(POWER_CHECKS)) \
	    --csv $(POWER_BREAKDOWN).csv > $(POWER_BREAKDOWN).txt 2>&1 || status=$$?; \
	    cat $(POWER_BREAKDOWN).txt; exit $$status

# Copies of the first level's results with the instance table's last 1,000
# lines cut off, its last line cut short, one pad's power left out of its
# total, and a group figure taken out of report.json
power-breakdown-fault:
	rm -rf $(POWER_FAULT) && mkdir -p $(addsuffix /power,$(addprefix $(POWER_FAULT)/,short cut sum figure))
	for case in short cut sum; do cp $(power_level)/report.json $(POWER_FAULT)/$$case/; done
	head -n -1000 $(power_level)/power/instances.tsv > $(POWER_FAULT)/short/power/instances.tsv
	head -c -20 $(power_level)/power/instances.tsv > $(POWER_FAULT)/cut/power/instances.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "pad_host_tx_clk" {$$6 = 0} {print}' $(power_level)/power/instances.tsv \
	    > $(POWER_FAULT)/sum/power/instances.tsv
	cp $(power_level)/power/instances.tsv $(POWER_FAULT)/figure/power/
	sed 's/"pad_power_mw"/"pad_power"/g' $(power_level)/report.json > $(POWER_FAULT)/figure/report.json
	@for case in short cut sum figure; do \
	    ! $(call power_breakdown,$(POWER_FAULT)/$$case) > $(POWER_FAULT)/$$case.txt 2>&1 || exit 1; \
	    echo "$$case: $$(tail -1 $(POWER_FAULT)/$$case.txt)"; \
	done
	grep -q "cells of the netlist are not in" $(POWER_FAULT)/short.txt
	grep -q "cannot be parsed" $(POWER_FAULT)/cut.txt
	grep -q "add up to .* of total power" $(POWER_FAULT)/sum.txt
	grep -q "lacks the figure pad_power_mw" $(POWER_FAULT)/figure.txt

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

spare_check     = scripts/check_spares.py $(1) --settings $(SPARE_SETTINGS) --placement $(SPARE_REPORT) \
                  --synth-cells "$(SYNTH_CELLS)"
synth_count     = @test -n "$(SYNTH_CELLS)" || { echo "no synthesized cell count in $(SYNTH_DIR)"; exit 1; }

check-spares:
	$(synth_count)
	$(call spare_check,$(CHECK_DEF)) $(used_spares)

# One spare cell is moved, one removed and one input joined to a design net
# in a copy, and each of the three must be reported
check-spares-fault:
	$(synth_count)
	mkdir -p $(CHECKS_DIR)/spares_fault
	scripts/spare_faults.py $(CHECK_DEF) $(CHECKS_DIR)/spares_fault/$(DESIGN).def \
	    --expect $(CHECKS_DIR)/spares_fault/expected.txt
	! $(call spare_check,$(CHECKS_DIR)/spares_fault/$(DESIGN).def) > $(CHECKS_DIR)/spares_fault/result.txt 2>&1
	cat $(CHECKS_DIR)/spares_fault/result.txt
	@while read -r line; do grep -qF "$$line" $(CHECKS_DIR)/spares_fault/result.txt \
	    || { echo "not reported: $$line"; exit 1; }; done < $(CHECKS_DIR)/spares_fault/expected.txt

# A spare flip-flop joins the middle of the chain in a copy, as the metal-only
# change does. The check must pass when the list of used spares names it, and
# fail when the list names its unused neighbour and a spare not in the layout
# instead, reporting the used flop as unlisted and each of the two names.
# Spares that USED_SPARES lists are added to both lists.
SPARES_USED_FAULT := $(CHECKS_DIR)/spares_used_fault

check-spares-used-fault:
	$(synth_count)
	mkdir -p $(SPARES_USED_FAULT)
	scripts/spare_faults.py $(CHECK_DEF) $(SPARES_USED_FAULT)/$(DESIGN).def \
	    --used-list $(SPARES_USED_FAULT)/right.txt --wrong-list $(SPARES_USED_FAULT)/wrong.txt \
	    --expect $(SPARES_USED_FAULT)/expected.txt
	$(if $(USED_SPARES),cat $(USED_SPARES) | tee -a $(SPARES_USED_FAULT)/right.txt >> $(SPARES_USED_FAULT)/wrong.txt)
	$(call spare_check,$(SPARES_USED_FAULT)/$(DESIGN).def) --used-spares $(SPARES_USED_FAULT)/right.txt \
	    > $(SPARES_USED_FAULT)/right_result.txt 2>&1 \
	    || { cat $(SPARES_USED_FAULT)/right_result.txt; echo "failed with the spliced flop listed"; exit 1; }
	grep -E "^(PASS|FAIL) used|^check_spares" $(SPARES_USED_FAULT)/right_result.txt
	! $(call spare_check,$(SPARES_USED_FAULT)/$(DESIGN).def) --used-spares $(SPARES_USED_FAULT)/wrong.txt \
	    > $(SPARES_USED_FAULT)/result.txt 2>&1
	cat $(SPARES_USED_FAULT)/result.txt
	@while read -r line; do grep -qF "$$line" $(SPARES_USED_FAULT)/result.txt \
	    || { echo "not reported: $$line"; exit 1; }; done < $(SPARES_USED_FAULT)/expected.txt

# ----------------------------------------------------------------------------
# Worst paths and read-modify-write slack
# ----------------------------------------------------------------------------

check-paths:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/path_report.tcl) \
	    SPEF_DIR=$(abspath $(FINAL_SPEF_DIR)) PATHS_DIR=$(abspath $(CHECKS_DIR))/paths \
	    RUN_LOG_NAME_STEM=6_3_path_report > /dev/null
	cat $(CHECKS_DIR)/paths/rmw.rpt $(CHECKS_DIR)/paths/host_clock.rpt $(CHECKS_DIR)/paths/shift.rpt
	scripts/worst_paths.py $(CHECKS_DIR)/paths/setup_slow.rpt
	scripts/worst_paths.py $(CHECKS_DIR)/paths/hold_fast.rpt

# ----------------------------------------------------------------------------
# Host transmit outputs
# ----------------------------------------------------------------------------

# Slack at each host_tx_data pin, bit-to-bit skew and the cells between each
# output register and its pad, at the slow and fast corners on the final
# extraction, one session a corner
include flow/host_delay.mk

HOST_TX_DIR     := $(CHECKS_DIR)/host_tx
HOST_TX_FAULT   := $(CHECKS_DIR)/host_tx_fault
host_tx_session  = env CORNER=$(2) LIBS="$(libs_$(2))" FINAL_ODB=$(1) SDC_FILE=$(FLOW_SDC) \
                   SPEF_FILE=$(call final_spef,$(2)) REPORT=$(3)/$(2).rpt \
                   openroad -no_init -threads 1 -exit scripts/host_tx_timing.tcl > $(3)/$(2).log 2>&1
host_tx_report   = scripts/host_tx_report.py $(1)/slow.rpt $(1)/fast.rpt --drive-cell $(HOST_TX_DRIVE_CELL) \
                   --delay-cell $(HOST_TX_DELAY_CELL) --stages $(HOST_TX_DELAY_STAGES)

.PHONY: host-tx-report host-tx-report-fault

host-tx-report:
	rm -rf $(HOST_TX_DIR) && mkdir -p $(HOST_TX_DIR)
	@$(foreach corner,slow fast,$(call host_tx_session,$(FINAL_DIR)/$(DESIGN).odb,$(corner),$(HOST_TX_DIR)) &) wait
	$(call host_tx_report,$(HOST_TX_DIR))

# The second delay cell of bit 3 is taken out in a copy of the final
# database, which must be reported as a missing cell
host-tx-report-fault:
	rm -rf $(HOST_TX_FAULT) && mkdir -p $(HOST_TX_FAULT)
	env FINAL_ODB=$(FINAL_DIR)/$(DESIGN).odb FAULT_ODB=$(HOST_TX_FAULT)/$(DESIGN).odb \
	    FAULT_CELL=host_tx_delay_3_2 openroad -no_init -exit scripts/host_tx_fault.tcl \
	    > $(HOST_TX_FAULT)/fault.log 2>&1 || { tail -5 $(HOST_TX_FAULT)/fault.log; exit 1; }
	@$(foreach corner,slow fast,$(call host_tx_session,$(HOST_TX_FAULT)/$(DESIGN).odb,$(corner),$(HOST_TX_FAULT)) &) wait
	! $(call host_tx_report,$(HOST_TX_FAULT)) > $(HOST_TX_FAULT)/result.txt 2>&1
	grep "FAIL" $(HOST_TX_FAULT)/result.txt
	grep -q "host_tx_data\[3\] has $(HOST_TX_DELAY_STAGES) of its" $(HOST_TX_FAULT)/result.txt

# ----------------------------------------------------------------------------
# Electromigration of the supply grid
# ----------------------------------------------------------------------------

# The sign-off command's power and IR steps run again at the fast corner, in
# a folder of their own, and every grid resistor's current, times the power
# virus margin, is judged against the technology LEF's DC average limit.
EM_OUT          ?= $(BUILD)/signoff/em_fast
EM_CORNER       ?= fast_1p32V_m40C
EM_VOLTS        ?= 1.32
EM_SCALE        ?= 1.25
EM_CORES        ?= 3
EM_DIR          := $(CHECKS_DIR)/em
EM_FAULT        := $(CHECKS_DIR)/em_fault
em_check        = scripts/em_check.py $(1) --def $(CHECK_DEF) --lef $(TECH_LEF) --scale $(EM_SCALE)

check-em:
	signoff run $(LIMITS) --only power,ir --out $(EM_OUT) -D power_corner=$(EM_CORNER) -j $(EM_CORES)
	rm -rf $(EM_DIR) && mkdir -p $(EM_DIR)
	scripts/pad_currents.py $(LIMITS) $(CHECK_DEF) $(EM_OUT)/ir --volts $(EM_VOLTS) > $(EM_DIR)/pads.rst
	cat $(EM_DIR)/pads.rst
	@status=0; $(call em_check,$(EM_OUT)/ir) --worst $(EM_DIR)/worst.csv > $(EM_DIR)/em.rpt 2>&1 || status=$$?; \
	    cat $(EM_DIR)/em.rpt; exit $$status

# The worst resistor of the last check-em is raised to 1% over its limit
check-em-fault:
	rm -rf $(EM_FAULT) && mkdir -p $(EM_FAULT)/ir
	cp $(EM_OUT)/ir/VDD.current.csv $(EM_OUT)/ir/VSS.current.csv $(EM_FAULT)/ir/
	set -- $$(awk -F, 'NR == 2 {printf "%s %s %.6e", $$1, $$2, $$5 + 1.01 * $$7 - $$6}' $(EM_DIR)/worst.csv); \
	    test $$# -eq 3 || { echo "no worst resistor in $(EM_DIR)/worst.csv"; exit 1; }; \
	    echo "$$1 line $$2 raised to $$3 A"; \
	    awk -F, -v OFS=, -v row=$$2 -v amps=$$3 'NR == row {$$7 = amps} {print}' \
	        $(EM_OUT)/ir/$$1.current.csv > $(EM_FAULT)/ir/$$1.current.csv
	! $(call em_check,$(EM_FAULT)/ir) > $(EM_FAULT)/result.txt 2>&1
	tail -1 $(EM_FAULT)/result.txt
	grep -q "^em_check: FAIL, worst ratio 1.010" $(EM_FAULT)/result.txt

# A missing current file, an unknown layer and a renamed column
check-em-input-fault:
	rm -rf $(EM_FAULT)_input && mkdir -p $(addprefix $(EM_FAULT)_input/,file layer column)
	cp $(EM_OUT)/ir/VDD.current.csv $(EM_FAULT)_input/file/
	awk -F, -v OFS=, 'NR == 2 {$$1 = "Metal9"} {print}' $(EM_OUT)/ir/VDD.current.csv \
	    > $(EM_FAULT)_input/layer/VDD.current.csv
	cp $(EM_OUT)/ir/VSS.current.csv $(EM_FAULT)_input/layer/
	sed '1s/,Current$$/,Amperes/' $(EM_OUT)/ir/VDD.current.csv > $(EM_FAULT)_input/column/VDD.current.csv
	cp $(EM_OUT)/ir/VSS.current.csv $(EM_FAULT)_input/column/
	@for case in file layer column; do \
	    ! $(call em_check,$(EM_FAULT)_input/$$case) > $(EM_FAULT)_input/$$case.txt 2>&1 || exit 1; \
	    echo "$$case: $$(tail -1 $(EM_FAULT)_input/$$case.txt)"; \
	done
	grep -q "cannot read .*VSS.current.csv" $(EM_FAULT)_input/file.txt
	grep -q "layer Metal9 is not in the technology LEF" $(EM_FAULT)_input/layer.txt
	grep -q "VDD.current.csv has columns" $(EM_FAULT)_input/column.txt

# ----------------------------------------------------------------------------
# Output pad edges at the board load against each interface's level time
# ----------------------------------------------------------------------------

# The DAC's level time is half the DAC clock of the faster grade. The fault
# case judges every output with the 4 mA pad, whose slow-corner edge at 10 pF
# outlasts the high phase of dac_clk at 150 MHz.
pad_drive = scripts/pad_drive.py --lib-dir $(KIT)/sg13g2_io/lib --core-period 6.666

check-pads:
	mkdir -p $(CHECKS_DIR)
	$(pad_drive) > $(CHECKS_DIR)/pad_drive.txt; status=$$?; cat $(CHECKS_DIR)/pad_drive.txt; exit $$status

check-pads-fault:
	mkdir -p $(CHECKS_DIR)
	! $(pad_drive) --pad sg13g2_IOPadOut4mA > $(CHECKS_DIR)/pad_drive_fault.txt
	grep "^dac_clk .* slow .* FAIL$$" $(CHECKS_DIR)/pad_drive_fault.txt
