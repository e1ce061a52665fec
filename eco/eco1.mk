# Release 1.1: the band filter's load after a restart, as a functional ECO
# on release 1.0's final database, included by the Makefile
#
# The patches in eco/ apply to a copy of the sources in $(ECO_SRC). The
# frozen RTL, constraints and flow scripts stay as they are, so release
# 1.0 is still built and signed off from them.

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS := rtl tb tests/unit

.PHONY: eco1-sources

# Patched copy of the sources
eco1-sources: $(ECO_SRC)/patched.sha256

$(ECO_DIR)/sources.sha256: FORCE
	$(call checksums,$@,$(ECO_PATCHES) $(sort $(foreach dir,$(ECO_SOURCE_DIRS),$(shell find $(dir) -type f))))

$(ECO_SRC)/patched.sha256: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCE_DIRS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cp $< $@

# Synthesis of the patched RTL, with release 1.0's script and constraints
ECO_NETLIST := $(ECO_DIR)/synth/jse.v
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco1-synth
eco1-synth: $(ECO_NETLIST)

$(ECO_DIR)/synth/inputs.sha256: $(ECO_SRC)/patched.sha256 $(KIT_DIR)/kit.done FORCE
	$(call checksums,$@,$(ECO_RTL) tools/synth.tcl $(FLOW_COMMON))

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha256 $(KIT_DIR)/kit.done
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $(@D)/files.txt
	$(call synth_run,$(@D)/files.txt,$(@D))
	$(CHECK_CELLS) $@

# Cone edits
# The patched netlist is flattened with the layout's instance names, and
# the changed registers' cones are written as edits for the layout stage.
ECO_LEFS := $(KIT_DIR)/sky130_fd_sc_hd.lef $(foreach macro,$(MACROS),$(KIT_DIR)/$(macro).lef)

$(ECO_DIR)/synth/jse_flat.v: $(ECO_NETLIST) eco/flatten.tcl
	FLAT_IN=$(ECO_NETLIST) FLAT_OUT=$@ $(call pnr_script,eco/flatten.tcl,$(ECO_DIR)/synth/flatten.log)

$(ECO_DIR)/edits.tcl $(ECO_DIR)/cones.json &: $(ECO_DIR)/synth/jse_flat.v $(FINAL_DIR)/jse.v eco/cone_patch.py eco/changed_registers.txt
	$(PYTHON) eco/cone_patch.py --netlist $(ECO_DIR)/synth/jse_flat.v --released $(FINAL_DIR)/jse.v \
	    --registers eco/changed_registers.txt $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    --tcl $(ECO_DIR)/edits.tcl --summary $(ECO_DIR)/cones.json

# Layout
ECO_FINAL := $(ECO_DIR)/final

.PHONY: eco1-layout
eco1-layout: $(ECO_FINAL)/jse.odb

$(ECO_DIR)/layout_inputs.sha256: $(FINAL_DIR)/jse.odb $(ECO_DIR)/edits.tcl FORCE
	$(call checksums,$@,eco/eco1_layout.tcl $(BACKEND_COMMON) scripts/antenna_nets.tcl $(FINAL_DIR)/jse.odb \
	    $(foreach corner,$(SIGNOFF_CORNERS),$(FINAL_DIR)/jse_$(corner).spef) $(ECO_DIR)/edits.tcl)

$(ECO_FINAL)/jse.odb $(ECO_FINAL)/jse.def $(ECO_FINAL)/jse.v &: $(ECO_DIR)/layout_inputs.sha256 $(FINAL_DIR)/jse.odb
	ECO_DIR=$(ECO_DIR) ECO_EDITS=$(ECO_DIR)/edits.tcl $(call pnr_script,eco/eco1_layout.tcl,$(ECO_DIR)/layout.log)
	$(CHECK_CELLS) $(ECO_FINAL)/jse.def

# GDS and picture, as for release 1.0
$(ECO_FINAL)/jse.sdc $(foreach corner,$(SIGNOFF_CORNERS),$(ECO_FINAL)/jse_$(corner).spef): $(ECO_FINAL)/jse.odb

