# Layout from the clock tree to GDS, the hand-off views, the ECO stage and
# the clock checks, included by the Makefile
#
# Stages rerun when the content of their inputs changes, as in the
# Makefile: each has a checksum file that is rewritten only when the
# checksums of its inputs differ from the last run.

KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TIMER ?= sta

FINAL_DIR := $(BUILD_DIR)/final
VIEWS_DIR := $(BUILD_DIR)/views
BACKEND_COMMON := $(FLOW_COMMON) flow/settings_backend.tcl $(wildcard tools/layout_hooks.tcl) scripts/path_classes.tcl
SIGNOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: cts route final gds picture views eco check-clock-slew clock-tree test-clock-checks test-route-overflow test-antenna-nets

cts: $(BUILD_DIR)/cts/$(DESIGN).odb
route: $(BUILD_DIR)/route/$(DESIGN).odb
final: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).png
gds: $(FINAL_DIR)/$(DESIGN).gds
picture: $(FINAL_DIR)/$(DESIGN).png
eco: $(BUILD_DIR)/eco/$(DESIGN).odb

# Layout stages: $(call backend_stage,SCRIPT,FOLDER,PREVIOUS FOLDER,OTHER INPUTS)
define backend_stage
$(BUILD_DIR)/$(2)/inputs.sha256: $(KIT_DIR)/kit.done $(BUILD_DIR)/$(3)/$(DESIGN).odb FORCE
	$$(call checksums,$$@,flow/$(1).tcl $(BACKEND_COMMON) $(BUILD_DIR)/$(3)/$(DESIGN).odb $(4))

$(BUILD_DIR)/$(2)/$(DESIGN).odb: $(BUILD_DIR)/$(2)/inputs.sha256 $(BUILD_DIR)/$(3)/$(DESIGN).odb $(KIT_DIR)/kit.done
	@mkdir -p $(BUILD_DIR)/$(2)
	$$(call pnr_run,$(1))
	$$(CHECK_CELLS) --quiet $(BUILD_DIR)/$(2)/$(DESIGN).def
endef

$(eval $(call backend_stage,cts,cts,detail_place,flow/clock_trunk.tcl))
$(eval $(call backend_stage,route,route,cts))
# The ECO stage works on the routed layout, and fill and the hand-off files
# of the final stage come from its database.
$(eval $(call backend_stage,eco,eco,route,scripts/antenna_nets.tcl))
$(eval $(call backend_stage,finish,final,eco))

# The netlist and parasitics come with the final database
$(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).sdc $(foreach corner,$(SIGNOFF_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).spef): $(FINAL_DIR)/$(DESIGN).odb

# GDS
GDS_LEFS := $(PDK_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_DIR)/sky130_fd_sc_hd.lef \
    $(foreach macro,$(MACROS),$(KIT_DIR)/$(macro).lef)
GDS_CELLS := $(PDK_CELLS)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(MACROS),$(PDK_SRAM)/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
LAYER_PROPERTIES := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

$(FINAL_DIR)/gds_inputs.sha256: $(FINAL_DIR)/$(DESIGN).odb FORCE
	$(call checksums,$@,scripts/merge_gds.py $(FINAL_DIR)/$(DESIGN).def $(GDS_LEFS) $(GDS_CELLS) $(LAYER_MAP))

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/gds_inputs.sha256 $(FINAL_DIR)/$(DESIGN).odb
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FINAL_DIR)/$(DESIGN).def --top $(DESIGN) --map $(LAYER_MAP) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

# A picture of the clock trees: a line from each clock driver to each load
# pin, trunk, tap, tree and leaf nets in their own colours
.PHONY: clock-tree-picture
clock-tree-picture: $(FINAL_DIR)/$(DESIGN).odb
	LEFS="$(GDS_LEFS)" DEF=$(FINAL_DIR)/$(DESIGN).def OUT=$(FINAL_DIR)/clock_tree.txt \
	    openroad -no_init -exit scripts/clock_tree_dump.tcl > $(FINAL_DIR)/clock_tree_dump.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/clock_tree_dump.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/clock_tree_picture.py --dump $(FINAL_DIR)/clock_tree.txt --out $(FINAL_DIR)/$(DESIGN)_clock_tree.png

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DIR)/$(DESIGN).gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $< --layers $(LAYER_PROPERTIES) --width 800 --out $@

