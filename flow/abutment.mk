# Abutment trial of the hand-off views, included by the Makefile
#
# The trial reads the views from $(BUILD_DIR)/handoff as they stand and
# never rebuilds them. ABUTMENT_VIEWS names another folder of the same
# views, such as $(BUILD_DIR)/views before the hand-off folder can be made.

ABUTMENT_CASES := build/ab_cases$(if $(filter-out jse,$(DESIGN)),/$(DESIGN))
ABUTMENT_VIEWS ?= $(BUILD_DIR)/handoff

.PHONY: abutment-trial test-abutment-trial

# $(call abutment_run,BUILD FOLDER[,VIEWS FOLDER]): passes only on the
# script's own verdict
define abutment_run
mkdir -p $(1)/abutment; \
    BUILD_DIR=$(1) ABUTMENT_VIEWS=$(2) $(PNR) -exit flow/abutment/trial.tcl > $(1)/abutment/trial.log 2>&1; \
    status=$$?; \
    grep '^abutment:' $(1)/abutment/trial.log || tail -20 $(1)/abutment/trial.log; \
    test $$status -eq 0 && grep -q '^abutment: PASS' $(1)/abutment/trial.log
endef

abutment-trial:
	$(call abutment_run,$(BUILD_DIR),$(ABUTMENT_VIEWS))

# The trial must fail on a copy of the views with one PHY pin moved off its
# partner, and on one with a PHY pin of the last channel taken out, each
# with its own fault. The fault list is written only by a run that got to
# its end.
# $(call abutment_case,CASE,FAULT)
define abutment_case
! ( $(call abutment_run,$(ABUTMENT_CASES)/$(1)) )
grep -F '$(2)' $(ABUTMENT_CASES)/$(1)/abutment/faults.txt
endef

ABUTMENT_DROPPED := $(if $(filter jse_single,$(DESIGN)),rx0_hd,rx1_hd)
PHY_FAULT = $(PYTHON) tests/cases/abutment/phy_fault.py --design $(DESIGN) --views $(ABUTMENT_VIEWS)

test-abutment-trial:
	rm -rf $(ABUTMENT_CASES)
	$(PHY_FAULT) --out $(ABUTMENT_CASES)/moved/handoff --pin 'rx0_video0[3]' --move 0.46
	$(call abutment_case,moved,PHY pin rx0_video0[3] does not face block pin rx0_video0[3])
	$(PHY_FAULT) --out $(ABUTMENT_CASES)/dropped/handoff --pin $(ABUTMENT_DROPPED) --drop
	$(call abutment_case,dropped,block pin $(ABUTMENT_DROPPED) is on no outer edge and faces no PHY pin)