$(ECO_FINAL)/gds_inputs.sha256: $(ECO_FINAL)/jse.odb FORCE
	$(call checksums,$@,scripts/merge_gds.py $(ECO_FINAL)/jse.def $(GDS_LEFS) $(GDS_CELLS) $(LAYER_MAP))

$(ECO_FINAL)/jse.gds: $(ECO_FINAL)/gds_inputs.sha256 $(ECO_FINAL)/jse.odb
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_FINAL)/jse.def --top jse --map $(LAYER_MAP) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --out $@ > $(ECO_FINAL)/gds.log 2>&1 || { tail -20 $(ECO_FINAL)/gds.log; exit 1; }

$(ECO_FINAL)/jse.png: $(ECO_FINAL)/jse.gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $< --layers $(LAYER_PROPERTIES) --width 800 --out $@

.PHONY: eco1
eco1: $(ECO_FINAL)/jse.odb $(ECO_FINAL)/jse.gds $(ECO_FINAL)/jse.png

# Own checks on release 1.1
# The same checks as release 1.0's, on the patched RTL, the ECO's netlist
# and layout, and the stitch report with the new flops in their chains.
# The floorplan check is not repeated: sign-off's frozen check holds the
# outline, pins and every released cell's place.
ECO_CHECK_DIR := $(CHECK_DIR)/eco1
ECO_EQUIV_DIR = $(realpath build)/equivalence_eco1
ECO_OWN_CHECKS := eco1-check-cells eco1-check-scan eco1-check-xcheck eco1-check-equiv eco1-check-clock-slew eco1-check-frozen

.PHONY: eco1-own-checks $(ECO_OWN_CHECKS) eco1-frozen
eco1-own-checks: $(ECO_OWN_CHECKS)

eco1-check-cells: $(ECO_NETLIST) $(ECO_FINAL)/jse.odb
	@$(CHECK_CELLS) $(ECO_NETLIST)
	@$(CHECK_CELLS) $(ECO_FINAL)/jse.def

eco1-check-scan: $(ECO_FINAL)/jse.odb
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_FINAL)/jse.v SCAN_REPORT=$(ECO_DIR)/stitch.log CHECK_DIR=$(ECO_CHECK_DIR)

# The reset check's recipe is release 1.0's with the patched RTL. RTL must
# not be set on a sub-make's command line, which would synthesize release
# 1.0 again from the patched sources.
eco1-check-xcheck: $(ECO_FINAL)/jse.odb $(ECO_SRC)/patched.sha256
	@mkdir -p $(ECO_CHECK_DIR)/xcheck_rtl $(ECO_CHECK_DIR)/xcheck_netlist
	@printf '%s\n' tests/xcheck/xcheck_tb.sv $(ECO_RTL) $(SRAM_MODELS) > $(ECO_CHECK_DIR)/xcheck_rtl/files.txt
	@printf '%s\n' tests/xcheck/xcheck_tb.sv $(ECO_FINAL)/jse.v $(SRAM_MODELS) > $(ECO_CHECK_DIR)/xcheck_netlist/files.txt
	@status=0; \
	for level in rtl netlist; do \
	    log=$(ECO_CHECK_DIR)/xcheck_$$level/sim.log; \
	    $(call sim_run,xcheck_tb,$(ECO_CHECK_DIR)/xcheck_$$level/files.txt,$(CELL_LIBRARY_MODELS),$(XCHECK_ARGS),$$log) || status=1; \
	    grep -q '^XCHECK PASS' $$log || status=1; \
	    echo "$$level: $$(grep -E '^XCHECK' $$log || echo 'XCHECK FAIL no result, see '$$log)"; \
	done; \
	exit $$status

eco1-check-equiv: $(ECO_FINAL)/jse.odb $(KIT_DIR)/kit.done
	@test -n "$(realpath build)" || { echo "eco1-check-equiv: no build folder"; exit 1; }
	rm -rf $(ECO_EQUIV_DIR)/in
	$(call equiv_job,$(CHECK_TOP),$(ECO_FINAL)/jse.v,$(ECO_EQUIV_DIR),$(EQUIV_LIBERTY),$(ECO_RTL))
	$(call equiv_run,$(ECO_EQUIV_DIR))

