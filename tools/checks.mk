# Simulator and equivalence calls of the project's own checks, used by
# flow/checks.mk

SIM_THREADS ?= 4
SIM_SEED ?= 1
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800

# $(call sim_run,TOP,FILE_LIST,LIBRARY_FILES,ARGUMENTS,LOG)
# Four-state run from an all-X start. The kit's cell models run without
# their specify blocks and with unit delays off. CHECK_DEFINES names the
# configuration's own defines.
define sim_run
$(SIM) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(CHECK_DEFINES)) \
    --top $(1) -f $(2) $(foreach file,$(3),-v $(file)) $(4) > $(5) 2>&1
endef

# $(call equiv_job,TOP,NETLIST,JOB_DIR,LIBERTY_FILES,RTL_FILES[,CLOCKS])
# The job folder must be a real path: eqcheck refuses symbolic links and
# wants its inputs one folder below it. The scan outputs go from both sides,
# since the RTL ties them low and the stitched netlist drives them. Without
# CLOCKS the jobs list jse's three clocks. The copies of clock gates that the
# clock tree stage makes are proved in a job of their own (equiv_job.py).
define equiv_job
mkdir -p $(3)/in
$(PYTHON) tools/equiv_job.py --top $(1) --netlist $(2) --dir $(3) $(foreach lib,$(4),--lib $(lib)) \
    $(foreach clock,$(6),--clock $(clock)) --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS)
$(SYNTH) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
    --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(5) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
endef

# $(call equiv_run,JOB_DIR): the netlist against its joined copy, then that
# against the RTL. Exit 0 of both alone is a pass, since 2 means no answer.
define equiv_run
cd $(1) && { status=0; \
    $(EQUIV) --config copies.yaml > copies_run.log 2>&1 || status=$$?; \
    echo "copies: $$(grep -h 'Verdict' copies_run.log || echo 'no verdict, see $(1)/copies_run.log')"; \
    $(EQUIV) --config job.yaml > run.log 2>&1 || { code=$$?; [ $$status -ne 0 ] || status=$$code; }; \
    echo "rtl: $$(grep -h 'Verdict' run.log || echo 'no verdict, see $(1)/run.log')"; \
    exit $$status; }
endef
