# ============================================================================
# views.mk
# Hand-off views written by laypnr
# ============================================================================

VIEWS_TOOL_FILES := $(TOOLS_DIR)views.mk

# view_model MODE CORNER
view_model = env DESIGN_NAME=$(DESIGN) MODE=$(1) CORNER=$(2) LIBS="$(call corner_libs,$(2))" \
	FINAL_ODB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(call corner_spef,$(2)) \
	MODEL_SDC=$(VIEWS_DIR)/scratch/$(1)_model.sdc VIEWS_DIR=$(VIEWS_DIR) \
	$(LAYPNR) -threads 1 -exit flow/views_timing.tcl > $(VIEWS_DIR)/scratch/model_$(1)_$(2).log 2>&1

# The abstract and the netlists come from one laypnr run. Each Liberty model
# is written by a run of its own with only its corner's libraries and
# parasitics, three at a time, because with several corners loaded every
# model takes the slow corner's clock-to-output.
define run_views
	env FINAL_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) \
	    $(LAYPNR) -threads 1 -exit flow/views_layout.tcl > $(VIEWS_DIR)/scratch/layout.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/scratch/layout.log; exit 1; }
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    ($(call view_model,$(mode),$(corner)) || echo model_$(mode)_$(corner) >> $(VIEWS_DIR)/scratch/failed) &) \
	    wait;)
	@! test -f $(VIEWS_DIR)/scratch/failed \
	    || { for log in $$(cat $(VIEWS_DIR)/scratch/failed); do tail -5 $(VIEWS_DIR)/scratch/$$log.log; done; exit 1; }
endef