eco1-check-clock-slew: $(ECO_FINAL)/jse.odb
	FINAL_DIR=$(ECO_FINAL) $(PYTHON) scripts/check_clock_slew.py --timer $(TIMER) --save $(ECO_FINAL)/clock_slew.rpt

# The committed [frozen] table must list exactly what the ECO swept and
# added; make eco1-frozen writes it again after a change of the ECO.
ECO_FROZEN := signoff/jse-eco1.frozen.toml
ECO_FROZEN_ARGS = --removed $(ECO_DIR)/removed_cells.txt --cones $(ECO_DIR)/cones.json --start $(FINAL_DIR)/jse.def

eco1-frozen: $(ECO_FINAL)/jse.odb
	$(PYTHON) eco/frozen_except.py $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

eco1-check-frozen: $(ECO_FINAL)/jse.odb
	$(PYTHON) eco/frozen_except.py $(ECO_FROZEN_ARGS) --check $(ECO_FROZEN)

# Hand-off views of release 1.1
# The same views and checks as release 1.0's, from the ECO's database and
# its own sign-off run. Release 1.0's view folders and hand-off folder
# stay as they are.
ECO_VIEWS := $(ECO_DIR)/views
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_HANDOFF_CHECKS := $(ECO_DIR)/handoff_checks
ECO_SIGNOFF_CONFIG := signoff/jse-eco1.toml
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/jse-eco1
ECO_IR_DIR ?= $(ECO_SIGNOFF_OUT)/ir
ECO_HANDOFF_SIGNOFF ?= $(ECO_SIGNOFF_OUT)
ECO_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO_VIEWS)/jse_$(corner).spef)
ECO_SDCS := $(foreach mode,$(HANDOFF_MODES),$(ECO_VIEWS)/jse_$(mode).sdc)
ECO_MODELS := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO_VIEWS)/jse_$(corner).lib)
ECO_SDC_CHECK = $(PYTHON) scripts/handoff_sdc_check.py --timer $(TIMER) --views $(ECO_VIEWS) \
    --signoff $(ECO_HANDOFF_SIGNOFF) --layout $(ECO_FINAL)/jse.def
ECO_CHECK_LIBERTY = $(PYTHON) scripts/check_liberty.py --timer $(TIMER) --views $(ECO_VIEWS) --sdc $(ECO_VIEWS)/jse_func.sdc

$(ECO_VIEWS)/inputs.sha256: $(ECO_FINAL)/jse.odb FORCE
	$(call checksums,$@,$(BACKEND_COMMON) $(ECO_FINAL)/jse.odb $(ECO_FINAL)/jse.def $(ECO_FINAL)/jse.v)

$(ECO_VIEWS)/jse.v: $(ECO_VIEWS)/inputs.sha256 $(ECO_FINAL)/jse.v
	rm -f $@
	cp $(ECO_FINAL)/jse.v $@

$(ECO_SPEFS): $(ECO_VIEWS)/jse_%.spef: $(ECO_VIEWS)/inputs.sha256 $(ECO_FINAL)/jse.odb scripts/handoff_spef.tcl
	rm -f $@
	FINAL_DIR=$(ECO_FINAL) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ $(OPENROAD) -no_init -exit scripts/handoff_spef.tcl \
	    > $(ECO_VIEWS)/spef_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/spef_$*.log; exit 1; }

$(ECO_SDCS): $(ECO_VIEWS)/jse_%.sdc: $(ECO_VIEWS)/inputs.sha256 $(ECO_VIEWS)/jse.v $(ECO_SPEFS) scripts/handoff_sdc.tcl
	rm -f $@
	VIEWS_DIR=$(ECO_VIEWS) HANDOFF_MODE=$* HANDOFF_SDC=$@ $(TIMER) -no_init -exit scripts/handoff_sdc.tcl \
	    > $(ECO_VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/sdc_$*.log; exit 1; }

