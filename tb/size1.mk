# Testbench at the lower bound of the size parameter (CHANNELS = 1)

PYTHON ?= python3
BENCH_SIZE1_DIR ?= build/bench_size1
BENCH_SIZE1_JOBS ?= 4
SIZE1_CASES := tests/cases/size1
SIZE1_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: bench-size1

# The committed case is first held to the model, then the bench must pass on
# it and fail on the tampered copy, whose one expected spectrum word is wrong.
# Simulation runs on one thread with a fixed seed, so every run repeats.
# MAKEFLAGS is cleared for the make that the simulator starts, which would
# otherwise take this make's options and variables.
bench-size1:
	@test -d "$(SIZE1_CELL_MODELS)" || { echo "bench-size1: no cell models in $(SIZE1_CELL_MODELS)"; exit 1; }
	rm -rf $(BENCH_SIZE1_DIR)
	mkdir -p $(BENCH_SIZE1_DIR)
	$(PYTHON) model/gen_size1_case.py --out $(BENCH_SIZE1_DIR)/cases > $(BENCH_SIZE1_DIR)/cases.log
	diff -r $(SIZE1_CASES) $(BENCH_SIZE1_DIR)/cases > $(BENCH_SIZE1_DIR)/cases.diff || \
	    { echo "bench-size1: $(SIZE1_CASES) differs from the model, see $(BENCH_SIZE1_DIR)/cases.diff"; exit 1; }
	MAKEFLAGS= $(SIM_VERILATE) --binary --timing --threads 1 -j $(BENCH_SIZE1_JOBS) --assert -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Itb --top-module jse_size1_tb -Mdir $(BENCH_SIZE1_DIR)/obj \
	    tb/jse_tb_lane.sv tb/jse_size1_tb.sv $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.v)) \
	    -v $(SIZE1_CELL_MODELS)/primitives.v -v $(SIZE1_CELL_MODELS)/sky130_fd_sc_hd.v \
	    > $(BENCH_SIZE1_DIR)/build.log 2>&1 || { tail -30 $(BENCH_SIZE1_DIR)/build.log; exit 1; }
	@status=0; \
	for run in workload tampered; do \
	    log=$(BENCH_SIZE1_DIR)/$$run.log; \
	    $(BENCH_SIZE1_DIR)/obj/Vjse_size1_tb +case=$$run +seed=1 +period_ns=10.0 > $$log 2>&1; code=$$?; \
	    if [ $$run = workload ]; then \
	        if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
	            echo "bench-size1: workload passes"; \
	        else \
	            grep -E 'ERROR|BENCH|%Error' $$log | head -8; echo "bench-size1: workload fails, see $$log"; status=1; \
	        fi; \
	    elif grep -q '^BENCH FAIL' $$log && grep -q 'Welch average.* bin [0-9]*: read' $$log; then \
	        echo "bench-size1: tampered case fails as it must: $$(grep -m 1 'ERROR' $$log)"; \
	    else \
	        echo "bench-size1: tampered case did not fail on its wrong spectrum word, see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status
