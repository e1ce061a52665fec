# Tool commands of the flow, included by the top Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# The simulator's compiler that takes Verilator's options, for the benches
# that the project runs itself
SIM_VERILATE ?= $(SIM) verilate
# The simulator's own four-state run, compiled and run in one call
SIM_RUN ?= $(SIM) sim

# $(call synth_run,FILE_LIST,OUT_DIR)
define synth_run
$(SYNTH) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# $(call pnr_run,STAGE): runs flow/STAGE.tcl, which saves build/jse/STAGE
define pnr_run
$(PNR) -exit flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }
endef

tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version

# $(call pnr_script,SCRIPT,LOG): runs a layout script of the project's own
# outside the stage folders
define pnr_script
$(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
