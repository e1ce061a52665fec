# Testbench of the single-channel derivative jse_single

PYTHON ?= python3
BENCH_SINGLE_DIR ?= build/bench_single
BENCH_SINGLE_JOBS ?= 4
SINGLE_CASES := tests/cases/single
SINGLE_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SINGLE_RUN_ARGS := +seed=1 +period_ns=10.0

.PHONY: bench-single

# The committed cases are first held to the model: the derivative's own case
# and the block's cases that the sign-off runs read. The workload run must
# then pass on the sign-off case and on the derivative's own, and fail on the
# tampered copy of the latter, whose one expected spectrum word is wrong.
# The tampered case's other files each name the workload file that they
# stand for, so a copy with those files in their place is what runs.
# Simulation runs on one thread with a fixed seed, so every run repeats.
# MAKEFLAGS is cleared for the make that the simulator starts, which would
# otherwise take this make's options and variables.
bench-single:
	@test -d "$(SINGLE_CELL_MODELS)" || { echo "bench-single: no cell models in $(SINGLE_CELL_MODELS)"; exit 1; }
	rm -rf $(BENCH_SINGLE_DIR)
	mkdir -p $(BENCH_SINGLE_DIR)
	$(PYTHON) model/gen_size1_case.py --out $(BENCH_SINGLE_DIR)/cases > $(BENCH_SINGLE_DIR)/cases.log
	diff -r $(SINGLE_CASES) $(BENCH_SINGLE_DIR)/cases > $(BENCH_SINGLE_DIR)/cases.diff || \
	    { echo "bench-single: $(SINGLE_CASES) differs from the model, see $(BENCH_SINGLE_DIR)/cases.diff"; exit 1; }
	$(PYTHON) model/gen_cases.py --out $(BENCH_SINGLE_DIR)/block > $(BENCH_SINGLE_DIR)/block.log
	@test -n "$$(ls $(BENCH_SINGLE_DIR)/block)" || { echo "bench-single: the model wrote no block case"; exit 1; }
	for case in $$(ls $(BENCH_SINGLE_DIR)/block); do \
	    diff -r tests/cases/$$case $(BENCH_SINGLE_DIR)/block/$$case >> $(BENCH_SINGLE_DIR)/block.diff 2>&1 || \
	        { echo "bench-single: tests/cases/$$case differs from the model, see $(BENCH_SINGLE_DIR)/block.diff"; exit 1; }; \
	done
	MAKEFLAGS= $(SIM_VERILATE) --binary --timing --threads 1 -j $(BENCH_SINGLE_JOBS) --assert -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Itb --top-module jse_single_tb -Mdir $(BENCH_SINGLE_DIR)/obj \
	    tb/jse_tb_lane.sv tb/jse_single_tb.sv $(sort $(wildcard rtl/*.sv)) rtl/single/jse_single.sv $(sort $(wildcard tb/models/*.v)) \
	    -v $(SINGLE_CELL_MODELS)/primitives.v -v $(SINGLE_CELL_MODELS)/sky130_fd_sc_hd.v \
	    > $(BENCH_SINGLE_DIR)/build.log 2>&1 || { tail -30 $(BENCH_SINGLE_DIR)/build.log; exit 1; }
	@rm -rf $(BENCH_SINGLE_DIR)/tampered_cases
	@mkdir -p $(BENCH_SINGLE_DIR)/tampered_cases/tampered
	@for file in $(SINGLE_CASES)/tampered/*; do \
	    name=$$(basename $$file); \
	    if grep -qxE '\.\./workload/[a-z0-9_]+\.hex' $$file; then \
	        cp $(SINGLE_CASES)/tampered/$$(cat $$file) $(BENCH_SINGLE_DIR)/tampered_cases/tampered/$$name || exit 1; \
	    else \
	        cp $$file $(BENCH_SINGLE_DIR)/tampered_cases/tampered/$$name; \
	    fi; \
	done
	@status=0; \
	for run in block single tampered; do \
	    log=$(BENCH_SINGLE_DIR)/workload_$$run.log; \
	    case $$run in \
	        block) cases="+cases=tests/cases";; \
	        single) cases="+cases=$(SINGLE_CASES)";; \
	        tampered) cases="+cases=$(BENCH_SINGLE_DIR)/tampered_cases +case=tampered";; \
	    esac; \
	    $(BENCH_SINGLE_DIR)/obj/Vjse_single_tb +test=workload $$cases $(SINGLE_RUN_ARGS) > $$log 2>&1; code=$$?; \
	    if [ $$run != tampered ]; then \
	        if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
	            echo "bench-single: workload passes on $$cases, $$(grep '^FIGURE segment_cycles' $$log)"; \
	        else \
	            grep -E 'ERROR|BENCH|%Error' $$log | head -8; echo "bench-single: workload fails on $$cases, see $$log"; status=1; \
	        fi; \
	    elif grep -q '^BENCH FAIL' $$log && grep -q 'Welch average.* bin 20: read' $$log; then \
	        echo "bench-single: tampered case fails as it must: $$(grep -m 1 'ERROR' $$log)"; \
	    else \
	        echo "bench-single: tampered case did not fail on its wrong spectrum word, see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status
