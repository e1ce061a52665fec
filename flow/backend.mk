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
BACKEND_COMMON := $(FLOW_COMMON) flow/settings_backend.tcl $(wildcard tools/layout_hooks.tcl)
SIGNOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: cts route final gds picture views eco check-clock-slew clock-tree test-clock-checks test-route-overflow

cts: $(BUILD_DIR)/cts/jse.odb
route: $(BUILD_DIR)/route/jse.odb
final: $(FINAL_DIR)/jse.odb $(FINAL_DIR)/jse.gds $(FINAL_DIR)/jse.png
gds: $(FINAL_DIR)/jse.gds
picture: $(FINAL_DIR)/jse.png
views: $(VIEWS_DIR)/jse.lef
eco: $(BUILD_DIR)/eco/jse.odb

# Layout stages: $(call backend_stage,SCRIPT,FOLDER,PREVIOUS FOLDER)
define backend_stage
$(BUILD_DIR)/$(2)/inputs.sha256: $(KIT_DIR)/kit.done $(BUILD_DIR)/$(3)/jse.odb FORCE
	$$(call checksums,$$@,flow/$(1).tcl $(BACKEND_COMMON) $(BUILD_DIR)/$(3)/jse.odb)

$(BUILD_DIR)/$(2)/jse.odb: $(BUILD_DIR)/$(2)/inputs.sha256 $(BUILD_DIR)/$(3)/jse.odb $(KIT_DIR)/kit.done
	@mkdir -p $(BUILD_DIR)/$(2)
	$$(call pnr_run,$(1))
	$$(CHECK_CELLS) --quiet $(BUILD_DIR)/$(2)/jse.def
endef

$(eval $(call backend_stage,cts,cts,detail_place))
$(eval $(call backend_stage,route,route,cts))
$(eval $(call backend_stage,finish,final,route))
$(eval $(call backend_stage,eco,eco,final))

# The netlist and parasitics come with the final database
$(FINAL_DIR)/jse.v $(FINAL_DIR)/jse.sdc $(foreach corner,$(SIGNOFF_CORNERS),$(FINAL_DIR)/jse_$(corner).spef): $(FINAL_DIR)/jse.odb

# GDS
GDS_LEFS := $(PDK_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_DIR)/sky130_fd_sc_hd.lef \
    $(foreach macro,$(MACROS),$(KIT_DIR)/$(macro).lef)
GDS_CELLS := $(PDK_CELLS)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(MACROS),$(PDK_SRAM)/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
LAYER_PROPERTIES := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

$(FINAL_DIR)/gds_inputs.sha256: $(FINAL_DIR)/jse.odb FORCE
	$(call checksums,$@,scripts/merge_gds.py $(FINAL_DIR)/jse.def $(GDS_LEFS) $(GDS_CELLS) $(LAYER_MAP))

$(FINAL_DIR)/jse.gds: $(FINAL_DIR)/gds_inputs.sha256 $(FINAL_DIR)/jse.odb
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FINAL_DIR)/jse.def --top jse --map $(LAYER_MAP) \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

$(FINAL_DIR)/jse.png: $(FINAL_DIR)/jse.gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $< --layers $(LAYER_PROPERTIES) --width 800 --out $@

# Hand-off views
# Each corner's timing model is written in a session of its own.
$(VIEWS_DIR)/inputs.sha256: $(FINAL_DIR)/jse.odb FORCE
	$(call checksums,$@,flow/views.tcl $(BACKEND_COMMON) $(FINAL_DIR)/jse.odb)

$(VIEWS_DIR)/jse.lef: $(VIEWS_DIR)/inputs.sha256 $(FINAL_DIR)/jse.odb
	@mkdir -p $(@D)
	for corner in $(SIGNOFF_CORNERS); do \
	    VIEW_CORNER=$$corner $(call pnr_run,views); \
	    mv $(BUILD_DIR)/views.log $(VIEWS_DIR)/views_$$corner.log; \
	done

# Clock checks on the final layout
check-clock-slew: $(FINAL_DIR)/jse.v
	$(PYTHON) scripts/check_clock_slew.py --timer $(TIMER) --save $(FINAL_DIR)/clock_slew.rpt

clock-tree: $(FINAL_DIR)/jse.v
	$(TIMER) -no_init -exit scripts/check_clock_tree.tcl | tee $(FINAL_DIR)/clock_tree.rpt

# The clock checks on inputs kept under tests/cases: the complete slew
# report passes, and the checks fail with a tightened limit, pins over the
# rule, a missing section, an unparsed line and a layout without parasitics.
test-clock-checks:
	$(PYTHON) scripts/check_clock_slew.py --report tests/cases/clock_slew/complete.rpt
	! $(PYTHON) scripts/check_clock_slew.py --report tests/cases/clock_slew/complete.rpt --limit 0.05
	! $(PYTHON) scripts/check_clock_slew.py --report tests/cases/clock_slew/over_limit.rpt
	! $(PYTHON) scripts/check_clock_slew.py --report tests/cases/clock_slew/missing_section.rpt
	! $(PYTHON) scripts/check_clock_slew.py --report tests/cases/clock_slew/unparsed_line.rpt
	! env FINAL_DIR=tests/cases/clock_tree $(TIMER) -no_init -exit scripts/check_clock_tree.tcl

# The route stage must stop before detailed routing when global routing
# overflows: a scratch copy of the tree with every layer held back as
# tests/cases/route_overflow.txt says.
OVERFLOW_DIR := build/route_overflow
test-route-overflow: $(BUILD_DIR)/cts/jse.odb
	rm -rf $(OVERFLOW_DIR)
	mkdir -p $(OVERFLOW_DIR)/cts
	cp $(BUILD_DIR)/cts/jse.odb $(OVERFLOW_DIR)/cts/
	! env BUILD_DIR=$(OVERFLOW_DIR) LAYER_ADJUSTMENTS="$$(grep -v '^#' tests/cases/route_overflow.txt)" \
	    $(PNR) -exit flow/route.tcl > $(OVERFLOW_DIR)/route.log 2>&1
	grep "route: stopped before detailed routing" $(OVERFLOW_DIR)/route.log
	test ! -e $(OVERFLOW_DIR)/route/jse.odb
