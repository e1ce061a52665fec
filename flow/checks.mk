# Project checks beside sign-off: scan shift through every chain, control
# outputs known after reset, and equivalence of the last netlist to the RTL

include tools/checks.mk

CHECK_TOP := $(DESIGN)

# Configuration
# The single-channel derivative keeps its checks and its equivalence job in
# folders of its own. Its benches instantiate jse_single (JSE_SINGLE), and
# at that size chain 1 holds core flops.
ifeq ($(CONFIG),single)
CHECK_DIR := $(BUILD_DIR)/checks
CHECK_DEFINES := JSE_SINGLE
CHECK_CLOCKS := clk rx0_clk
SCAN_CHANNELS ?= 1
EQUIV_FOLDER := equivalence_single
CLOCK_SLEW_REPORT = $(CHECK_DIR)/clock_slew.rpt
CLOCK_TREE_REPORT = $(CHECK_DIR)/clock_tree.rpt
else
CHECK_DIR := build/checks
CHECK_DEFINES :=
CHECK_CLOCKS := clk rx0_clk rx1_clk
SCAN_CHANNELS ?= 2
EQUIV_FOLDER := equivalence
CLOCK_SLEW_REPORT = $(FINAL_DIR)/clock_slew.rpt
CLOCK_TREE_REPORT = $(FINAL_DIR)/clock_tree.rpt
endif

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_LIBRARY_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
SRAM_MODELS := $(sort $(wildcard tb/models/*.v))
OPENROAD ?= openroad

.PHONY: check-scan test-scan-chains check-xcheck check-equiv

# Last netlist of the flow
# Until the flow writes its final netlist, one is written from the placed
# and stitched database, without the physical-only cells.
FINAL_NETLIST := $(BUILD_DIR)/final/$(CHECK_TOP).v
PLACED_NETLIST := $(CHECK_DIR)/placed/$(CHECK_TOP).v
LAST_NETLIST := $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))

$(PLACED_NETLIST): $(BUILD_DIR)/detail_place/$(CHECK_TOP).odb
	@mkdir -p $(@D)
	NETLIST_DEF=$(BUILD_DIR)/detail_place/$(CHECK_TOP).def NETLIST_OUT=$@ \
	    $(OPENROAD) -exit -no_init scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# Scan shift
# Chains are traced in the netlist and held to the stitch report, their
# clocks, balance and ends, and the order of each synchronizer's stages,
# then a pattern longer than the longest chain is shifted through all 16 at
# 40 ns.
# To see it fail on a cut chain:
#   python3 tests/cases/scan/cut_chain.py build/checks/placed/jse.v build/checks/scan_cut/jse.v
#   make check-scan SCAN_NETLIST=build/checks/scan_cut/jse.v
# and on the derivative:
#   python3 tests/cases/scan/cut_chain.py --top jse_single build/single/final/jse_single.v build/single/checks/scan_cut/jse_single.v
#   make CONFIG=single check-scan SCAN_NETLIST=build/single/checks/scan_cut/jse_single.v
SCAN_NETLIST ?= $(LAST_NETLIST)
SCAN_REPORT ?= $(BUILD_DIR)/stitch.log

check-scan: $(SCAN_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan
	@rm -f $(CHECK_DIR)/scan/lengths.txt $(CHECK_DIR)/scan/sim.log
	@printf '%s\n' tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SRAM_MODELS) > $(CHECK_DIR)/scan/files.txt
	@status=0; \
	$(PYTHON) scripts/scan_chains.py --top $(CHECK_TOP) --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --channels $(SCAN_CHANNELS) \
	    --plusargs $(CHECK_DIR)/scan/lengths.txt || status=1; \
	$(call sim_run,scan_shift_tb,$(CHECK_DIR)/scan/files.txt,$(CELL_LIBRARY_MODELS),$$(cat $(CHECK_DIR)/scan/lengths.txt 2>/dev/null),$(CHECK_DIR)/scan/sim.log) || status=1; \
	grep -E '^(chain|SCAN)' $(CHECK_DIR)/scan/sim.log; \
	grep -q '^SCAN PASS' $(CHECK_DIR)/scan/sim.log || status=1; \
	exit $$status

# The tracer must pass on the netlist and fail on copies that break one rule
# each: a first stage behind its own second stage, a chain that ends on a
# first stage, a last flop without a reset, and a core chain 4% short
SCAN_TRACE = $(PYTHON) scripts/scan_chains.py --top $(CHECK_TOP) --report $(SCAN_REPORT) --channels $(SCAN_CHANNELS)
SCAN_CASES = $(CHECK_DIR)/scan_cases
scan_case = $(SCAN_TRACE) --netlist $(SCAN_CASES)/$(1).v --plusargs $(SCAN_CASES)/$(1).txt

test-scan-chains: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_CASES)
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --plusargs $(SCAN_CASES)/lengths.txt
	for case in swap end reset short; do \
	    $(PYTHON) tests/cases/scan/bad_chains.py --top $(CHECK_TOP) $$case $(SCAN_NETLIST) $(SCAN_CASES)/$$case.v || exit 1; \
	done
	$(call expect_failure,$(call scan_case,swap),not by its own second stage)
	$(call expect_failure,$(call scan_case,end),ends on the first stage)
	$(call expect_failure,$(call scan_case,reset),which has no asynchronous reset)
	$(call expect_failure,$(call scan_case,short),are unbalanced)

# Known control outputs after reset
# The same bench runs on the RTL and on a netlist. To see it fail, run it
# with the resets never asserted: make check-xcheck XCHECK_ARGS=+no_reset
# (make CONFIG=single check-xcheck XCHECK_ARGS=+no_reset on the derivative)
XCHECK_NETLIST ?= $(NETLIST)
XCHECK_ARGS ?=

check-xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/xcheck_rtl $(CHECK_DIR)/xcheck_netlist
	@printf '%s\n' tests/xcheck/xcheck_tb.sv $(RTL) $(SRAM_MODELS) > $(CHECK_DIR)/xcheck_rtl/files.txt
	@printf '%s\n' tests/xcheck/xcheck_tb.sv $(XCHECK_NETLIST) $(SRAM_MODELS) > $(CHECK_DIR)/xcheck_netlist/files.txt
	@status=0; \
	for level in rtl netlist; do \
	    log=$(CHECK_DIR)/xcheck_$$level/sim.log; \
	    $(call sim_run,xcheck_tb,$(CHECK_DIR)/xcheck_$$level/files.txt,$(CELL_LIBRARY_MODELS),$(XCHECK_ARGS),$$log) || status=1; \
	    grep -q '^XCHECK PASS' $$log || status=1; \
	    echo "$$level: $$(grep -E '^XCHECK' $$log || echo 'XCHECK FAIL no result, see '$$log)"; \
	done; \
	exit $$status

# Equivalence
# The jobs run in the real folder behind build/, with scan_en and
# scan_mode held at 0 against the RTL. The copies of clock gates that the
# clock tree stage makes are proved against their sources first, and the
# netlist with each copy joined to its source is then proved against the
# RTL. Only a proof passes: a run that ends without an answer fails like a
# difference. On the synthesized netlist:
#   make check-equiv EQUIV_NETLIST=build/jse/synth/jse.v
# To see it fail on a final netlist with one gate of the host's response
# path inverted, which ends as a difference rather than without an answer:
#   python3 tests/cases/equiv/flip_gate.py --index 6901 build/jse/final/jse.v build/checks/equiv_flip/jse.v
#   make check-equiv EQUIV_NETLIST=build/checks/equiv_flip/jse.v
# and on the derivative's:
#   python3 tests/cases/equiv/flip_gate.py --index 2745 build/single/final/jse_single.v build/single/checks/equiv_flip/jse_single.v
#   make CONFIG=single check-equiv EQUIV_NETLIST=build/single/checks/equiv_flip/jse_single.v
EQUIV_NETLIST ?= $(LAST_NETLIST)
EQUIV_DIR = $(realpath build)/$(EQUIV_FOLDER)
EQUIV_LIBERTY = $(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach macro,$(MACROS),$(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)

check-equiv: $(EQUIV_NETLIST) $(KIT_DIR)/kit.done
	@test -n "$(realpath build)" || { echo "check-equiv: no build folder"; exit 1; }
	rm -rf $(EQUIV_DIR)/in
	$(call equiv_job,$(CHECK_TOP),$(EQUIV_NETLIST),$(EQUIV_DIR),$(EQUIV_LIBERTY),$(RTL),$(CHECK_CLOCKS))
	$(call equiv_run,$(EQUIV_DIR))
