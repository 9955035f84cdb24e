# ============================================================================
# views.mk
# Read-back of the hand-off views and model comparison
# ============================================================================

VIEWS_CHECK_FILES := scripts/views.mk scripts/views_check.tcl scripts/views_compare.py

# The model's port figures may differ from flat timing by this much, in ns.
# It is the project's own bound. The views of the R12 layout came within
# 0.03 ns.
VIEW_LIMIT        := 0.05

# view_check VIEW MODE CORNER
view_check = env DESIGN=$(DESIGN) VIEW=$(1) MODE=$(2) CORNER=$(3) LIBS="$(call corner_libs,$(3))" \
	TECH_LEF=$(FLOW_TECH_LEF) CELL_LEFS="$(CELL_LEFS)" VIEWS_DIR=$(VIEWS_DIR) \
	SCRATCH_DIR=$(VIEWS_DIR)/scratch BOND_PADS=$$(grep -c ' bondpad_70x70 ' $(FINAL_DIR)/$(DESIGN).def) \
	FIGURES=$(VIEWS_DIR)/scratch/$(1)_$(2)_$(3).txt \
	openroad -no_init -threads 1 -exit scripts/views_check.tcl > $(VIEWS_DIR)/scratch/check_$(1)_$(2)_$(3).log 2>&1

# The netlist is timed with its corner's parasitics and the signed-off
# constraints, and the chip's model on a board of its own with the same
# constraints, in a timer run of its own for each mode and corner, three at
# once.
define check_views
	$(foreach view,netlist model,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    ($(call view_check,$(view),$(mode),$(corner)) \
	    || echo check_$(view)_$(mode)_$(corner) >> $(VIEWS_DIR)/scratch/failed) &) \
	    wait;))
	@! test -f $(VIEWS_DIR)/scratch/failed \
	    || { for log in $$(cat $(VIEWS_DIR)/scratch/failed); do tail -5 $(VIEWS_DIR)/scratch/$$log.log; done; exit 1; }
	@! grep -l "\.spef line\|ERROR" $(VIEWS_DIR)/scratch/check_*.log \
	    || { echo "views: the logs above hold errors or parasitics that were not read"; exit 1; }
	scripts/views_compare.py --design $(DESIGN) --scratch $(VIEWS_DIR)/scratch \
	    --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --limit $(VIEW_LIMIT) --report $(VIEWS_DIR)/views.rpt
endef
