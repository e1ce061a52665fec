# Power and clock tree baseline, included by the Makefile: sign-off's
# instance power by class and unit, and the core clock tree by level and
# region on the final layout

POWER_DIR ?= build/power
POWER_RUNS ?= build/signoff
POWER_LEVELS ?= jse-fast jse single
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py
CLOCK_TREE_LEVELS = $(TIMER) -no_init -exit scripts/clock_tree_levels.tcl

.PHONY: power-breakdown clock-tree-levels test-power-breakdown

# Each level's sign-off run folder, as make signoff leaves it
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@for level in $(POWER_LEVELS); do \
	    echo "power_breakdown: $(POWER_RUNS)/$$level -> $(POWER_DIR)/power_$$level.rpt"; \
	    $(POWER_BREAKDOWN) $(POWER_RUNS)/$$level --out $(POWER_DIR)/power_$$level.tsv > $(POWER_DIR)/power_$$level.rpt || exit 1; \
	done

# At ss unless CLOCK_CORNER names another corner
clock-tree-levels: $(FINAL_DIR)/$(DESIGN).v
	@mkdir -p $(POWER_DIR)
	set -o pipefail; $(CLOCK_TREE_LEVELS) | tee $(POWER_DIR)/clock_tree_levels_$(DESIGN).rpt

# Both scripts on the small runs under tests/cases: each must pass on its
# good case and fail on every bad one. A bad power case is the good run
# folder with one file replaced from the case's folder, or report.json
# removed.
POWER_CASES := tests/cases/power_breakdown
POWER_CASE_DIR = $(POWER_DIR)/cases
power_case = rm -rf $(POWER_CASE_DIR)/$(1) && mkdir -p $(POWER_CASE_DIR)/$(1) && cp -r $(POWER_CASES)/good/. $(POWER_CASE_DIR)/$(1)/ \
    && if [ -d $(POWER_CASES)/$(1) ]; then cp -r $(POWER_CASES)/$(1)/. $(POWER_CASE_DIR)/$(1)/; fi
tree_case = env FINAL_DIR=$(POWER_CASES)/tree/$(1) JSE_SETTINGS=$(POWER_CASES)/tree/settings.tcl $(CLOCK_TREE_LEVELS)

test-power-breakdown: $(KIT_DIR)/kit.done
	$(POWER_BREAKDOWN) $(POWER_CASES)/good
	$(call power_case,truncated)
	$(call expect_failure,$(POWER_BREAKDOWN) $(POWER_CASE_DIR)/truncated,truncated/power/instances.tsv:11: unparsed line)
	$(call power_case,no_column)
	$(call expect_failure,$(POWER_BREAKDOWN) $(POWER_CASE_DIR)/no_column,no_column/power/instances.tsv:1: no column leakage_w)
	$(call power_case,unparsed_activity)
	$(call expect_failure,$(POWER_BREAKDOWN) $(POWER_CASE_DIR)/unparsed_activity,unparsed_activity/activity/activity.tcl:7: unparsed line)
	$(call power_case,unparsed_liberty)
	$(call expect_failure,$(POWER_BREAKDOWN) $(POWER_CASE_DIR)/unparsed_liberty,unparsed_liberty/power/macro1.lib:21: rise_power of clk0 does not parse)
	$(call power_case,unparsed_def)
	$(call expect_failure,$(POWER_BREAKDOWN) $(POWER_CASE_DIR)/unparsed_def,unparsed_def/layout/final.def:16: unparsed line)
	$(call power_case,no_report)
	rm $(POWER_CASE_DIR)/no_report/report.json
	$(call expect_failure,$(POWER_BREAKDOWN) $(POWER_CASE_DIR)/no_report,no_report/report.json: no such file)
	$(call power_case,total_off)
	$(call expect_failure,$(POWER_BREAKDOWN) $(POWER_CASE_DIR)/total_off,the classes add up to 22.613 mW)
	output=$$($(call tree_case,good)); status=$$?; echo "$$output"; \
	    test $$status -eq 0 && grep -qx 'clock_tree_depth min 1 mean 1.00 max 1' <<< "$$output"
	$(call expect_failure,$(call tree_case,no_sinks),clk reaches no register clock pin)
	$(call expect_failure,$(call tree_case,no_spef),no SPEF)
	$(call expect_failure,$(call tree_case,unparsed),tree_case_ss_100C_1v60.spef line 38)
	$(call expect_failure,$(call tree_case,unannotated),the parasitics leave out clock net clk_buffered)
