# ============================================================================
# masks.mk
# Mask list of a metal-only ECO and its faults
# ============================================================================

# Included by the project Makefile (DESIGN, FINAL_DIR). The ECO is the
# current build; the base release's GDS and DEF must be given, e.g.
#   make check-masks MASK_BASE_GDS=.../build_rel11/biwa_cac/final/biwa_cac.gds \
#                    MASK_BASE_DEF=.../build_rel11/biwa_cac/final/biwa_cac.def

MASKS_DIR     ?= build/masks
MASK_LIST     ?= scripts/mask_list.py
MASK_THREADS  ?= 4
MASK_ECO_GDS  ?= $(FINAL_DIR)/$(DESIGN).gds
MASK_ECO_DEF  ?= $(FINAL_DIR)/$(DESIGN).def
MASK_REPORT   ?= $(MASKS_DIR)/mask_list.rst
MASK_FAULT    := $(MASKS_DIR)/fault

# mask_list BASE_GDS ECO_GDS BASE_DEF ECO_DEF REPORT
mask_list = $(MASK_LIST) --threads $(MASK_THREADS) --base-gds $(1) --eco-gds $(2) \
	--base-def $(3) --eco-def $(4) --report $(5)

.PHONY: check-masks check-masks-fault mask-inputs

mask-inputs:
	@test -n "$(MASK_BASE_GDS)" -a -n "$(MASK_BASE_DEF)" \
	    || { echo "set MASK_BASE_GDS and MASK_BASE_DEF to the base release's final GDS and DEF"; exit 1; }

check-masks: mask-inputs
	$(call mask_list,$(MASK_BASE_GDS),$(MASK_ECO_GDS),$(MASK_BASE_DEF),$(MASK_ECO_DEF),$(MASK_REPORT))

# A moved Activ fill shape, a shortened VDD Metal1 rail and a truncated GDS,
# each against the base, must each fail with its own message
check-masks-fault: mask-inputs
	rm -rf $(MASK_FAULT) && mkdir -p $(MASK_FAULT)
	$(MASK_LIST) --make-fault gds --layer Activ.filler $(MASK_BASE_GDS) $(MASK_FAULT)/activ.gds
	$(MASK_LIST) --make-fault def --net VDD $(MASK_BASE_DEF) $(MASK_FAULT)/rail.def
	head -c $$(($$(stat -c %s $(MASK_BASE_GDS)) / 2)) $(MASK_BASE_GDS) > $(MASK_FAULT)/truncated.gds
	! $(call mask_list,$(MASK_BASE_GDS),$(MASK_FAULT)/activ.gds,$(MASK_BASE_DEF),$(MASK_BASE_DEF),\
	    $(MASK_FAULT)/activ.rst) > $(MASK_FAULT)/activ.txt 2>&1
	! $(call mask_list,$(MASK_BASE_GDS),$(MASK_BASE_GDS),$(MASK_BASE_DEF),$(MASK_FAULT)/rail.def,\
	    $(MASK_FAULT)/rail.rst) > $(MASK_FAULT)/rail.txt 2>&1
	! $(call mask_list,$(MASK_BASE_GDS),$(MASK_FAULT)/truncated.gds,$(MASK_BASE_DEF),$(MASK_BASE_DEF),\
	    $(MASK_FAULT)/truncated.rst) > $(MASK_FAULT)/truncated.txt 2>&1
	tail -n 2 $(MASK_FAULT)/activ.txt $(MASK_FAULT)/rail.txt $(MASK_FAULT)/truncated.txt
	grep -q "^Activ.filler 1/22: [1-9][0-9]* changed shapes, not allowed" $(MASK_FAULT)/activ.txt
	grep -q "^mask_list: FAIL, disallowed changes on Activ.filler$$" $(MASK_FAULT)/activ.txt
	grep -q "^SPECIALNETS VDD: 1 segments only in the base, 1 only in the ECO" $(MASK_FAULT)/rail.txt
	grep -q "^mask_list: FAIL, special nets differ$$" $(MASK_FAULT)/rail.txt
	grep -q "^mask_list: ERROR, cannot read .*truncated.gds: Unexpected end-of-file" $(MASK_FAULT)/truncated.txt
