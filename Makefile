# Charmeuse-JSE build
#
# Every stage reruns when the content of its inputs changes, not their dates:
# each stage has a checksum file that is rewritten only when the checksums of
# its inputs differ from the last run, and the stage depends on that file.

SHELL := /bin/bash
PYTHON ?= python3

export KIT_DIR := build/kit

# Configuration
# The block, jse, is built by default. CONFIG=single builds the
# single-channel derivative, jse_single, from the same RTL and a top of its
# own, in a folder of its own.
CONFIG ?= jse
ifeq ($(CONFIG),single)
export DESIGN := jse_single
export BUILD_DIR := build/single
export JSE_SETTINGS := flow/settings_single.tcl
RTL := $(sort $(wildcard rtl/*.sv)) rtl/single/jse_single.sv
SIGNOFF_NAME := single
SIGNOFF_CONFIG := signoff/jse-single.toml
else ifeq ($(CONFIG),jse)
export DESIGN := jse
export BUILD_DIR := build/jse
export JSE_SETTINGS :=
RTL := $(sort $(wildcard rtl/*.sv))
SIGNOFF_NAME := jse
SIGNOFF_CONFIG := signoff/jse.toml
else
$(error CONFIG is jse or single, not $(CONFIG))
endif
export NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v

include tools/tools.mk
include flow/checks.mk

PDK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PDK_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

KIT_FILES := $(KIT_DIR)/approved_cells.txt $(KIT_DIR)/sky130_fd_sc_hd.lef \
    $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(KIT_DIR)/sky130_fd_sc_hd__$(corner).lib) \
    $(foreach macro,$(MACROS),$(KIT_DIR)/$(macro).lef $(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)
FLOW_COMMON := flow/settings.tcl $(JSE_SETTINGS) flow/common.tcl constraints/$(DESIGN).sdc /opt/signoff/sdc.tcl $(KIT_FILES)
CHECK_CELLS = $(PYTHON) scripts/check_cells.py --approved $(KIT_DIR)/approved_cells.txt $(foreach macro,$(MACROS),--macro $(macro))

FLOORPLAN_STAGES := floorplan macros pins taps pdn
PLACE_STAGES := scan place stitch detail_place

.PHONY: all kit synth floorplan place check-cells check-floorplan clean-jse FORCE
all: place

# Checksum files: $(call checksums,FILE,INPUTS)
define checksums
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Approved cell kit
KIT_INPUTS := scripts/approved_cells.py scripts/macro_views.py \
    $(PDK_CELLS)/lef/sky130_fd_sc_hd.lef $(wildcard $(PDK_CELLS)/lib/sky130_fd_sc_hd__{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib) \
    $(foreach macro,$(MACROS),$(PDK_SRAM)/lef/$(macro).lef $(PDK_SRAM)/lib/$(macro)_TT_1p8V_25C.lib)

kit: $(KIT_DIR)/kit.done

$(KIT_DIR)/inputs.sha256: FORCE
	$(call checksums,$@,$(KIT_INPUTS))

$(KIT_DIR)/kit.done: $(KIT_DIR)/inputs.sha256
	$(PYTHON) scripts/approved_cells.py --out $(KIT_DIR)
	$(PYTHON) scripts/macro_views.py --out $(KIT_DIR)
	touch $@

$(KIT_FILES): $(KIT_DIR)/kit.done

# Synthesis
synth: $(NETLIST)

$(BUILD_DIR)/synth/inputs.sha256: $(KIT_DIR)/kit.done FORCE
	$(call checksums,$@,$(RTL) tools/synth.tcl $(FLOW_COMMON))

$(NETLIST): $(BUILD_DIR)/synth/inputs.sha256 $(KIT_DIR)/kit.done
	@mkdir -p $(@D)
	printf '%s\n' $(RTL) > $(@D)/files.txt
	$(call synth_run,$(@D)/files.txt,$(@D))
	$(CHECK_CELLS) $@

# Layout stages, each on the database of the one before
stage_input = $(if $(filter floorplan,$(1)),$(NETLIST),$(BUILD_DIR)/$(2)/$(DESIGN).odb)

define layout_stage
$(BUILD_DIR)/$(1)/inputs.sha256: $(KIT_DIR)/kit.done $(call stage_input,$(1),$(2)) FORCE
	$$(call checksums,$$@,flow/$(1).tcl $(FLOW_COMMON) $(call stage_input,$(1),$(2)))

$(BUILD_DIR)/$(1)/$(DESIGN).odb: $(BUILD_DIR)/$(1)/inputs.sha256 $(call stage_input,$(1),$(2)) $(KIT_DIR)/kit.done
	@mkdir -p $(BUILD_DIR)/$(1)
	$$(call pnr_run,$(1))
	$$(CHECK_CELLS) --quiet $(BUILD_DIR)/$(1)/$(DESIGN).def
endef

ALL_STAGES := $(FLOORPLAN_STAGES) $(PLACE_STAGES)
PREVIOUS_STAGES := none $(ALL_STAGES)
$(foreach index,$(shell seq 1 $(words $(ALL_STAGES))),$(eval $(call layout_stage,$(word $(index),$(ALL_STAGES)),$(word $(index),$(PREVIOUS_STAGES)))))

floorplan: $(BUILD_DIR)/pdn/$(DESIGN).odb
place: $(BUILD_DIR)/detail_place/$(DESIGN).odb

# Checks
check-cells: $(NETLIST)
	@$(CHECK_CELLS) $(NETLIST)
	@for stage in $(ALL_STAGES) cts route eco final; do \
	    if [ -f $(BUILD_DIR)/$$stage/$(DESIGN).def ]; then $(CHECK_CELLS) $(BUILD_DIR)/$$stage/$(DESIGN).def || exit 1; fi; \
	done

# The same check must fail on a copy with the receive chains' scan ports put
# back on the notch edges, where they stood up to run r05.
# At CHANNELS = 1 the same copy fails on chain 1's ports, which belong on
# the host edge there.
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(if $(JSE_SETTINGS),--settings $(JSE_SETTINGS)) \
    --channels $(if $(filter single,$(CONFIG)),1,2)

check-floorplan: $(BUILD_DIR)/detail_place/$(DESIGN).odb
	$(CHECK_FLOORPLAN) --def $(BUILD_DIR)/detail_place/$(DESIGN).def
	@mkdir -p $(BUILD_DIR)/pin_cases
	$(PYTHON) tests/cases/pins/move_pins.py --def $(BUILD_DIR)/detail_place/$(DESIGN).def --pins tests/cases/pins/scan_on_notch.txt \
	    --out $(BUILD_DIR)/pin_cases/scan_on_notch.def
	$(call expect_failure,$(CHECK_FLOORPLAN) --def $(BUILD_DIR)/pin_cases/scan_on_notch.def,pin scan_out[1] is on notch_right)
	$(if $(filter jse,$(CONFIG)),$(call expect_failure,$(PYTHON) scripts/phy_blackbox.py --def $(BUILD_DIR)/pin_cases/scan_on_notch.def --settings flow/settings.tcl \
	    --lef $(BUILD_DIR)/pin_cases/phy.lef --verilog $(BUILD_DIR)/pin_cases/phy.v,scan_in[0] on the))

clean-jse:
	rm -rf $(BUILD_DIR)

FORCE:
include flow/backend.mk
include flow/power.mk

# Verification and sign-off
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff
# Folders of the partial runs: jse's as they always were, the derivative's
# beside them
SIGNOFF_RUNS := $(SIGNOFF_OUT)/$(if $(filter single,$(CONFIG)),single_)
OWN_CHECKS := check-cells check-floorplan check-scan check-xcheck check-equiv check-clock-slew check-abstract

.PHONY: model-test unit ci ci-function ci-layout signoff own-checks

model-test:
	$(PYTHON) model/test_model.py

UNIT_ENV = SIM_VERILATE="$(SIM_VERILATE)" SIM_RUN="$(SIM_RUN)"
unit:
	$(UNIT_ENV) sh tests/unit/run_filter.sh
	$(UNIT_ENV) WORK=$(CURDIR)/build/unit/filter_bad sh tests/unit/run_filter.sh --bad
	$(UNIT_ENV) sh tests/unit/run_spectrum.sh
	$(UNIT_ENV) sh tests/unit/run_averager.sh
	$(UNIT_ENV) sh tests/unit/run_host.sh
	$(UNIT_ENV) sh tests/unit/run_response.sh
	$(UNIT_ENV) sh tests/unit/run_sram.sh

# Each unit testbench must fail on its unit patched with the defect in
# tests/cases
.PHONY: test-unit
test-unit:
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/spectrum_bad sh tests/unit/run_spectrum.sh --bad,BENCH FAIL)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/averager_bad sh tests/unit/run_averager.sh --bad,BENCH FAIL)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/host_bad sh tests/unit/run_host.sh --bad,BENCH FAIL)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/host_ready_bad sh tests/unit/run_host.sh --bad tests/cases/host_ready_decode_inverted.patch,BENCH FAIL)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/response_bad sh tests/unit/run_response.sh --bad,BENCH FAIL)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/sram_open_bad sh tests/unit/run_sram.sh --bad tests/cases/sram_gate_always_open.patch,rising edges)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/sram_edge_bad sh tests/unit/run_sram.sh --bad tests/cases/sram_no_extra_edge.patch,has unknown bits)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/sram_bypass_bad sh tests/unit/run_sram.sh --bad tests/cases/sram_bypass_bit_inverted.patch,data errors)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/filter_line_scale_bad sh tests/unit/run_filter.sh --bad tests/cases/frontend_line_scale_running_sum.patch,expected line bin)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/average_count_bad sh tests/unit/run_averager.sh --bad tests/cases/average_count_passed_by.patch,written at 4 done)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/welch_count_bad sh tests/unit/run_spectrum.sh --bad tests/cases/welch_count_passed_by.patch,written at 4 done with the engine idle)
	$(call expect_failure,$(UNIT_ENV) WORK=$(CURDIR)/build/unit/welch_start_bad sh tests/unit/run_spectrum.sh --bad tests/cases/welch_start_dropped_in_restart.patch,START while restart is held)

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)ci_function

# The flow at full size through detailed routing and extraction, then the
# constraints held to the limits on the placed database, and the layout
# checks that catch an illegal macro, an open supply, an unrouted net, a
# router DRC violation, an antenna or negative slack
ci-layout: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/detail_place/$(DESIGN).def --out $(SIGNOFF_RUNS)ci_early
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,parasitics,slack,electrical,sdc,constrained,exceptions \
	    --out $(SIGNOFF_RUNS)ci_layout

own-checks: $(OWN_CHECKS)

# The own checks' failure runs on inputs made from the layout: scan order,
# clock slew with a buffer made weak, and the abstract with a pin moved
.PHONY: test-own-checks
test-own-checks: test-scan-chains test-clock-checks test-abstract

ci: model-test ci-function unit test-unit check-host-equivalence test-host-equivalence check-sram-wrappers test-sram-wrappers \
    check-unit-equivalence test-unit-equivalence \
    wander-latency test-wander-latency \
    ci-layout own-checks test-own-checks bench-single ci-single ci-fast

# The host unit against release 1.1's (HOST_BASE), both with the current
# response queue: an induction step over every pair of signals of the same
# name and a bounded base from reset. It needs the commit in the clone's
# history. It must fail on the payload count patched to keep the word that
# was taken a cycle before.
HOST_BASE := 17477a9
HOST_EQUIVALENCE = sh scripts/host_equivalence.sh $(HOST_BASE)
.PHONY: check-host-equivalence test-host-equivalence
check-host-equivalence:
	$(HOST_EQUIVALENCE) rtl/jse_host.sv build/host_equivalence/rtl

test-host-equivalence:
	mkdir -p build/host_equivalence
	cp rtl/jse_host.sv build/host_equivalence/patched.sv
	patch -s build/host_equivalence/patched.sv tests/cases/host_equivalence/count_keeps_taken_word.patch
	$(call expect_failure,$(HOST_EQUIVALENCE) build/host_equivalence/patched.sv build/host_equivalence/patched,13 signals unproven against $(HOST_BASE))
	$(call expect_failure,$(HOST_EQUIVALENCE) build/host_equivalence/missing.sv build/host_equivalence/missing,missing.sv: no such file)

# Each SRAM wrapper against release 2.0's (SRAM_BASE), with its macro cut
# out at the pins: equal read data, and every active macro edge of the old
# wrapper reaches the new macro with the same request. It must fail on a
# port 0 gate without its edge after a run of writes.
SRAM_BASE := 1a02033
SRAM_WRAPPER_PROOF = sh scripts/sram_wrapper_proof.sh $(SRAM_BASE)
.PHONY: check-sram-wrappers test-sram-wrappers
check-sram-wrappers:
	$(SRAM_WRAPPER_PROOF) rtl/jse_sram_256x32.sv build/sram_wrapper_proof/256x32
	$(SRAM_WRAPPER_PROOF) rtl/jse_sram_512x32.sv build/sram_wrapper_proof/512x32

test-sram-wrappers:
	mkdir -p build/sram_wrapper_proof
	cp rtl/jse_sram_256x32.sv build/sram_wrapper_proof/patched.sv
	patch -s build/sram_wrapper_proof/patched.sv tests/cases/sram_wrapper_proof/no_extra_edge.patch
	$(call expect_failure,$(SRAM_WRAPPER_PROOF) build/sram_wrapper_proof/patched.sv build/sram_wrapper_proof/patched,the wrappers differ)

# Every unit of jse against release 2.0's (UNIT_BASE) with the function
# repairs made since then applied to it (UNIT_REPAIRS), the SRAM wrappers
# being black boxes compared at their inputs: registers pair by name, clocks
# become logic, and a gated register meets its enable-muxed copy. It must
# fail on the front end's beat count gated a stage early, and without the
# repairs.
UNIT_BASE := 1a02033
UNIT_REPAIRS := $(addprefix tests/cases/unit_equivalence/release_2_0_,line_scale_at_eav.patch count_at_or_below_done.patch welch_count_and_start.patch)
UNIT_SOURCES := $(filter-out rtl/jse_sram_%,$(sort $(wildcard rtl/*.sv)))
UNIT_EQUIVALENCE = sh scripts/unit_equivalence.sh $(UNIT_BASE)
.PHONY: check-unit-equivalence test-unit-equivalence
check-unit-equivalence:
	BASE_PATCHES="$(UNIT_REPAIRS)" $(UNIT_EQUIVALENCE) jse build/unit_equivalence/jse $(UNIT_SOURCES)

test-unit-equivalence:
	mkdir -p build/unit_equivalence
	cp rtl/jse_frontend.sv build/unit_equivalence/jse_frontend.sv
	patch -s build/unit_equivalence/jse_frontend.sv tests/cases/unit_equivalence/frontend_count_gate_early.patch
	$(call expect_failure,BASE_PATCHES="$(word 1,$(UNIT_REPAIRS))" $(UNIT_EQUIVALENCE) jse_frontend build/unit_equivalence/frontend build/unit_equivalence/jse_frontend.sv rtl/jse_clock_gate.sv,signals not proven)
	$(call expect_failure,$(UNIT_EQUIVALENCE) jse_average_control build/unit_equivalence/average_control rtl/jse_average_control.sv rtl/jse_clock_gate.sv,signals not proven)
	$(call expect_failure,BASE_PATCHES="$(word 2,$(UNIT_REPAIRS))" $(UNIT_EQUIVALENCE) jse_frontend build/unit_equivalence/wrong_file rtl/jse_frontend.sv rtl/jse_clock_gate.sv,is not among the listed files)

# Wander path latency L at one beat per core cycle, at 10 and 8 ns, against
# the specification's 45 cycles. The check must fail with the limit set
# below the measured L.
WANDER_LATENCY = SIM_VERILATE="$(SIM_VERILATE)" sh tests/latency/run_latency.sh
.PHONY: wander-latency test-wander-latency
wander-latency:
	set -o pipefail; WORK=$(CURDIR)/build/latency $(WANDER_LATENCY) tests/cases/workload | tee build/latency.rpt

test-wander-latency:
	$(call expect_failure,WORK=$(CURDIR)/build/latency_cases/limit $(WANDER_LATENCY) --period 10 --limit 30 tests/cases/workload,is over the limit of 30 cycles)

# The speed grade, level jse-fast: its function group with the core at 8 ns,
# its constraints held to its limits on jse's placed database, and setup and
# hold at 8 ns on jse's final database
FAST_SIGNOFF_CONFIG := signoff/jse-fast.toml
.PHONY: ci-fast
ci-fast: final
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/fast_ci_function
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) --early build/jse/detail_place/jse.def --out $(SIGNOFF_OUT)/fast_ci_early
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) --only slack --out $(SIGNOFF_OUT)/fast_ci_slack

# The single-channel derivative, in a make of its own configuration
.PHONY: single-final single-signoff ci-single
single-final:
	$(MAKE) CONFIG=single final

single-signoff: single-final
	$(SIGNOFF) run signoff/jse-single.toml --out $(SIGNOFF_OUT)/single
	$(MAKE) CONFIG=single own-checks

# Its flow through detailed routing, the early sign-off on its placed
# database and its function group
ci-single:
	$(MAKE) CONFIG=single route
	$(SIGNOFF) run signoff/jse-single.toml --early build/single/detail_place/jse_single.def --out $(SIGNOFF_OUT)/single_ci_early
	$(MAKE) CONFIG=single ci-function

# A whole sign-off from the sources: jse to GDS and signed off at 100 MHz,
# the same database judged at 125 MHz as level jse-fast, the single-channel
# derivative to GDS and signed off, then the project's own checks on both
# layouts. A miss listed in signoff/pending ends its level open.
signoff: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/jse
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/jse-fast
	$(MAKE) single-final
	$(SIGNOFF) run signoff/jse-single.toml --out $(SIGNOFF_OUT)/single
	$(MAKE) own-checks
	$(MAKE) CONFIG=single own-checks
include tb/single.mk
include flow/abutment.mk

# The README's picture: jse and jse-single side by side at one scale, from
# the GDS files of make final and make single-final
.PHONY: readme-picture
readme-picture:
	test -f build/jse/final/jse.gds && test -f build/single/final/jse_single.gds
	$(KLAYOUT_PYTHON) scripts/pair_picture.py --gds build/jse/final/jse.gds --gds build/single/final/jse_single.gds \
	    --layers $(LAYER_PROPERTIES) --width 760 --out doc/layouts.png