# The abstract and the timing models are written by release 1.0's views
# script, pointed at the ECO's folder, one corner a session.
$(ECO_VIEWS)/jse.lef $(ECO_MODELS) &: $(ECO_VIEWS)/inputs.sha256 $(ECO_FINAL)/jse.odb flow/views.tcl $(ECO_VIEWS)/jse_func.sdc $(ECO_SPEFS)
	rm -f $(ECO_VIEWS)/jse.lef $(ECO_MODELS)
	for corner in $(SIGNOFF_CORNERS); do \
	    BUILD_DIR=$(ECO_DIR) VIEW_CORNER=$$corner $(call pnr_script,flow/views.tcl,$(ECO_VIEWS)/views_$$corner.log) || exit 1; \
	done

$(ECO_VIEWS)/handoff_sdc.rpt: $(ECO_SDCS) $(ECO_SPEFS) $(ECO_VIEWS)/jse.v scripts/handoff_sdc_check.py scripts/handoff_timing.tcl
	rm -f $@ $@.new
	set -o pipefail; for mode in $(HANDOFF_MODES); do \
	    for corner in $(firstword $(SIGNOFF_CORNERS)) $(lastword $(SIGNOFF_CORNERS)); do \
	        $(ECO_SDC_CHECK) --sdc $(ECO_VIEWS)/jse_$$mode.sdc --mode $$mode --corner $$corner \
	            $(call timer_libs,$$corner) --work $(ECO_HANDOFF_CHECKS)/sdc_$${mode}_$$corner | tee -a $@.new || exit 1; \
	    done; \
	done
	mv $@.new $@

$(ECO_VIEWS)/liberty.rpt: $(ECO_MODELS) $(ECO_VIEWS)/jse_func.sdc $(ECO_SPEFS) scripts/check_liberty.py scripts/check_liberty.tcl
	rm -f $@ $@.new
	set -o pipefail; for corner in $(SIGNOFF_CORNERS); do \
	    $(ECO_CHECK_LIBERTY) --corner $$corner --model $(ECO_VIEWS)/jse_$$corner.lib $(call timer_libs,$$corner) \
	        --work $(ECO_HANDOFF_CHECKS)/liberty_$$corner | tee -a $@.new || exit 1; \
	done
	mv $@.new $@

$(ECO_VIEWS)/jse_pins.csv: $(ECO_FINAL)/jse.odb scripts/pin_order.py flow/settings.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON) scripts/pin_order.py --def $(ECO_FINAL)/jse.def --settings flow/settings.tcl --out $@

$(ECO_VIEWS)/jse_rx_phy.lef $(ECO_VIEWS)/jse_rx_phy.v &: $(ECO_FINAL)/jse.odb scripts/phy_blackbox.py scripts/pin_order.py flow/settings.tcl
	@mkdir -p $(@D)
	rm -f $(ECO_VIEWS)/jse_rx_phy.lef $(ECO_VIEWS)/jse_rx_phy.v
	$(PYTHON) scripts/phy_blackbox.py --def $(ECO_FINAL)/jse.def --settings flow/settings.tcl \
	    --lef $(ECO_VIEWS)/jse_rx_phy.lef --verilog $(ECO_VIEWS)/jse_rx_phy.v

.PHONY: eco1-views eco1-handoff eco1-handoff-sources eco1-views-compare eco1-abutment-trial
eco1-views: $(ECO_VIEWS)/jse.lef $(ECO_MODELS) $(ECO_SDCS) $(ECO_SPEFS) $(ECO_VIEWS)/jse.v $(ECO_VIEWS)/jse_pins.csv \
    $(ECO_VIEWS)/jse_rx_phy.lef

eco1-handoff-sources:
	@$(MAKE) --no-print-directory handoff-sources IR_DIR=$(ECO_IR_DIR)

