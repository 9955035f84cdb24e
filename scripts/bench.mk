# ============================================================================
# bench.mk
# Testbench runs over core periods and seeds
# ============================================================================

# Included by the project Makefile after the tool settings, whose
# simulator command (sim_command) it uses. The simulator compiles and runs
# in one step, so each run builds the bench again.

BENCH_DIR     ?= build/bench_periods
BENCH_PERIODS ?= 6.666 6.8 7.0 7.299
BENCH_SEEDS   ?= 1 2 3
BENCH_JOBS    ?= 6
BENCH_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP     ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

.PHONY: check-bench-periods

# Every run of design.json at every period and seed. A run passes only when
# it exits 0 and its last line is BENCH PASS, so a crash or a time-out fails.
check-bench-periods:
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	python3 scripts/bench_periods.py --command "$(call sim_command,$(BENCH_TOP),$(BENCH_RTL) $(BENCH_FILES))" \
	    --design design.json --periods $(BENCH_PERIODS) --seeds $(BENCH_SEEDS) --jobs $(BENCH_JOBS) \
	    --logs $(BENCH_DIR)/runs > $(BENCH_DIR)/summary.txt; \
	    status=$$?; cat $(BENCH_DIR)/summary.txt; exit $$status
