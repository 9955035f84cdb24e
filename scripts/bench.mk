# ============================================================================
# bench.mk
# Testbench runs over core periods and seeds
# ============================================================================

# Included by the project Makefile after the tool settings, whose kit models
# (SIM_FILES_KIT) it uses. The bench is built with Verilator as in sign-off.

BENCH_DIR     ?= build/bench_periods
BENCH_PERIODS ?= 6.666 6.8 7.0 7.299
BENCH_SEEDS   ?= 1 2 3
BENCH_JOBS    ?= 6
BENCH_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP     ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

.PHONY: check-bench-periods

# Every run of design.json at every period and seed. A run passes only when
# its last line is BENCH PASS, so a crash or a time-out fails.
check-bench-periods:
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	    -DUNIT_DELAY= --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	    $(SIM_FILES_KIT:+define+%=-D%) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 20 -E "%Error" $(BENCH_DIR)/build.log; exit 1; }
	python3 scripts/bench_periods.py --bench $(BENCH_DIR)/obj/bench --design design.json \
	    --periods $(BENCH_PERIODS) --seeds $(BENCH_SEEDS) --jobs $(BENCH_JOBS) \
	    --logs $(BENCH_DIR)/runs > $(BENCH_DIR)/summary.txt; \
	    status=$$?; cat $(BENCH_DIR)/summary.txt; exit $$status