eco1-handoff: eco1-handoff-sources eco1 eco1-views $(ECO_VIEWS)/handoff_sdc.rpt $(ECO_VIEWS)/liberty.rpt
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/reports $(ECO_HANDOFF)/cells
	cp -l $(ECO_FINAL)/jse.gds $(ECO_HANDOFF)/
	cd $(ECO_VIEWS) && cp -l $(HANDOFF_VIEWS) $(abspath $(ECO_HANDOFF))/
	cd $(ECO_FINAL) && cp $(HANDOFF_TIMING) $(abspath $(ECO_HANDOFF))/reports/
	cd $(ECO_VIEWS) && cp $(HANDOFF_VIEW_REPORTS) $(abspath $(ECO_HANDOFF))/reports/
	set -o pipefail; $(CHECK_CELLS) $(ECO_FINAL)/jse.def | tee $(ECO_HANDOFF)/reports/cells.rpt
	cp scripts/approved_cells.py $(KIT_DIR)/approved_cells.txt $(ECO_HANDOFF)/cells/
	for net in VPWR VGND; do \
	    cp $(ECO_IR_DIR)/$$net.log $(ECO_HANDOFF)/reports/ir_$$net.rpt || exit 1; \
	    echo "reports/ir_$$net.rpt from $(ECO_IR_DIR)/$$net.log" >> $(ECO_HANDOFF)/sources.txt; \
	done
	cd $(ECO_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# The abstract, pin order and PHY black box of release 1.1 against release
# 1.0's. The comparison must fail on a copy with one pin moved.
eco1-views-compare: eco1-views views
	set -o pipefail; $(PYTHON) eco/compare_views.py --before $(VIEWS_DIR) --after $(ECO_VIEWS) | tee $(ECO_VIEWS)/compare.rpt
	rm -rf $(ECO_CASES)/views
	mkdir -p $(ECO_CASES)/views
	cp $(ECO_VIEWS)/jse.lef $(ECO_VIEWS)/jse_rx_phy.lef $(ECO_VIEWS)/jse_rx_phy.v $(ECO_CASES)/views/
	sed '3{s/,[^,]*$$/,0.000/}' $(ECO_VIEWS)/jse_pins.csv > $(ECO_CASES)/views/jse_pins.csv
	$(call expect_failure,$(PYTHON) eco/compare_views.py --before $(ECO_VIEWS) --after $(ECO_CASES)/views,jse_pins.csv: 2 lines differ)

eco1-abutment-trial:
	$(call abutment_run,$(ECO_DIR))

# Continuous integration of release 1.1: the function group on the
# patched RTL, the new bench run against the frozen RTL, the unit
# testbench, the ECO stage on CI's routed release 1.0 and the own checks.
# Sign-off's layout and timing groups on the ECO (ci-eco1-layout) and the
# failure tests of the own checks (test-eco1-checks) took CI to 34 minutes
# and stay out of it; make signoff runs the whole sign-off of the ECO.
.PHONY: ci-eco1 ci-eco1-function ci-eco1-layout
ci-eco1: ci-eco1-function eco1-bench-first unit-1-1 eco1 eco1-own-checks

ci-eco1-function: eco1-sources
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function_eco1

ci-eco1-layout: eco1
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only frozen,placement,macros,grid,routing,antenna,parasitics,slack,electrical,sdc,constrained,exceptions \
	    --out $(SIGNOFF_OUT)/ci_layout_eco1

# The ECO's own checks must fail on bad inputs: the [frozen] table with one
# swept cell left out, a register pattern that matches nothing, the release
# 1.1 netlist against release 1.0's stitch report, and the release 1.1
# netlist against the frozen RTL.
ECO_CASES := $(ECO_DIR)/check_cases
ECO_FROZEN_EQUIV = $(realpath build)/equivalence_eco1_frozen
ECO_EQUIV_DIFFERENCE := Verdict: NOT-EQUIVALENT
comma := ,

.PHONY: test-eco1-checks
test-eco1-checks: $(ECO_FINAL)/jse.odb $(ECO_DIR)/edits.tcl
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	awk 'dropped == 0 && /_[0-9]+_",$$/ { dropped = 1; next } { print }' $(ECO_FROZEN) > $(ECO_CASES)/frozen.toml
	$(call expect_failure,$(PYTHON) eco/frozen_except.py $(ECO_FROZEN_ARGS) --check $(ECO_CASES)/frozen.toml,differs from the ECO)
	printf '%s\n' '*/u_band/no_such_register' > $(ECO_CASES)/registers.txt
	$(call expect_failure,$(PYTHON) eco/cone_patch.py --netlist $(ECO_DIR)/synth/jse_flat.v --released $(FINAL_DIR)/jse.v \
	    --registers $(ECO_CASES)/registers.txt $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    --tcl $(ECO_CASES)/edits.tcl --summary $(ECO_CASES)/cones.json,matches no register of the patched netlist)
	$(call expect_failure,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_FINAL)/jse.v CHECK_DIR=$(ECO_CASES)/scan,1422 flops in the netlist$(comma) 1419 in the stitch report)
	rm -rf $(ECO_FROZEN_EQUIV)
	$(call equiv_job,$(CHECK_TOP),$(ECO_FINAL)/jse.v,$(ECO_FROZEN_EQUIV),$(EQUIV_LIBERTY),$(RTL))
	( $(call equiv_run,$(ECO_FROZEN_EQUIV)) ) > $(ECO_CASES)/equiv_frozen.log 2>&1; status=$$?; cat $(ECO_CASES)/equiv_frozen.log; \
	    test $$status -ne 0 && grep -q "$(ECO_EQUIV_DIFFERENCE)" $(ECO_CASES)/equiv_frozen.log