# Hand-off views
# The parasitics are extracted again from the final DEF with the rules and
# the open extractor that sign-off uses, because the layout tool's own
# extraction times single endpoints up to 0.37 ns away from sign-off. The
# SDC of each mode is the project's, resolved on those parasitics, and
# each corner's timing model is written in a session of its own.
# One functional SDC is written for each grade that the layout is signed
# off at, named with its core period: jse at 8 ns (level jse-fast) and
# 10 ns (level jse), jse-single at 10 ns. Each is compared with the
# sign-off run of its level.
HANDOFF_FUNC_PERIODS := $(if $(filter single,$(CONFIG)),10,8 10)
HANDOFF_SETS := $(foreach period,$(HANDOFF_FUNC_PERIODS),func_$(period)ns) shift
# $(call handoff_mode,SET), $(call handoff_period,SET): sign-off's mode and
# the core period in ns (empty in shift)
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_period = $(patsubst func_%ns,%,$(filter func_%ns,$(1)))
HANDOFF_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS := $(foreach set,$(HANDOFF_SETS),$(VIEWS_DIR)/$(DESIGN)_$(set).sdc)
HANDOFF_FUNC_SDCS := $(filter %ns.sdc,$(HANDOFF_SDCS))
# The timing models are written from the first functional SDC
HANDOFF_MODEL_SDC := $(firstword $(HANDOFF_FUNC_SDCS))
HANDOFF_MODELS := $(foreach corner,$(SIGNOFF_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
# $(call timer_libs,CORNER): the Liberty files that a timer session of one corner reads
timer_libs = $(foreach lib,$(KIT_DIR)/sky130_fd_sc_hd__$(1).lib $(foreach macro,$(MACROS),$(KIT_DIR)/$(macro)_TT_1p8V_25C.lib),--lib $(lib))

$(VIEWS_DIR)/inputs.sha256: $(FINAL_DIR)/$(DESIGN).odb FORCE
	$(call checksums,$@,$(BACKEND_COMMON) $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v)

# Every view is removed before it is written, since the last hand-off
# folder holds hard links to them.
$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/inputs.sha256 $(FINAL_DIR)/$(DESIGN).v
	rm -f $@
	cp $(FINAL_DIR)/$(DESIGN).v $@

$(HANDOFF_SPEFS): $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/inputs.sha256 $(FINAL_DIR)/$(DESIGN).odb scripts/handoff_spef.tcl
	rm -f $@
	FINAL_DIR=$(FINAL_DIR) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ $(OPENROAD) -no_init -exit scripts/handoff_spef.tcl \
	    > $(VIEWS_DIR)/spef_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/spef_$*.log; exit 1; }

$(HANDOFF_SDCS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/inputs.sha256 $(VIEWS_DIR)/$(DESIGN).v $(HANDOFF_SPEFS) scripts/handoff_sdc.tcl
	rm -f $@
	VIEWS_DIR=$(VIEWS_DIR) HANDOFF_MODE=$(call handoff_mode,$*) $(if $(call handoff_period,$*),CORE_PERIOD_NS=$(call handoff_period,$*).0) \
	    HANDOFF_SDC=$@ $(TIMER) -no_init -exit scripts/handoff_sdc.tcl \
	    > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN).lef $(HANDOFF_MODELS) &: $(VIEWS_DIR)/inputs.sha256 $(FINAL_DIR)/$(DESIGN).odb flow/views.tcl $(HANDOFF_MODEL_SDC) \
    $(HANDOFF_SPEFS)
	rm -f $(VIEWS_DIR)/$(DESIGN).lef $(HANDOFF_MODELS)
	for corner in $(SIGNOFF_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_SDC=$(HANDOFF_MODEL_SDC) $(call pnr_run,views); \
	    mv $(BUILD_DIR)/views.log $(VIEWS_DIR)/views_$$corner.log; \
	done

# Hand-off checks
# Each SDC is timed in a fresh session at the slow and fast corners and
# must come within 5 ps of sign-off on worst slack and 10 ps on every
# endpoint, since one reference register serves all corners.
# The sign-off runs must be of this layout, which the script checks: the
# 8 ns SDC is compared with level jse-fast's run (HANDOFF_FAST_SIGNOFF),
# the others with the level's own (HANDOFF_SIGNOFF); "signoff run CONFIG
# --only slack --out DIR" makes one. Each timing model must match the
# block's own port timing under each functional SDC within 10 ps on the
# unsafe side and 40 ps on the safe side. The layout tool, which writes
# the models, times up to 33 ps more hold than the timer on the host
# inputs with the longest port wires.
HANDOFF_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
HANDOFF_FAST_SIGNOFF ?= build/signoff/jse-fast
handoff_signoff = $(if $(filter func_8ns,$(1)),$(HANDOFF_FAST_SIGNOFF),$(HANDOFF_SIGNOFF))
HANDOFF_CHECKS := $(BUILD_DIR)/handoff_checks
HANDOFF_SDC_CHECK = $(PYTHON) scripts/handoff_sdc_check.py --timer $(TIMER) --design $(DESIGN) --views $(VIEWS_DIR) \
    --layout $(FINAL_DIR)/$(DESIGN).def --constraints constraints/$(DESIGN).sdc
CHECK_LIBERTY = $(PYTHON) scripts/check_liberty.py --timer $(TIMER) --cell $(DESIGN) --views $(VIEWS_DIR)
HANDOFF_FIRST_SET := $(firstword $(HANDOFF_SETS))

$(VIEWS_DIR)/handoff_sdc.rpt: $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(VIEWS_DIR)/$(DESIGN).v scripts/handoff_sdc_check.py scripts/handoff_timing.tcl
	rm -f $@ $@.new
	set -o pipefail; $(foreach set,$(HANDOFF_SETS),$(foreach corner,$(firstword $(SIGNOFF_CORNERS)) $(lastword $(SIGNOFF_CORNERS)),\
	    $(HANDOFF_SDC_CHECK) --signoff $(call handoff_signoff,$(set)) --sdc $(VIEWS_DIR)/$(DESIGN)_$(set).sdc --name $(set) \
	        --mode $(call handoff_mode,$(set)) --corner $(corner) $(call timer_libs,$(corner)) \
	        --work $(HANDOFF_CHECKS)/sdc_$(set)_$(corner) | tee -a $@.new && ))true
	mv $@.new $@

$(VIEWS_DIR)/liberty.rpt: $(HANDOFF_MODELS) $(HANDOFF_FUNC_SDCS) $(HANDOFF_SPEFS) scripts/check_liberty.py scripts/check_liberty.tcl
	rm -f $@ $@.new
	set -o pipefail; $(foreach sdc,$(HANDOFF_FUNC_SDCS),$(foreach corner,$(SIGNOFF_CORNERS),\
	    $(CHECK_LIBERTY) --corner $(corner) --sdc $(sdc) --model $(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(call timer_libs,$(corner)) \
	        --work $(HANDOFF_CHECKS)/liberty_$(corner)_$(basename $(notdir $(sdc))) | tee -a $@.new && ))true
	mv $@.new $@

.PHONY: check-handoff-sdc check-liberty test-handoff-checks
check-handoff-sdc: $(VIEWS_DIR)/handoff_sdc.rpt
check-liberty: $(VIEWS_DIR)/liberty.rpt

# The checks must fail on bad inputs: the functional SDC with one line of
# tests/cases/handoff/dropped_lines.txt taken out, each in turn, and the
# slow model with one arc moved by tests/cases/handoff/edit_model.py. Both
# checks have passed on the good views first, and a failure counts only
# with the difference that the bad input makes.
HANDOFF_CASES := $(HANDOFF_CHECKS)/cases
test-handoff-checks: $(VIEWS_DIR)/handoff_sdc.rpt $(VIEWS_DIR)/liberty.rpt
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	grep -v '^#' tests/cases/handoff/dropped_lines.txt | while IFS= read -r line; do \
	    grep -vxF -- "$$line" $(HANDOFF_MODEL_SDC) > $(HANDOFF_CASES)/dropped.sdc; \
	    test $$(wc -l < $(HANDOFF_CASES)/dropped.sdc) -eq $$(( $$(wc -l < $(HANDOFF_MODEL_SDC)) - 1 )) || exit 1; \
	    output=$$($(HANDOFF_SDC_CHECK) --signoff $(call handoff_signoff,$(HANDOFF_FIRST_SET)) --sdc $(HANDOFF_CASES)/dropped.sdc \
	        --mode func --corner $(firstword $(SIGNOFF_CORNERS)) \
	        $(call timer_libs,$(firstword $(SIGNOFF_CORNERS))) --work $(HANDOFF_CASES)/dropped 2>&1); status=$$?; \
	    echo "without: $$line"; echo "$$output"; \
	    test $$status -ne 0 && grep -qF 'worst setup slack differs' <<< "$$output" || exit 1; \
	done
	$(PYTHON) tests/cases/handoff/edit_model.py --lib $(VIEWS_DIR)/$(DESIGN)_$(firstword $(SIGNOFF_CORNERS)).lib \
	    --pin host_in_valid --timing-type setup_rising --add -0.05 --out $(HANDOFF_CASES)/edited.lib
	$(call expect_failure,$(CHECK_LIBERTY) --corner $(firstword $(SIGNOFF_CORNERS)) --sdc $(HANDOFF_MODEL_SDC) --model $(HANDOFF_CASES)/edited.lib \
	    $(call timer_libs,$(firstword $(SIGNOFF_CORNERS))) --work $(HANDOFF_CASES)/edited,over: host_in_valid setup rise)

# Abstract against the released one
# Release 2.0 must drop in where release 1.1 stands, and jse-single stays
# release 1.2's, so the abstract must equal the released one in size,
# class, every pin's direction, use and port shapes, and the obstructions.
# The reference is a summary written by the same script from the released
# LEF. Antenna figures follow the routing and are not compared.
ABSTRACT_REFERENCE ?= tests/cases/abstract/$(if $(filter single,$(CONFIG)),release_1_2,release_1_1).txt
ABSTRACT_CASES ?= $(BUILD_DIR)/abstract_cases
CHECK_ABSTRACT = $(PYTHON) scripts/check_abstract.py --macro $(DESIGN)

.PHONY: check-abstract test-abstract
check-abstract: $(VIEWS_DIR)/$(DESIGN).lef
	$(CHECK_ABSTRACT) --lef $(VIEWS_DIR)/$(DESIGN).lef --reference $(ABSTRACT_REFERENCE)

# The check must fail on a copy with one pin moved, against a summary of
# the unmoved abstract and against the release's, and on a missing file,
# a missing MACRO, an unparsed line and a cut-off summary.
test-abstract: $(VIEWS_DIR)/$(DESIGN).lef
	rm -rf $(ABSTRACT_CASES)
	mkdir -p $(ABSTRACT_CASES)
	$(CHECK_ABSTRACT) --lef $(VIEWS_DIR)/$(DESIGN).lef --write-reference $(ABSTRACT_CASES)/unmoved.txt --source "$(VIEWS_DIR)/$(DESIGN).lef"
	$(CHECK_ABSTRACT) --lef $(VIEWS_DIR)/$(DESIGN).lef --reference $(ABSTRACT_CASES)/unmoved.txt
	$(PYTHON) tests/cases/abstract/shift_pin.py --lef $(VIEWS_DIR)/$(DESIGN).lef --pin rx0_valid --dx 4.6 --out $(ABSTRACT_CASES)/moved.lef
	$(call expect_failure,$(CHECK_ABSTRACT) --lef $(ABSTRACT_CASES)/moved.lef --reference $(ABSTRACT_CASES)/unmoved.txt,FAIL: pin rx0_valid: ports differ)
	$(call expect_failure,$(CHECK_ABSTRACT) --lef $(ABSTRACT_CASES)/moved.lef --reference $(ABSTRACT_REFERENCE),FAIL: pin rx0_valid: ports differ)
	$(call expect_failure,$(CHECK_ABSTRACT) --lef $(ABSTRACT_CASES)/missing.lef --reference $(ABSTRACT_CASES)/unmoved.txt,missing.lef: no such file)
	$(call expect_failure,$(CHECK_ABSTRACT) --lef $(VIEWS_DIR)/$(DESIGN).lef --reference $(ABSTRACT_CASES)/unmoved.txt --macro no_such_block,no MACRO no_such_block)
	sed '/^  PIN rx0_valid$$/a\    PROPERTY placed_by hand ;' $(VIEWS_DIR)/$(DESIGN).lef > $(ABSTRACT_CASES)/unparsed.lef
	$(call expect_failure,$(CHECK_ABSTRACT) --lef $(ABSTRACT_CASES)/unparsed.lef --reference $(ABSTRACT_CASES)/unmoved.txt,unparsed line: PROPERTY placed_by hand ;)
	head -n -1 $(ABSTRACT_CASES)/unmoved.txt > $(ABSTRACT_CASES)/cut.txt
	$(call expect_failure,$(CHECK_ABSTRACT) --lef $(VIEWS_DIR)/$(DESIGN).lef --reference $(ABSTRACT_CASES)/cut.txt,has no closing line)

views: $(VIEWS_DIR)/$(DESIGN).lef $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(VIEWS_DIR)/$(DESIGN).v

# Clock checks on the final layout
# The reports go where flow/checks.mk puts them for the configuration. The
# slew check reads each corner's parasitics and each mode's SDC, and fails
# on any clock tree pin over the SDC's clock-path limit.
check-clock-slew: $(FINAL_DIR)/$(DESIGN).v
	@mkdir -p $(dir $(CLOCK_SLEW_REPORT))
	$(PYTHON) scripts/check_clock_slew.py --timer $(TIMER) --save $(CLOCK_SLEW_REPORT)

clock-tree: $(FINAL_DIR)/$(DESIGN).v
	@mkdir -p $(dir $(CLOCK_TREE_REPORT))
	set -o pipefail; $(TIMER) -no_init -exit scripts/check_clock_tree.tcl | tee $(CLOCK_TREE_REPORT)

# The clock checks on inputs kept under tests/cases: the complete slew
# report passes, and the slew check fails on pins over the limit, a missing
# section, corner or mode, a clock without a limit, an unparsed line, no or
# too few clock pins, a clock net without parasitics and a layout without
# any. On the final layout it
# must fail with the leaf buffer that has the most loads swapped to a
# clkbuf_1 by tests/cases/clock_slew/downsize_buffer.py, naming every load
# of that buffer.
CLOCK_SLEW = $(PYTHON) scripts/check_clock_slew.py
CLOCK_SLEW_CASES ?= $(BUILD_DIR)/clock_slew_cases
test-clock-checks: $(FINAL_DIR)/$(DESIGN).v
	$(CLOCK_SLEW) --report tests/cases/clock_slew/complete.rpt
	$(call expect_failure,$(CLOCK_SLEW) --report tests/cases/clock_slew/over_limit.rpt,pins over the limit at ss_100C_1v60 func)
	$(call expect_failure,$(CLOCK_SLEW) --report tests/cases/clock_slew/missing_section.rpt,no section for ff_n40C_1v95 shift)
	$(call expect_failure,$(CLOCK_SLEW) --report tests/cases/clock_slew/missing_corner.rpt,no section for tt_025C_1v80 func)
	$(call expect_failure,$(CLOCK_SLEW) --report tests/cases/clock_slew/missing_mode.rpt,no section for tt_025C_1v80 shift)
	$(call expect_failure,$(CLOCK_SLEW) --report tests/cases/clock_slew/no_limit.rpt,the SDC of shift sets no clock-path slew limit on rx1_clk)
	$(call expect_failure,$(CLOCK_SLEW) --report tests/cases/clock_slew/unparsed_line.rpt,does not parse)
	$(call expect_failure,$(CLOCK_SLEW) --report tests/cases/clock_slew/few_pins.rpt,lists 1 of 2 clock pins in the netlist)
	$(call expect_failure,$(CLOCK_SLEW) --report tests/cases/clock_slew/no_pins.rpt,tt_025C_1v80 shift counts no clock pins)
	$(call expect_failure,$(CLOCK_SLEW) --report tests/cases/clock_slew/unannotated.rpt,the parasitics leave out the clock net that clkbuf_0_clk/X)
	$(call expect_failure,env FINAL_DIR=tests/cases/clock_tree $(CLOCK_SLEW) --timer $(TIMER),the session for ss_100C_1v60 stopped)
	! env FINAL_DIR=tests/cases/clock_tree $(TIMER) -no_init -exit scripts/check_clock_tree.tcl
	rm -rf $(CLOCK_SLEW_CASES)
	mkdir -p $(CLOCK_SLEW_CASES)/downsized
	$(PYTHON) tests/cases/clock_slew/downsize_buffer.py --netlist $(FINAL_DIR)/$(DESIGN).v \
	    --out $(CLOCK_SLEW_CASES)/downsized/$(DESIGN).v --loads $(CLOCK_SLEW_CASES)/loads.txt
	for corner in $(SIGNOFF_CORNERS); do ln -s $(abspath $(FINAL_DIR))/$(DESIGN)_$$corner.spef $(CLOCK_SLEW_CASES)/downsized/ || exit 1; done
	output=$$(env FINAL_DIR=$(CLOCK_SLEW_CASES)/downsized $(CLOCK_SLEW) --timer $(TIMER) --worst 0 2>&1); status=$$?; echo "$$output"; \
	    test $$status -ne 0 && test -s $(CLOCK_SLEW_CASES)/loads.txt || exit 1; \
	    while IFS= read -r pin; do grep -qF "over: $$pin at " <<< "$$output" || { echo "not named: $$pin"; exit 1; }; done < $(CLOCK_SLEW_CASES)/loads.txt

# The route stage must stop before detailed routing when global routing
# overflows: a scratch copy of the tree with every layer held back as
# tests/cases/route_overflow.txt says.
OVERFLOW_DIR := build/route_overflow
test-route-overflow: $(BUILD_DIR)/cts/$(DESIGN).odb
	rm -rf $(OVERFLOW_DIR)
	mkdir -p $(OVERFLOW_DIR)/cts
	cp $(BUILD_DIR)/cts/$(DESIGN).odb $(OVERFLOW_DIR)/cts/
	! env BUILD_DIR=$(OVERFLOW_DIR) LAYER_ADJUSTMENTS="$$(grep -v '^#' tests/cases/route_overflow.txt)" \
	    $(PNR) -exit flow/route.tcl > $(OVERFLOW_DIR)/route.log 2>&1
	grep "route: stopped before detailed routing" $(OVERFLOW_DIR)/route.log
	test ! -e $(OVERFLOW_DIR)/route/$(DESIGN).odb

# The antenna check passes the ECO's layout and fails on a copy with the
# diodes of one net taken out (made by tests/cases/antenna/remove_diodes.py)
# and on a truncated copy.
OPENROAD ?= openroad
ANTENNA_CASES := $(BUILD_DIR)/antenna_cases
antenna_nets = ANTENNA_DEF=$(1) ANTENNA_LIST=$(ANTENNA_CASES)/$(2).txt $(OPENROAD) -no_init -exit scripts/antenna_nets.tcl > $(ANTENNA_CASES)/$(2).log 2>&1
test-antenna-nets: $(BUILD_DIR)/eco/$(DESIGN).odb
	rm -rf $(ANTENNA_CASES)
	mkdir -p $(ANTENNA_CASES)
	$(call antenna_nets,$(BUILD_DIR)/eco/$(DESIGN).def,eco)
	$(PYTHON) tests/cases/antenna/remove_diodes.py --def $(BUILD_DIR)/eco/$(DESIGN).def --out $(ANTENNA_CASES)/stripped.def
	! $(call antenna_nets,$(ANTENNA_CASES)/stripped.def,stripped)
	grep -q '^total [1-9]' $(ANTENNA_CASES)/stripped.txt
	head -c 2000000 $(BUILD_DIR)/eco/$(DESIGN).def > $(ANTENNA_CASES)/truncated.def
	! $(call antenna_nets,$(ANTENNA_CASES)/truncated.def,truncated)
	grep -q 'reading the layout failed' $(ANTENNA_CASES)/truncated.log

# Pin order and receive PHY black box, from the final DEF
# The PHY's cell is named after the block, since each size has its own.
PIN_SETTINGS := flow/settings.tcl $(JSE_SETTINGS)

$(VIEWS_DIR)/$(DESIGN)_pins.csv: $(FINAL_DIR)/$(DESIGN).odb scripts/pin_order.py $(PIN_SETTINGS)
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON) scripts/pin_order.py --def $(FINAL_DIR)/$(DESIGN).def $(foreach file,$(PIN_SETTINGS),--settings $(file)) --out $@

$(VIEWS_DIR)/$(DESIGN)_rx_phy.lef $(VIEWS_DIR)/$(DESIGN)_rx_phy.v &: $(FINAL_DIR)/$(DESIGN).odb scripts/phy_blackbox.py scripts/pin_order.py \
    $(PIN_SETTINGS)
	@mkdir -p $(@D)
	rm -f $(VIEWS_DIR)/$(DESIGN)_rx_phy.lef $(VIEWS_DIR)/$(DESIGN)_rx_phy.v
	$(PYTHON) scripts/phy_blackbox.py --def $(FINAL_DIR)/$(DESIGN).def $(foreach file,$(PIN_SETTINGS),--settings $(file)) \
	    --module $(DESIGN)_rx_phy --lef $(VIEWS_DIR)/$(DESIGN)_rx_phy.lef --verilog $(VIEWS_DIR)/$(DESIGN)_rx_phy.v

views: $(VIEWS_DIR)/$(DESIGN)_pins.csv $(VIEWS_DIR)/$(DESIGN)_rx_phy.lef

# Hand-off folder for chip integration
# Large files are hard links into the build. The IR reports come from the
# last whole sign-off run of each grade, whose power follows that grade's
# clock: IR_DIR at 10 ns and, for jse, FAST_IR_DIR at 8 ns. They need not
# be of this layout, so their source is written into the file list. The
# hand-off stops before anything is built when one is missing, rather than
# ship without it.
HANDOFF_DIR := $(BUILD_DIR)/handoff
IR_DIR ?= $(HANDOFF_SIGNOFF)/ir
FAST_IR_DIR ?= $(HANDOFF_FAST_SIGNOFF)/ir
# GRADE:FOLDER pairs
HANDOFF_IR := $(if $(filter single,$(CONFIG)),,8ns:$(FAST_IR_DIR)) 10ns:$(IR_DIR)
HANDOFF_VIEWS := $(DESIGN).lef $(DESIGN).v $(foreach set,$(HANDOFF_SETS),$(DESIGN)_$(set).sdc) $(DESIGN)_pins.csv $(DESIGN)_rx_phy.lef $(DESIGN)_rx_phy.v \
    $(foreach corner,$(SIGNOFF_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef)
HANDOFF_TIMING := setup.rpt hold.rpt limits.rpt antenna.rpt \
    $(foreach corner,ss_100C_1v60 ff_n40C_1v95,checks_$(corner).rpt latency_$(corner).rpt)
HANDOFF_VIEW_REPORTS := handoff_sdc.rpt liberty.rpt

.PHONY: handoff-sources
handoff-sources:
	@for pair in $(HANDOFF_IR); do \
	    for net in VPWR VGND; do \
	        if [ ! -s $${pair#*:}/$$net.log ]; then \
	            echo "handoff: FAIL: no IR report $${pair#*:}/$$net.log at $${pair%%:*}; run make signoff, or set IR_DIR (FAST_IR_DIR at 8 ns) to the ir folder of a whole sign-off run"; \
	            exit 1; \
	        fi; \
	    done; \
	done

.PHONY: handoff test-pin-order
handoff: handoff-sources final views $(foreach report,$(HANDOFF_VIEW_REPORTS),$(VIEWS_DIR)/$(report))
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/cells
	cp -l $(FINAL_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	cd $(VIEWS_DIR) && cp -l $(HANDOFF_VIEWS) $(abspath $(HANDOFF_DIR))/
	cd $(FINAL_DIR) && cp $(HANDOFF_TIMING) $(abspath $(HANDOFF_DIR))/reports/
	cd $(VIEWS_DIR) && cp $(HANDOFF_VIEW_REPORTS) $(abspath $(HANDOFF_DIR))/reports/
	set -o pipefail; $(CHECK_CELLS) $(FINAL_DIR)/$(DESIGN).def | tee $(HANDOFF_DIR)/reports/cells.rpt
	cp scripts/approved_cells.py $(KIT_DIR)/approved_cells.txt $(HANDOFF_DIR)/cells/
	for pair in $(HANDOFF_IR); do \
	    for net in VPWR VGND; do \
	        cp $${pair#*:}/$$net.log $(HANDOFF_DIR)/reports/ir_$${pair%%:*}_$$net.rpt || exit 1; \
	        echo "reports/ir_$${pair%%:*}_$$net.rpt from $${pair#*:}/$$net.log" >> $(HANDOFF_DIR)/sources.txt; \
	    done; \
	done
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# The pin order passes on a small L and fails on a pin off every edge, a pin
# inset from an outer edge, a cut-off DEF and a missing one. The PHY views
# pass on the same L and fail on a missing DEF and on one channel split
# across both notch edges. A failure counts only with the script's own
# message, so that a crash does not pass for one.
PIN_CASES := tests/cases/pins
# $(call expect_failure,COMMAND,MESSAGE)
define expect_failure
output=$$($(1) 2>&1); status=$$?; echo "$$output"; test $$status -ne 0 && grep -qF '$(2)' <<< "$$output"
endef

test-pin-order:
	$(PYTHON) scripts/pin_order.py --def $(PIN_CASES)/good.def
	$(call expect_failure,$(PYTHON) scripts/pin_order.py --def $(PIN_CASES)/off_edge.def,host_out_valid lies on no edge)
	$(call expect_failure,$(PYTHON) scripts/pin_order.py --def $(PIN_CASES)/outer_inset.def,host_in_valid lies on no edge)
	$(call expect_failure,$(PYTHON) scripts/pin_order.py --def $(PIN_CASES)/truncated.def,FAIL: $(PIN_CASES)/truncated.def: no END PINS)
	$(call expect_failure,$(PYTHON) scripts/pin_order.py --def $(PIN_CASES)/missing.def,FAIL: $(PIN_CASES)/missing.def: no such file)
	$(PYTHON) scripts/phy_blackbox.py --def $(PIN_CASES)/good.def --lef /dev/null --verilog /dev/null
	$(call expect_failure,$(PYTHON) scripts/phy_blackbox.py --def $(PIN_CASES)/missing.def --lef /dev/null --verilog /dev/null,FAIL: $(PIN_CASES)/missing.def: no such file)
	$(call expect_failure,$(PYTHON) scripts/phy_blackbox.py --def $(PIN_CASES)/split_channel.def --lef /dev/null --verilog /dev/null,rx0 pins are on notch right and notch top)