# Receive path unit testbench of release 1.1 on the patched sources
.PHONY: unit-1-1
unit-1-1: eco1-sources
	sh $(ECO_SRC)/tests/unit/run_filter.sh
	WORK=$(CURDIR)/build/eco1_unit/filter_bad sh $(ECO_SRC)/tests/unit/run_filter.sh --bad

# Test first: the release 1.1 bench run restart_settle fails on the frozen
# RTL and passes on the patched RTL, each built with the patched bench.
ECO_BENCH := $(ECO_DIR)/bench_first
ECO_BENCH_RUN := +test=restart_settle +cases=tests/cases/release_1_1 +seed=1 +period_ns=10.0

.PHONY: eco1-bench-first
eco1-bench-first: eco1-sources
	@test -d "$(SINGLE_CELL_MODELS)" || { echo "eco1-bench-first: no cell models in $(SINGLE_CELL_MODELS)"; exit 1; }
	rm -rf $(ECO_BENCH)
	mkdir -p $(ECO_BENCH)
	@status=0; \
	for rtl in frozen patched; do \
	    sources="$(RTL)"; test $$rtl = patched && sources="$(ECO_RTL)"; \
	    MAKEFLAGS= $(SIM_VERILATE) --binary --timing --threads 1 -j $(BENCH_SINGLE_JOBS) --assert -Wno-fatal -Wno-lint -Wno-style \
	        --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -I$(ECO_SRC)/tb --top-module jse_tb -Mdir $(ECO_BENCH)/$$rtl \
	        $(ECO_SRC)/tb/jse_tb_lane.sv $(ECO_SRC)/tb/jse_tb.sv $$sources $(sort $(wildcard tb/models/*.v)) \
	        -v $(SINGLE_CELL_MODELS)/primitives.v -v $(SINGLE_CELL_MODELS)/sky130_fd_sc_hd.v \
	        > $(ECO_BENCH)/build_$$rtl.log 2>&1 || { tail -20 $(ECO_BENCH)/build_$$rtl.log; exit 1; }; \
	    $(ECO_BENCH)/$$rtl/Vjse_tb $(ECO_BENCH_RUN) > $(ECO_BENCH)/$$rtl.log 2>&1; \
	    echo "$$rtl RTL: $$(grep -c ERROR $(ECO_BENCH)/$$rtl.log) errors, $$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH)/$$rtl.log || echo 'no verdict')"; \
	    grep -m 3 ERROR $(ECO_BENCH)/$$rtl.log; \
	done; \
	grep -q '^BENCH FAIL' $(ECO_BENCH)/frozen.log || { echo "eco1-bench-first: restart_settle did not fail on the frozen RTL"; status=1; }; \
	grep -q '^BENCH PASS' $(ECO_BENCH)/patched.log && ! grep -q -E 'BENCH FAIL|%Error' $(ECO_BENCH)/patched.log || \
	    { echo "eco1-bench-first: restart_settle did not pass on the patched RTL"; status=1; }; \
	exit $$status
